.PHONY: handoff

# HAND-OFF VIEWS
# What chip integration takes of the array: the merged GDS, the abstract, timing models at SS, TT and FF, each
# written in a session of its own, the netlists and parasitics of both levels, and the constraints by mode. They
# are written from the final top of this release, TOP_FINAL.
HANDOFF := $(BUILD)/handoff
HANDOFF_COPIES := $(HANDOFF)/bastia_attn.gds $(HANDOFF)/bastia_attn.v $(HANDOFF)/attn_tile.gds \
  $(HANDOFF)/attn_tile.v $(HANDOFF)/attn_tile.spef
HANDOFF_SDC := $(HANDOFF)/bastia_attn_func.sdc $(HANDOFF)/bastia_attn_shift.sdc

handoff: $(HANDOFF)/bastia_attn.lef $(foreach corner,ss tt ff,$(HANDOFF)/bastia_attn_$(corner).lib) $(HANDOFF_COPIES) \
  $(HANDOFF)/bastia_attn.spef $(HANDOFF_SDC)

# PARASITICS
# The top's wires extracted by OpenROAD from the final DEF with the kit's cut resistances, as the sign-off extracts
# them. The router's own extraction gives the clock trunk's wires 15 to 25% less delay, which the views would carry.
.PRECIOUS: $(HANDOFF)/stamps/spef
$(HANDOFF)/stamps/spef: $(TOP_FINAL)/finish.odb FORCE
	$(call stamp,$(TOP_FINAL)/finish.def flow/bastia_attn/handoff_spef.tcl $(TILE_LEF) $(KIT_TECH_LEF) \
	  $(KIT_CELL_LEFS) $(KIT_RC) $(KIT_RCX),openroad)

$(HANDOFF)/bastia_attn.spef: $(HANDOFF)/stamps/spef
	@mkdir -p $(HANDOFF)/logs
	HANDOFF=$(HANDOFF) HANDOFF_TOP=$(TOP_FINAL) openroad -threads $(THREADS) -exit -no_init -no_splash flow/bastia_attn/handoff_spef.tcl 2>&1 \
	  | tee $(HANDOFF)/logs/spef.log

HANDOFF_VIEW_INPUTS = $(TOP_FINAL)/finish.odb $(HANDOFF)/bastia_attn.spef flow/bastia_attn/views.tcl $(TILE_LEF) \
  $(wildcard flow/lib/*.tcl) $(TOP_SDC) /opt/signoff/sdc.tcl $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_RC)

.PRECIOUS: $(HANDOFF)/stamps/%
$(HANDOFF)/stamps/%: $(TOP_FINAL)/finish.odb $(HANDOFF)/bastia_attn.spef $(TILE_VIEWS)/attn_tile_%.lib FORCE
	$(call stamp,$(HANDOFF_VIEW_INPUTS) flow/name_release.py $(TILE_VIEWS)/attn_tile_$*.lib $(VIEW_LIBS_$*),$(LAYOUT) $(TOOL_VERSIONS) $(RELEASE))

# Each view names the release (flow/name_release.py), which enters the stamp
define handoff_session
	@mkdir -p $(HANDOFF)/logs
	HANDOFF=$(HANDOFF) HANDOFF_TOP=$(TOP_FINAL) VIEW_CORNER=$(1) VIEW_LIBS="$(VIEW_LIBS_$(1))" $(LAYOUT) flow/bastia_attn/views.tcl 2>&1 \
	  | tee $(HANDOFF)/logs/$(1).log
	python3 flow/name_release.py $(RELEASE) $(HANDOFF)/bastia_attn_$(1).lib $(if $(filter ss,$(1)),$(HANDOFF)/bastia_attn.lef)
endef

# The slow session also writes the abstract
$(HANDOFF)/bastia_attn.lef $(HANDOFF)/bastia_attn_ss.lib &: $(HANDOFF)/stamps/ss
	$(call handoff_session,ss)

$(HANDOFF)/bastia_attn_%.lib: $(HANDOFF)/stamps/%
	$(call handoff_session,$*)

# COPIES
$(HANDOFF)/bastia_attn.gds: $(TOP_FINAL)/bastia_attn.gds
$(HANDOFF)/attn_tile.gds: $(TILE_BUILD)/attn_tile.gds
$(HANDOFF)/bastia_attn.v: $(TOP_FINAL)/finish.v
$(HANDOFF)/attn_tile.v $(HANDOFF)/attn_tile.spef: $(HANDOFF)/attn_tile.%: $(TILE_BUILD)/finish.%

$(HANDOFF_COPIES):
	@mkdir -p $(@D)
	cp $< $@

# CONSTRAINTS
# Each mode's constraints as the timer holds them on the routed top, written in a session of its own that times SS
# and FF, so that the reference registers suit both
.PRECIOUS: $(HANDOFF)/stamps/sdc_%
$(HANDOFF)/stamps/sdc_%: $(TOP_FINAL)/finish.odb $(HANDOFF)/bastia_attn.spef FORCE
	$(call stamp,$(HANDOFF_VIEW_INPUTS) flow/bastia_attn/handoff_sdc.tcl flow/bastia_attn/scenes.tcl \
	  constraints/bastia_attn/$*.sdc $(KIT_FAST_LIBS) $(TILE_VIEWS)/attn_tile_ff.lib,$(LAYOUT) $(TOOL_VERSIONS))

$(HANDOFF)/bastia_attn_%.sdc: $(HANDOFF)/stamps/sdc_%
	@mkdir -p $(HANDOFF)/logs
	HANDOFF=$(HANDOFF) HANDOFF_TOP=$(TOP_FINAL) HANDOFF_MODE=$* $(LAYOUT) flow/bastia_attn/handoff_sdc.tcl 2>&1 | tee $(HANDOFF)/logs/sdc_$*.log
