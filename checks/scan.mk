# SCAN SHIFT
# The chains of a level are traced in the netlist written from one stage's database, and the simulator shifts
# patterns through every chain, flat through the 16 tile netlists at the top. SCAN_STAGE picks the database
# (place now, the routed one later), and SCAN_TILE_NETLIST or SCAN_TOP_NETLIST take another netlist instead.
include tools/scan_sim.mk

.PHONY: scan scan-tile scan-top

SCAN := $(BUILD)/scan
SCAN_STAGE ?= place
SCAN_TILE_NETLIST ?= $(SCAN)/attn_tile/$(SCAN_STAGE).v
SCAN_TOP_NETLIST ?= $(SCAN)/bastia_attn/$(SCAN_STAGE).v
SCAN_TIME_LIMIT := 900

scan: scan-tile scan-top

# NETLISTS
# The script's second copy, without chosen ports, is not needed here.
$(SCAN)/%/$(SCAN_STAGE).v: $(BUILD)/%/$(SCAN_STAGE).odb flow/netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DB=$< NETLIST=$@ NETLIST_PARTIAL=/dev/null NETLIST_OMIT= $(CHECK_LAYOUT) flow/netlist.tcl 2>&1 \
	  | tee $(@D)/netlist.log

# CELL MODELS
# The kit models the RVT cells only. The L and SL cells behave alike, so each flavour gets a copy under its
# own names.
SCAN_KIT_MODELS := $(sort $(wildcard $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_*.v))
SCAN_MODELS := $(foreach vt,$(KIT_VTS),$(SCAN)/models/cells_$(vt).v)

$(SCAN)/models/cells_%.v: $(SCAN_KIT_MODELS)
	$(if $(SCAN_KIT_MODELS),,$(error no cell models in $(KIT_DIR)/verilog/stdcell))
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $^ > $@

# SHIFT RUNS
# level, testbench, netlists with the level's own first, what the chains must be
define scan_run
	@mkdir -p $(SCAN)/$(1)
	rm -f $(SCAN)/$(1)/chains.svh $(SCAN)/$(1)/shift.log
	python3 tests/scan/chains.py --top $(1) $(4) --table $(SCAN)/$(1)/chains.txt --include $(SCAN)/$(1)/chains.svh \
	  $(3) 2>&1 | tee $(SCAN)/$(1)/chains.log
	printf '%s\n' $(SCAN_MODELS) $(3) tests/scan/scan_check.sv tests/scan/$(2).sv > $(SCAN)/$(1)/files.f
	timeout $(SCAN_TIME_LIMIT) $(call SCAN_SIMULATE,$(2),$(SCAN)/$(1)/files.f,$(SCAN)/$(1)) 2>&1 \
	  | tee $(SCAN)/$(1)/shift.log \
	  || { echo "scan shift of $(1): FAIL, the simulation ended with an error or ran out of time"; exit 1; }
	grep -q '^SCAN SHIFT PASS' $(SCAN)/$(1)/shift.log \
	  || { echo "scan shift of $(1): FAIL, no pass line in $(SCAN)/$(1)/shift.log"; exit 1; }
endef

scan-tile: $(SCAN_TILE_NETLIST) $(SCAN_MODELS)
	$(call scan_run,attn_tile,scan_tile_tb,$(SCAN_TILE_NETLIST),--chains 16)

scan-top: $(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST) $(SCAN_MODELS)
	$(call scan_run,bastia_attn,scan_top_tb,$(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST),--chains 21 --through 16)
