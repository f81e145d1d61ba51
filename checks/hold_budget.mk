.PHONY: report-hold-budget

# HOLD BUDGET
# Each level's final layout extracted as the sign-off extracts it, and the hold paths of its port groups split into
# the figures of the plan's hold budget (checks/hold_budget.tcl), in the functional mode at FF and at SS. At FF the
# hold buffers that each group needs are counted at the level's margin (3 ps at the top, 8 in the tile) for the
# repair's two buffers, BUFx2 and BUFx4 (RVT), at their median delay at FF in the final top of release 1.1.
HOLD_BUFFER_DELAYS := 12.8 16.2
HOLD_BUDGET := $(BUILD)/hold_budget

$(HOLD_BUDGET)/attn_tile.spef: $(TILE_BUILD)/finish.odb flow/extract_rc.tcl
	@mkdir -p $(@D)
	RC_DEF=$(TILE_BUILD)/finish.def RC_SPEF=$@ $(RC_EXTRACT) > $(HOLD_BUDGET)/attn_tile_rc.log 2>&1 \
	  || { tail -5 $(HOLD_BUDGET)/attn_tile_rc.log; exit 1; }

$(HOLD_BUDGET)/bastia_attn.spef: $(TOP_BUILD)/finish.odb $(TILE_LEF) flow/extract_rc.tcl
	@mkdir -p $(@D)
	RC_DEF=$(TOP_BUILD)/finish.def RC_MACRO_LEFS=$(TILE_LEF) RC_SPEF=$@ $(RC_EXTRACT) \
	  > $(HOLD_BUDGET)/bastia_attn_rc.log 2>&1 || { tail -5 $(HOLD_BUDGET)/bastia_attn_rc.log; exit 1; }

# level, corner, libraries of the corner, margin, buffer delays
define hold_budget
	HB_LEVEL=$(1) HB_CORNER=$(2) HB_LIBS="$(3)" HB_MARGIN=$(4) HB_BUFFER_DELAYS="$(5)" HB_ODB=$(BUILD)/$(1)/finish.odb HB_SPEF=$(HOLD_BUDGET)/$(1).spef \
	  HB_MACRO_LEFS="$(if $(filter bastia_attn,$(1)),$(TILE_LEF))" HB_OUT=$(HOLD_BUDGET) \
	  $(HOLD_BUDGET_TIMER) checks/hold_budget.tcl > $(HOLD_BUDGET)/$(1)_$(2).log 2>&1 \
	  || { tail -5 $(HOLD_BUDGET)/$(1)_$(2).log; exit 1; }
	@sed -n '/^hold-budget: $(1)/,/^hold-budget: PASS/p' $(HOLD_BUDGET)/$(1)_$(2).log
endef

report-hold-budget: $(HOLD_BUDGET)/attn_tile.spef $(HOLD_BUDGET)/bastia_attn.spef
	$(call hold_budget,attn_tile,ff,$(KIT_FAST_LIBS),8,$(HOLD_BUFFER_DELAYS))
	$(call hold_budget,attn_tile,ss,$(KIT_SLOW_LIBS),8)
	$(call hold_budget,bastia_attn,ff,$(KIT_FAST_LIBS) $(TILE_VIEWS)/attn_tile_ff.lib,3,$(HOLD_BUFFER_DELAYS))
	$(call hold_budget,bastia_attn,ss,$(KIT_SLOW_LIBS) $(TILE_VIEWS)/attn_tile_ss.lib,3)
