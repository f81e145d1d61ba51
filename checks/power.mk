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
