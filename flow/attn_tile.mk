.PHONY: cts-tile route-tile eco-tile hold-tile finish-tile gds-tile

# TILE AFTER PLACEMENT
# From the clock tree on, the stages time the fast corner beside the slow one. The fast libraries enter each
# stage's stamp as an input of the stage before it.
kit_corner_libs = $(addprefix $(KIT_DIR)/lib/NLDM/asap7sc7p5t_, \
  AO_$(1)VT_$(2)_nldm_211120.lib.gz INVBUF_$(1)VT_$(2)_nldm_220122.lib.gz OA_$(1)VT_$(2)_nldm_211120.lib.gz \
  SIMPLE_$(1)VT_$(2)_nldm_211120.lib.gz SEQ_$(1)VT_$(2)_nldm_220123.lib)
KIT_FAST_LIBS := $(foreach vt,$(KIT_VTS),$(call kit_corner_libs,$(vt),FF))
KIT_TYPICAL_LIBS := $(foreach vt,$(KIT_VTS),$(call kit_corner_libs,$(vt),TT))
export KIT_FAST_LIBS KIT_TYPICAL_LIBS
KIT_RCX := $(KIT_DIR)/rcx_patterns.rules
KIT_GDS := $(foreach vt,$(KIT_VTS),$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KIT_LYT := $(KIT_DIR)/KLayout/asap7.lyt
export KIT_RCX

cts-tile: $(TILE_BUILD)/cts.odb
route-tile: $(TILE_BUILD)/route.odb
eco-tile: $(TILE_BUILD)/eco.odb
hold-tile: $(TILE_BUILD)/hold.odb
finish-tile: $(TILE_BUILD)/finish.odb
gds-tile: $(TILE_BUILD)/attn_tile.gds

$(eval $(call layout_stage,attn_tile,cts,$(TILE_BUILD)/place.odb $(KIT_FAST_LIBS)))
$(eval $(call layout_stage,attn_tile,groute,$(TILE_BUILD)/cts.odb $(KIT_FAST_LIBS)))
$(eval $(call layout_stage,attn_tile,route,$(TILE_BUILD)/groute.odb $(KIT_FAST_LIBS)))
$(eval $(call stage_rc,attn_tile,route))
$(eval $(call layout_stage,attn_tile,eco,$(TILE_BUILD)/route.odb $(TILE_BUILD)/route_rc.spef $(KIT_FAST_LIBS) \
  constraints/attn_tile/shift.sdc))
$(eval $(call stage_rc,attn_tile,eco))
$(eval $(call layout_stage,attn_tile,hold,$(TILE_BUILD)/eco.odb $(TILE_BUILD)/eco_rc.spef $(KIT_FAST_LIBS) \
  constraints/attn_tile/shift.sdc))
$(eval $(call layout_stage,attn_tile,finish,$(TILE_BUILD)/hold.odb $(KIT_FAST_LIBS) $(KIT_RCX)))

# GDS
# The routed DEF with the cells' own layouts, merged by KLayout with the platform's layer map
PYTHON_EXE ?= python3

$(TILE_BUILD)/stamps/gds: $(TILE_BUILD)/finish.odb FORCE
	$(call stamp,$(TILE_BUILD)/finish.def flow/lib/merge_gds.py $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_GDS) $(KIT_LYT),$(PYTHON_EXE) $(BASE_RELEASE))

$(TILE_BUILD)/attn_tile.gds: $(TILE_BUILD)/stamps/gds
	$(PYTHON_EXE) flow/lib/merge_gds.py --def $(TILE_BUILD)/finish.def --tech $(KIT_LYT) --label "attn_tile release $(BASE_RELEASE)" \
	  --lef $(KIT_TECH_LEF) $(KIT_CELL_LEFS) --gds $(KIT_GDS) --out $@ 2>&1 | tee $(TILE_BUILD)/logs/gds.log
