.PHONY: cts-top groute-top route-top eco-top hold-top finish-top gds-top

# TOP AFTER PLACEMENT
# From the clock tree on, the stages time the fast corner beside the slow one, the tiles by their fast view.
TOP_ROUTE_INPUTS = $(KIT_FAST_LIBS) $(TILE_VIEWS)/attn_tile_ff.lib flow/bastia_attn/scenes.tcl

cts-top: $(TOP_BUILD)/cts.odb
groute-top: $(TOP_BUILD)/groute.odb
route-top: $(TOP_BUILD)/route.odb
eco-top: $(TOP_BUILD)/eco.odb
hold-top: $(TOP_BUILD)/hold.odb
finish-top: $(TOP_BUILD)/finish.odb
gds-top: $(TOP_BUILD)/bastia_attn.gds

$(eval $(call layout_stage,bastia_attn,cts,$(TOP_BUILD)/place.odb $(TOP_ROUTE_INPUTS)))
$(eval $(call layout_stage,bastia_attn,groute,$(TOP_BUILD)/cts.odb $(TOP_ROUTE_INPUTS)))
$(eval $(call layout_stage,bastia_attn,route,$(TOP_BUILD)/groute.odb $(TOP_ROUTE_INPUTS)))
$(eval $(call stage_rc,bastia_attn,route,$(TILE_LEF)))
$(eval $(call layout_stage,bastia_attn,eco,$(TOP_BUILD)/route.odb $(TOP_BUILD)/route_rc.spef $(TOP_ROUTE_INPUTS) \
  $(KIT_RCX) constraints/bastia_attn/shift.sdc))
$(eval $(call stage_rc,bastia_attn,eco,$(TILE_LEF)))
$(eval $(call layout_stage,bastia_attn,hold,$(TOP_BUILD)/eco.odb $(TOP_BUILD)/eco_rc.spef $(TOP_ROUTE_INPUTS) \
  constraints/bastia_attn/shift.sdc))
$(eval $(call layout_stage,bastia_attn,finish,$(TOP_BUILD)/hold.odb $(TOP_ROUTE_INPUTS) $(KIT_RCX)))

# GDS
# The routed top with the cells' layouts and the routed tile's own GDS in place of its abstract. The reader takes
# a relative LEF path from the DEF's folder, so the tile's files are given in full.
TOP_GDS_INPUTS = $(TOP_BUILD)/finish.def $(TILE_LEF) $(TILE_BUILD)/attn_tile.gds flow/lib/merge_gds.py \
  $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_GDS) $(KIT_LYT)

$(TOP_BUILD)/stamps/gds: $(TOP_BUILD)/finish.odb $(TILE_BUILD)/attn_tile.gds FORCE
	$(call stamp,$(TOP_GDS_INPUTS),$(PYTHON_EXE) $(BASE_RELEASE))

$(TOP_BUILD)/bastia_attn.gds: $(TOP_BUILD)/stamps/gds
	$(PYTHON_EXE) flow/lib/merge_gds.py --def $(TOP_BUILD)/finish.def --tech $(KIT_LYT) --label "bastia_attn release $(BASE_RELEASE)" \
	  --lef $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(abspath $(TILE_LEF)) --gds $(KIT_GDS) $(abspath $(TILE_BUILD)/attn_tile.gds) \
	  --out $@ 2>&1 | tee $(TOP_BUILD)/logs/gds.log
