# POWER ESTIMATE
# Power of tile 0 in the sustained, half-load and idle runs, on the placed tile with estimated wires and ideal
# clocks, at the typical corner. The files under build/power are written by tests/power/dump_activity.sh
# and checks/power_ratio.tcl.
.PHONY: power-estimate
POWER_BUILD := $(BUILD)/power
POWER_LIBS := $(subst _SS_,_TT_,$(KIT_SLOW_LIBS))
POWER_THREADS := 4

power-estimate: $(TILE_BUILD)/place.odb
	POWER_BUILD=$(POWER_BUILD) POWER_DEF=$(TILE_BUILD)/place.def POWER_THREADS=$(POWER_THREADS) \
	  tests/power/dump_activity.sh
	POWER_BUILD=$(POWER_BUILD) POWER_DEF=$(TILE_BUILD)/place.def POWER_SDC=$(TILE_SDC) POWER_LIBS="$(POWER_LIBS)" \
	  POWER_SCOPE='power_dump/bench/dut/g_tile[0]/u_tile' \
	  openroad -exit -no_init -no_splash -threads $(POWER_THREADS) checks/power_ratio.tcl 2>&1 \
	  | tee $(POWER_BUILD)/power_ratio.log
