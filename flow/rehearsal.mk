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
