# REHEARSAL OF A FIX IN SPARES
# A change of metal alone on a copy of each level's final database, judged by the sign-off's frozen, routing and
# slack checks against the unchanged layout. It is not part of make signoff or a release: its function is in
# neither the RTL nor the synthesized netlist, so a whole run would fail rtl and equiv.
.PHONY: rehearsal-tile rehearsal-top
REHEARSAL := $(BUILD)/rehearsal
REHEARSAL_CHECKS := frozen,routing,slack

# level, GDS of its macros, LEFs of its macros
define rehearsal
$(REHEARSAL)/$(1)/rehearsal.def: $(BUILD)/$(1)/finish.odb flow/$(1)/rehearsal.tcl flow/rehearsal/fix.tcl
	@mkdir -p $(REHEARSAL)/$(1)/logs
	REHEARSAL=$(REHEARSAL)/$(1) $(LAYOUT) flow/$(1)/rehearsal.tcl 2>&1 | tee $(REHEARSAL)/$(1)/logs/rehearsal.log

$(REHEARSAL)/$(1)/$(1).gds: $(REHEARSAL)/$(1)/rehearsal.def $(2)
	$(PYTHON_EXE) flow/lib/merge_gds.py --def $(REHEARSAL)/$(1)/rehearsal.def --tech $(KIT_LYT) \
	  --lef $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(3) --gds $(KIT_GDS) $(abspath $(2)) \
	  --out $$@ 2>&1 | tee $(REHEARSAL)/$(1)/logs/gds.log

$(REHEARSAL)/$(1)/$(1).toml: signoff/$(1).toml flow/rehearsal/config.py
	python3 flow/rehearsal/config.py --config signoff/$(1).toml --name $(1)-rehearsal \
	  --def $(REHEARSAL)/$(1)/rehearsal.def --gds $(REHEARSAL)/$(1)/$(1).gds --start $(BUILD)/$(1)/finish.def --out $$@

rehearsal-$(4): $(REHEARSAL)/$(1)/$(1).gds $(REHEARSAL)/$(1)/$(1).toml
	signoff run $(REHEARSAL)/$(1)/$(1).toml --only $(REHEARSAL_CHECKS) --out $(REHEARSAL)/$(1)/signoff \
	  2>&1 | tee $(REHEARSAL)/$(1)/signoff.log
	grep -q '^SIGNOFF PARTIAL' $(REHEARSAL)/$(1)/signoff.log \
	  || { echo "rehearsal-$(4): FAIL, the sign-off's verdict is not SIGNOFF PARTIAL"; exit 1; }
endef
$(eval $(call rehearsal,attn_tile,,,tile))
$(eval $(call rehearsal,bastia_attn,$(TILE_BUILD)/attn_tile.gds,$(abspath $(TILE_LEF)),top))

# THE TOP WITH THE REHEARSED TILE
# One database of the macro after both fixes: the top's rehearsed layout, which also changes the revision, with the
# rehearsed tile's layout and its views in place of the signed-off tile's. The views are written as the tile's own,
# one corner a session. The rehearsed tile's abstract must equal the signed-off one: a change of metal alone leaves
# the tile's pins and obstructions as they are, so the top's layout need not change for it.
.PHONY: rehearsal-macro
REHEARSAL_VIEWS := $(REHEARSAL)/attn_tile_views
REHEARSAL_MACRO := $(REHEARSAL)/macro

define rehearsal_view_session
	@mkdir -p $(REHEARSAL_VIEWS)/logs
	REHEARSAL=$(REHEARSAL) VIEW_CORNER=$(1) VIEW_LIBS="$(VIEW_LIBS_$(1))" $(LAYOUT) flow/rehearsal/tile_views.tcl 2>&1 \
	  | tee $(REHEARSAL_VIEWS)/logs/$(1).log
endef
REHEARSAL_VIEW_INPUTS = $(REHEARSAL)/attn_tile/rehearsal.def flow/rehearsal/tile_views.tcl $(TILE_SDC)

$(REHEARSAL_VIEWS)/attn_tile.lef $(REHEARSAL_VIEWS)/attn_tile_ss.lib &: $(REHEARSAL_VIEW_INPUTS)
	$(call rehearsal_view_session,ss)

$(REHEARSAL_VIEWS)/attn_tile_%.lib: $(REHEARSAL_VIEW_INPUTS)
	$(call rehearsal_view_session,$*)

$(REHEARSAL_MACRO)/abstract.txt: $(REHEARSAL_VIEWS)/attn_tile.lef $(TILE_LEF)
	@mkdir -p $(REHEARSAL_MACRO)
	cmp $(TILE_LEF) $(REHEARSAL_VIEWS)/attn_tile.lef > $@ 2>&1 \
	  || { cat $@; echo "rehearsal-macro: FAIL, the rehearsed tile's abstract differs from $(TILE_LEF)"; exit 1; }
	echo "the rehearsed tile's abstract equals $(TILE_LEF)" >> $@

$(REHEARSAL_MACRO)/bastia_attn.gds: $(REHEARSAL)/bastia_attn/rehearsal.def $(REHEARSAL)/attn_tile/attn_tile.gds \
  $(REHEARSAL_MACRO)/abstract.txt
	@mkdir -p $(REHEARSAL_MACRO)/logs
	$(PYTHON_EXE) flow/lib/merge_gds.py --def $(REHEARSAL)/bastia_attn/rehearsal.def --tech $(KIT_LYT) \
	  --lef $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(abspath $(REHEARSAL_VIEWS)/attn_tile.lef) --gds $(KIT_GDS) \
	  $(abspath $(REHEARSAL)/attn_tile/attn_tile.gds) --out $@ 2>&1 | tee $(REHEARSAL_MACRO)/logs/gds.log

$(REHEARSAL_MACRO)/bastia_attn.toml: signoff/bastia_attn.toml flow/rehearsal/config.py
	@mkdir -p $(REHEARSAL_MACRO)
	python3 flow/rehearsal/config.py --config signoff/bastia_attn.toml --name bastia_attn-rehearsal-macro \
	  --def $(REHEARSAL)/bastia_attn/rehearsal.def --gds $(REHEARSAL_MACRO)/bastia_attn.gds \
	  --start $(TOP_BUILD)/finish.def \
	  --macro-file $(TILE_LEF)=$(REHEARSAL_VIEWS)/attn_tile.lef \
	  --macro-file $(TILE_BUILD)/attn_tile.gds=$(REHEARSAL)/attn_tile/attn_tile.gds \
	  $(foreach corner,ss tt ff,--macro-file $(TILE_VIEWS)/attn_tile_$(corner).lib=$(REHEARSAL_VIEWS)/attn_tile_$(corner).lib) \
	  --out $@

rehearsal-macro: $(REHEARSAL_MACRO)/bastia_attn.gds $(REHEARSAL_MACRO)/bastia_attn.toml \
  $(foreach corner,ss tt ff,$(REHEARSAL_VIEWS)/attn_tile_$(corner).lib)
	signoff run $(REHEARSAL_MACRO)/bastia_attn.toml --only $(REHEARSAL_CHECKS) --out $(REHEARSAL_MACRO)/signoff \
	  2>&1 | tee $(REHEARSAL_MACRO)/signoff.log
	grep -q '^SIGNOFF PARTIAL' $(REHEARSAL_MACRO)/signoff.log \
	  || { echo "rehearsal-macro: FAIL, the sign-off's verdict is not SIGNOFF PARTIAL"; exit 1; }
