.PHONY: tile-views place-top picture-top early-top

# TILE VIEWS
# The top takes the routed tile as a macro: its abstract, and a timing model a corner from the tile's own
# parasitics, each corner in a session of its own.
TILE_VIEWS := $(BUILD)/attn_tile_views
TILE_LEF := $(TILE_VIEWS)/attn_tile.lef
TILE_LIB := $(TILE_VIEWS)/attn_tile_ss.lib

VIEW_LIBS_ss = $(KIT_SLOW_LIBS)
VIEW_LIBS_tt = $(KIT_TYPICAL_LIBS)
VIEW_LIBS_ff = $(KIT_FAST_LIBS)
VIEW_INPUTS = $(TILE_BUILD)/finish.odb $(TILE_BUILD)/finish.spef flow/bastia_attn/tile_views.tcl \
  $(wildcard flow/lib/*.tcl) $(TILE_SDC) /opt/signoff/sdc.tcl $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_RC)

tile-views: $(TILE_LEF) $(foreach corner,ss tt ff,$(TILE_VIEWS)/attn_tile_$(corner).lib)

.PRECIOUS: $(TILE_VIEWS)/stamps/%
$(TILE_VIEWS)/stamps/%: $(TILE_BUILD)/finish.odb FORCE
	$(call stamp,$(VIEW_INPUTS) $(VIEW_LIBS_$*),$(LAYOUT) $(TOOL_VERSIONS))

define view_session
	@mkdir -p $(TILE_VIEWS)/logs
	VIEW_CORNER=$(1) VIEW_LIBS="$(VIEW_LIBS_$(1))" $(LAYOUT) flow/bastia_attn/tile_views.tcl 2>&1 \
	  | tee $(TILE_VIEWS)/logs/$(1).log
endef

# The slow session also writes the abstract
$(TILE_LEF) $(TILE_LIB) &: $(TILE_VIEWS)/stamps/ss
	$(call view_session,ss)

$(TILE_VIEWS)/attn_tile_%.lib: $(TILE_VIEWS)/stamps/%
	$(call view_session,$*)

# TOP SYNTHESIS
# The paths through the tiles are timed by the slow view.
$(TOP_BUILD)/stamps/synth: $(TILE_LIB)

# TOP LAYOUT
FLOW_INPUTS_bastia_attn := $(TOP_SDC) /opt/signoff/sdc.tcl $(TILE_LEF) $(TILE_LIB)

place-top: $(TOP_BUILD)/place.odb
picture-top: $(TOP_BUILD)/top.png

$(TOP_BUILD)/stamps/floorplan: $(TILE_LEF) $(TILE_LIB)
$(eval $(call layout_stage,bastia_attn,floorplan,$(TOP_BUILD)/synth.v))
$(eval $(call layout_stage,bastia_attn,pdn,$(TOP_BUILD)/floorplan.odb))
$(eval $(call layout_stage,bastia_attn,place,$(TOP_BUILD)/pdn.odb))

$(TOP_BUILD)/top.png: $(TOP_BUILD)/place.odb flow/bastia_attn/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(TOP_BUILD)/place.def LAYOUT_PNG=$@ MACRO_LEFS=$(TILE_LEF) \
	  openroad -exit -no_init -no_splash flow/bastia_attn/picture.tcl 2>&1 | tee $(TOP_BUILD)/logs/picture.log

# EARLY SIGN-OFF
# Constraints and taps of the placed top; the verdict is at best partial.
early-top: $(TOP_BUILD)/place.odb
	signoff run signoff/bastia_attn.toml --early $(TOP_BUILD)/place.def --out $(TOP_BUILD)/early
