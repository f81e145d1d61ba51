# POWER RATIO
# Power of the routed tile in the sustained, half-load and idle runs, with its extracted parasitics and
# propagated clocks, at the typical corner. The activity is that of the netlist itself: tile 0's ports are
# recorded in each RTL bench run and replayed into the netlist, which must give the same outputs.
include tools/power_sim.mk

.PHONY: power-ratio
POWER_BUILD := $(BUILD)/power
# The routed tile is not built here, so its netlist and SPEF must exist (make finish-tile)
POWER_NETLIST ?= $(TILE_BUILD)/finish.v
POWER_SPEF ?= $(TILE_BUILD)/finish.spef

# CELL MODELS
# The kit models the RVT cells only, and the physical cells apart. The L and SL cells behave alike, so each
# flavour gets a copy under its own names.
POWER_KIT_MODELS := $(sort $(wildcard $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_*.v)) $(KIT_DIR)/verilog/stdcell/empty.v
POWER_MODELS := $(foreach vt,$(KIT_VTS),$(POWER_BUILD)/models/cells_$(vt).v)

$(POWER_BUILD)/models/cells_%.v: $(POWER_KIT_MODELS)
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $^ > $@

power-ratio: $(POWER_NETLIST) $(POWER_SPEF) $(POWER_MODELS)
	@mkdir -p $(POWER_BUILD)
	POWER_BUILD=$(POWER_BUILD) POWER_NETLIST=$(POWER_NETLIST) POWER_MODELS="$(POWER_MODELS)" \
	  POWER_RTL_SIMULATOR="$(POWER_RTL_SIMULATOR)" POWER_NETLIST_SIMULATOR="$(POWER_NETLIST_SIMULATOR)" \
	  tests/power/activity.sh 2>&1 | tee $(POWER_BUILD)/activity.log
	POWER_BUILD=$(POWER_BUILD) POWER_NETLIST=$(POWER_NETLIST) POWER_SPEF=$(POWER_SPEF) POWER_SDC=$(TILE_SDC) \
	  POWER_LIBS="$(KIT_TYPICAL_LIBS)" POWER_SCOPE=tile_replay/dut \
	  openroad -exit -no_init -no_splash -threads $(POWER_THREADS) checks/power_ratio.tcl 2>&1 \
	  | tee $(POWER_BUILD)/power_ratio.log

# MACRO POWER
# Power of the whole routed macro, the top's own logic and every tile with its own activity, in the same three
# runs at TT. The bench runs once on the RTL, which gives each run's window and a record of the macro's ports,
# and once on the routed netlists of both levels, whose ports must match that record and whose nets are dumped
# over the window. One power analysis then reads the flat hierarchy with both levels' SPEF.
.PHONY: power-macro
POWER_MACRO_BUILD := $(BUILD)/power_macro
POWER_MACRO_TILE_NETLIST ?= $(TILE_BUILD)/finish.v
POWER_MACRO_TILE_SPEF ?= $(TILE_BUILD)/finish.spef
POWER_MACRO_TOP_NETLIST ?= $(TOP_BUILD)/finish.v
POWER_MACRO_TOP_SPEF ?= $(TOP_BUILD)/finish.spef
# The design file whose RTL and bench match the netlists
POWER_MACRO_DESIGN ?= design.json

power-macro: $(POWER_MODELS)
	@for file in $(POWER_MACRO_TILE_NETLIST) $(POWER_MACRO_TILE_SPEF) $(POWER_MACRO_TOP_NETLIST) $(POWER_MACRO_TOP_SPEF); do \
	  test -s $$file || { echo "power-macro: FAIL, $$file is missing or empty"; exit 1; }; \
	done
	@mkdir -p $(POWER_MACRO_BUILD)
	rm -f $(POWER_MACRO_BUILD)/*.json $(POWER_MACRO_BUILD)/*.rpt $(POWER_MACRO_BUILD)/clock_cells.txt
	POWER_BUILD=$(POWER_MACRO_BUILD) POWER_TOP_NETLIST=$(POWER_MACRO_TOP_NETLIST) POWER_DESIGN=$(POWER_MACRO_DESIGN) \
	  POWER_TILE_NETLIST=$(POWER_MACRO_TILE_NETLIST) POWER_MODELS="$(POWER_MODELS)" \
	  POWER_RTL_SIMULATOR="$(POWER_MACRO_RTL_SIMULATOR)" POWER_NETLIST_SIMULATOR="$(POWER_MACRO_NETLIST_SIMULATOR)" \
	  tests/power/macro_activity.sh 2>&1 | tee $(POWER_MACRO_BUILD)/activity.log
	POWER_BUILD=$(POWER_MACRO_BUILD) POWER_SCOPE=macro_dump/bench/dut POWER_SDC=$(TOP_SDC) \
	  POWER_READ_ACTIVITY="$(POWER_MACRO_READ_ACTIVITY)" \
	  POWER_LIBS="$(KIT_TYPICAL_LIBS)" POWER_SS_LIBS="$(KIT_SLOW_LIBS)" POWER_FF_LIBS="$(KIT_FAST_LIBS)" \
	  POWER_TILE_NETLIST=$(POWER_MACRO_TILE_NETLIST) POWER_TILE_SPEF=$(POWER_MACRO_TILE_SPEF) \
	  POWER_TOP_NETLIST=$(POWER_MACRO_TOP_NETLIST) POWER_TOP_SPEF=$(POWER_MACRO_TOP_SPEF) \
	  $(POWER_MACRO_ANALYSIS) checks/power_macro.tcl 2>&1 | tee $(POWER_MACRO_BUILD)/analysis.log
	@grep -q '^power-macro: reports written' $(POWER_MACRO_BUILD)/analysis.log \
	  || { echo "power-macro: FAIL, the power analysis ended early (see $(POWER_MACRO_BUILD)/analysis.log)"; exit 1; }
	python3 checks/power_macro.py $(POWER_MACRO_BUILD) 2>&1 | tee $(POWER_MACRO_BUILD)/power_macro.log
