.PHONY: flat-timing

# FLAT TIMING
# Both levels timed as one netlist, every tile with its own parasitics, at SS (setup) and FF (hold) in each mode,
# one corner a session.
# Without other inputs, each placed level gives its netlist and estimated wires, and clocks are ideal. Once the
# levels are routed, give the netlists, each level's extracted SPEF at both corners and FLAT_CLOCKS=propagated.
FLAT := $(BUILD)/flat_timing
FLAT_THREADS := 4
FLAT_MODES := func shift

FLAT_TILE_NETLIST ?= $(FLAT)/attn_tile.v
FLAT_TOP_NETLIST ?= $(FLAT)/bastia_attn.v
FLAT_TILE_SPEF_SS ?= $(FLAT)/attn_tile.spef
FLAT_TILE_SPEF_FF ?= $(FLAT_TILE_SPEF_SS)
FLAT_TOP_SPEF_SS ?= $(FLAT)/bastia_attn.spef
FLAT_TOP_SPEF_FF ?= $(FLAT_TOP_SPEF_SS)
FLAT_CLOCKS ?= ideal
# The constraints of each mode, MODE.sdc in the folder with the prefix before it
FLAT_SDC_DIR ?= constraints/bastia_attn
FLAT_SDC_PREFIX ?=

# Only the estimated inputs are made here; the script checks those given from elsewhere.
FLAT_INPUTS = $(filter $(FLAT)/%,$(FLAT_TILE_NETLIST) $(FLAT_TOP_NETLIST) $(FLAT_TILE_SPEF_SS) $(FLAT_TILE_SPEF_FF) \
  $(FLAT_TOP_SPEF_SS) $(FLAT_TOP_SPEF_FF))

# ESTIMATED PARASITICS
# level, LEFs of its macros
define flat_level
$(FLAT)/stamps/$(1): $(BUILD)/$(1)/place.odb FORCE
	$$(call stamp,$(BUILD)/$(1)/place.def $(2) checks/flat_timing.tcl $$(KIT_TECH_LEF) $$(KIT_CELL_LEFS) $$(KIT_SLOW_LIBS) $$(KIT_RC),$$(FLAT_LEVEL))

$(FLAT)/$(1).v $(FLAT)/$(1).spef &: $(FLAT)/stamps/$(1)
	@mkdir -p $(FLAT)/logs
	FLAT_STEP=parasitics FLAT_OUT=$(FLAT) FLAT_DEF=$(BUILD)/$(1)/place.def FLAT_MACRO_LEFS="$(2)" \
	  $$(FLAT_LEVEL) checks/flat_timing.tcl 2>&1 | tee $(FLAT)/logs/$(1).log
endef
$(eval $(call flat_level,attn_tile))
$(eval $(call flat_level,bastia_attn,$(TILE_LEF)))
$(FLAT)/stamps/bastia_attn: $(TILE_LEF)

# TIMING
# Each mode runs in two sessions, SS for setup and then FF for hold, which add to the mode's log and report. A
# session passes only on its PASS line, so one that stops early fails. A mode also fails on any timer message of
# FLAT_TIMER_FAULTS in its log, such as a timing group of a library that was dropped at its corner.
flat-timing: $(FLAT_INPUTS)
	@test -n '$(FLAT_TIMER_FAULTS)' || { echo "flat-timing: FAIL, no FLAT_TIMER_FAULTS given"; exit 1; }
	@mkdir -p $(FLAT)/logs
	@failed=0; for mode in $(FLAT_MODES); do \
	  log=$(FLAT)/logs/$$mode.log; \
	  rm -f $$log $(FLAT)/$$mode.rpt; \
	  for corner in ss ff; do \
	    FLAT_STEP=timing FLAT_OUT=$(FLAT) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_CLOCKS=$(FLAT_CLOCKS) \
	      FLAT_SDC_DIR=$(FLAT_SDC_DIR) FLAT_SDC_PREFIX=$(FLAT_SDC_PREFIX) \
	      FLAT_SS_LIBS="$(KIT_SLOW_LIBS)" FLAT_FF_LIBS="$(VIEW_LIBS_ff)" \
	      FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	      FLAT_TILE_SPEF_SS=$(FLAT_TILE_SPEF_SS) FLAT_TILE_SPEF_FF=$(FLAT_TILE_SPEF_FF) \
	      FLAT_TOP_SPEF_SS=$(FLAT_TOP_SPEF_SS) FLAT_TOP_SPEF_FF=$(FLAT_TOP_SPEF_FF) \
	      $(FLAT_TIMER) checks/flat_timing.tcl >> $$log 2>&1 || true; \
	  done; \
	  grep '^flat-timing:' $$log || true; \
	  for session in "$$mode at SS" "$$mode at FF"; do \
	    if ! grep -q "^flat-timing: $$session: PASS" $$log; then \
	      failed=1; \
	      grep -q "^flat-timing: $$session: FAIL" $$log || echo "flat-timing: $$session: FAIL, the session ended without a verdict (see $$log)"; \
	    fi; \
	  done; \
	  if grep -E '$(FLAT_TIMER_FAULTS)' $$log; then \
	    failed=1; \
	    echo "flat-timing: $$mode: FAIL, the timer's log holds the messages above, which fail the check (see $$log)"; \
	  fi; \
	done; exit $$failed
