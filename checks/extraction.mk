.PHONY: report-tile-views-extraction flat-timing-signoff-rc

# THE SIGN-OFF'S EXTRACTION
# The flow times the tile's views and the flat check from the router's extraction; the sign-off extracts each
# level again. These two targets read the sign-off's parasitics of both levels (SIGNOFF_OUT, after make signoff)
# and rebuild nothing else, so a missing file fails them.
RC_OUT := $(BUILD)/signoff_rc
SIGNOFF_TILE_SPEF = $(SIGNOFF_OUT)/attn_tile/parasitics
SIGNOFF_TOP_SPEF = $(SIGNOFF_OUT)/$(SIGNOFF_TOP)/parasitics

# The tile's slow view written again from the sign-off's SPEF with the view's own constraints, and compared table by
# table with the view that the top uses. The differences are reported, not judged.
report-tile-views-extraction:
	@mkdir -p $(RC_OUT)
	@test -s $(TILE_LIB) || { echo "report-tile-views-extraction: FAIL, no $(TILE_LIB)"; exit 1; }
	@test -s $(SIGNOFF_TILE_SPEF)/SS.spef || { echo "report-tile-views-extraction: FAIL, no $(SIGNOFF_TILE_SPEF)/SS.spef"; exit 1; }
	VIEW_CORNER=ss VIEW_LIBS="$(VIEW_LIBS_ss)" TVX_SPEF=$(SIGNOFF_TILE_SPEF)/SS.spef TVX_OUT=$(RC_OUT) \
	  $(LAYOUT) checks/tile_views_extraction.tcl > $(RC_OUT)/views_ss.log 2>&1 \
	  || { echo "report-tile-views-extraction: FAIL, see $(RC_OUT)/views_ss.log"; exit 1; }
	python3 checks/lib_compare.py $(TILE_LIB) $(RC_OUT)/attn_tile_ss.lib --tolerance 5 --report-only \
	  --report $(RC_OUT)/views_ss.tsv > $(RC_OUT)/views_ss.txt; status=$$?; cat $(RC_OUT)/views_ss.txt; exit $$status

# Flat timing of both routed levels with the sign-off's SPEF of each, in the functional mode, with the hand-off
# constraints as in make signoff
flat-timing-signoff-rc:
	$(MAKE) flat-timing FLAT=$(RC_OUT)/flat_timing FLAT_CLOCKS=propagated FLAT_MODES=func \
	  FLAT_SDC_DIR=$(HANDOFF) FLAT_SDC_PREFIX=bastia_attn_ \
	  FLAT_TILE_NETLIST=$(TILE_BUILD)/finish.v FLAT_TOP_NETLIST=$(TOP_FINAL)/finish.v \
	  FLAT_TILE_SPEF_SS=$(SIGNOFF_TILE_SPEF)/SS.spef FLAT_TILE_SPEF_FF=$(SIGNOFF_TILE_SPEF)/FF.spef \
	  FLAT_TOP_SPEF_SS=$(SIGNOFF_TOP_SPEF)/SS.spef FLAT_TOP_SPEF_FF=$(SIGNOFF_TOP_SPEF)/FF.spef
