include tools/tools.mk
include flow/asap7.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: synth-tile place-tile picture-tile synth-top FORCE

BUILD := build

# RELEASE
# The release that the views are built as. It names them in the GDS (a text label) and in the hand-off views'
# headers; the ID register's revision names the function instead (plan, Revision). The base layouts of both levels
# are release 1.2's, which releases 1.3 and 1.4 change in metal alone, so their GDS keep 1.2's label.
RELEASE := 1.4
BASE_RELEASE := 1.2

KIT_FILES = $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_SLOW_LIBS) $(KIT_RC) $(KIT_TRACKS)

# RTL files of a level, from its design file
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# STAMPS
# A stage runs again only when the content of its inputs or its command changes. Its stamp holds their hashes
# and is rewritten only when these differ, and the stage's outputs depend on the stamp alone.
define stamp
	@mkdir -p $(@D)
	@{ printf '%s\n' '$(subst ','\'',$(2))'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

# LAYOUT STAGES
# level, stage, database of the stage before
define layout_stage
$(BUILD)/$(1)/stamps/$(2): $(3) FORCE
	$$(call stamp,$(3) flow/$(1)/$(2).tcl flow/$(1)/setup.tcl $$(wildcard flow/lib/*.tcl) $$(FLOW_INPUTS_$(1)) $$(KIT_FILES),$$(LAYOUT) $$(TOOL_VERSIONS) $$(KIT_DONT_USE))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/stamps/$(2)
	@mkdir -p $(BUILD)/$(1)/logs
	$$(LAYOUT) flow/$(1)/$(2).tcl 2>&1 | tee $(BUILD)/$(1)/logs/$(2).log
endef

# SIGN-OFF EXTRACTION OF A ROUTED LEVEL
# The ECO and hold stages time the routed level on it (flow/extract_rc.tcl).
RC_EXTRACT = openroad -threads $(THREADS) -exit -no_init -no_splash flow/extract_rc.tcl
# level, stage, LEFs of its macros. Like a stage, the extraction runs again only when the content of its inputs
# changes, since its SPEF carries a date and the next stage's stamp holds the SPEF's hash.
define stage_rc
$(BUILD)/$(1)/stamps/$(2)_rc: $(BUILD)/$(1)/$(2).odb FORCE
	$$(call stamp,$(BUILD)/$(1)/$(2).def flow/extract_rc.tcl $(3) $$(KIT_TECH_LEF) $$(KIT_CELL_LEFS) $$(KIT_RCX) $$(KIT_RC),$$(RC_EXTRACT))

$(BUILD)/$(1)/$(2)_rc.spef: $(BUILD)/$(1)/stamps/$(2)_rc
	RC_DEF=$(BUILD)/$(1)/$(2).def RC_MACRO_LEFS="$(3)" RC_SPEF=$$@ $$(RC_EXTRACT) 2>&1 | tee $(BUILD)/$(1)/logs/$(2)_rc.log
endef

# TILE
TILE_BUILD := $(BUILD)/attn_tile
TILE_RTL = $(call design_files,designs/attn_tile.json)
TILE_SDC := constraints/attn_tile/func.sdc
FLOW_INPUTS_attn_tile := $(TILE_SDC) /opt/signoff/sdc.tcl

synth-tile: $(TILE_BUILD)/synth.v
place-tile: $(TILE_BUILD)/place.odb
picture-tile: $(TILE_BUILD)/tile.png

$(TILE_BUILD)/stamps/synth: FORCE
	$(if $(TILE_RTL),,$(error no RTL files in designs/attn_tile.json))
	$(call stamp,$(TILE_RTL) $(TILE_SDC) /opt/signoff/sdc.tcl tools/synth.tcl $(KIT_SLOW_LIBS),$(SYNTHESIS) $(TOOL_VERSIONS) $(KIT_DONT_USE) $(TILE_RTL))

$(TILE_BUILD)/synth.v: $(TILE_BUILD)/stamps/synth
	@mkdir -p $(TILE_BUILD)/logs
	$(SYNTHESIS) top attn_tile resets reset sdc $(TILE_SDC) out $(TILE_BUILD) files "$(TILE_RTL)" \
	  2>&1 | tee $(TILE_BUILD)/logs/synth.log

$(eval $(call layout_stage,attn_tile,floorplan,$(TILE_BUILD)/synth.v))
$(eval $(call layout_stage,attn_tile,pdn,$(TILE_BUILD)/floorplan.odb))
$(eval $(call layout_stage,attn_tile,global,$(TILE_BUILD)/pdn.odb))
$(eval $(call layout_stage,attn_tile,place,$(TILE_BUILD)/global.odb))

$(TILE_BUILD)/stamps/picture: $(TILE_BUILD)/place.odb FORCE
	$(call stamp,$(TILE_BUILD)/place.def flow/picture.tcl $(KIT_TECH_LEF) $(KIT_CELL_LEFS),openroad)

$(TILE_BUILD)/tile.png: $(TILE_BUILD)/stamps/picture
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(TILE_BUILD)/place.def LAYOUT_PNG=$@ \
	  openroad -exit -no_init -no_splash flow/picture.tcl 2>&1 | tee $(TILE_BUILD)/logs/picture.log

include flow/attn_tile.mk

# TOP
# The tiles are hardened macros; give TILE_LIB, a timing view of the placed tile, to time the paths through them.
TOP_BUILD := $(BUILD)/bastia_attn
TOP_RTL = $(call design_files,design.json)
TOP_SDC := constraints/bastia_attn/func.sdc
TILE_LIB ?=

synth-top: $(TOP_BUILD)/synth.v

$(TOP_BUILD)/stamps/synth: FORCE
	$(if $(TOP_RTL),,$(error no RTL files in design.json))
	$(call stamp,$(TOP_RTL) $(TOP_SDC) /opt/signoff/sdc.tcl tools/synth.tcl $(KIT_SLOW_LIBS) $(TILE_LIB),$(SYNTHESIS) $(TOOL_VERSIONS) $(KIT_DONT_USE) $(TOP_RTL))

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/stamps/synth
	@mkdir -p $(TOP_BUILD)/logs
	$(SYNTHESIS) top bastia_attn resets "rst_n cfg_rst_n" keep attn_mid_stage macros attn_tile \
	  macro_libs "$(TILE_LIB)" sdc $(TOP_SDC) out $(TOP_BUILD) files "$(TOP_RTL)" 2>&1 | tee $(TOP_BUILD)/logs/synth.log

include flow/bastia_attn.mk
include flow/bastia_attn_route.mk
include flow/eco.mk

# PICTURES FOR THE DOCUMENTS
# The README's picture is the routed top, made small enough to commit.
.PHONY: doc-pictures
doc-pictures: $(TOP_BUILD)/top.png $(TOP_BUILD)/finish.odb $(TILE_BUILD)/finish.odb
	convert $< -resize 1200x -strip -colors 64 doc/images/bastia_attn_placed.png
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(TOP_BUILD)/finish.def LAYOUT_PNG=$(TOP_BUILD)/top_routed.png MACRO_LEFS=$(TILE_LEF) \
	  openroad -exit -no_init -no_splash flow/bastia_attn/picture.tcl 2>&1 | tee $(TOP_BUILD)/logs/picture_routed.log
	convert $(TOP_BUILD)/top_routed.png -resize 1200x -strip -colors 64 doc/images/bastia_attn_routed.png
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(TILE_BUILD)/finish.def LAYOUT_PNG=$(TILE_BUILD)/tile_routed.png \
	  openroad -exit -no_init -no_splash flow/picture.tcl 2>&1 | tee $(TILE_BUILD)/logs/picture_routed.log
	convert $(TILE_BUILD)/tile_routed.png -resize x700 -strip -colors 64 doc/images/attn_tile_routed.png

# CI CHECKS
include tools/checks.mk
include checks/scan.mk
include checks/power.mk
include checks/flat_timing.mk
include checks/extraction.mk
include checks/hold_budget.mk
include flow/handoff.mk
include checks/views.mk
include checks/spares.mk
include flow/rehearsal.mk
.PHONY: ci layout-messages-tile layout-messages-top check-floorplan-tile check-floorplan-top

CHECKS := $(BUILD)/ci_checks

# The layout logs of a placed level, and a session that checks its saved placement, are held to the messages
# of unconstrained endpoints, constraints that match nothing, illegal placement and unconnected supplies. The
# floorplan, grid and placement logs must exist, and logs of further stages are read where they exist.
layout_logs = $(sort $(addprefix $(BUILD)/$(1)/logs/,floorplan.log pdn.log place.log) \
  $(filter-out %/synth.log,$(wildcard $(BUILD)/$(1)/logs/*.log)))

define layout_messages
layout-messages-$(1): $(BUILD)/$(2)/place.odb
	@mkdir -p $(CHECKS)/$(2)
	LEVEL=$(2) $$(CHECK_LAYOUT) checks/placed.tcl 2>&1 | tee $(CHECKS)/$(2)/placed.log
	python3 checks/layout_messages.py $(LAYOUT_MESSAGES) $$(call layout_logs,$(2)) $(CHECKS)/$(2)/placed.log
endef
$(eval $(call layout_messages,tile,attn_tile))
$(eval $(call layout_messages,top,bastia_attn))

# Floorplan and scan targets, on the placed DEF with the flow's settings
FLOORPLAN_CHECK = openroad -exit -no_init -no_splash checks/floorplan.tcl

check-floorplan-tile: $(TILE_BUILD)/place.odb
	@mkdir -p $(CHECKS)/attn_tile
	LAYOUT_DEF=$(TILE_BUILD)/place.def $(FLOORPLAN_CHECK) 2>&1 | tee $(CHECKS)/attn_tile/floorplan.log

# Clock arrival of each register of the routed tile, by its path through the tree (a report, not a check)
.PHONY: report-clock-sinks
report-clock-sinks: $(TILE_BUILD)/finish.odb $(TILE_BUILD)/finish.spef
	@mkdir -p $(CHECKS)/attn_tile
	CLOCK_SINKS_OUT=$(CHECKS)/attn_tile/clock_sinks.tsv $(CHECK_LAYOUT) checks/clock_sinks.tcl \
	  > $(CHECKS)/attn_tile/clock_sinks.log 2>&1 || { tail -5 $(CHECKS)/attn_tile/clock_sinks.log; exit 1; }
	python3 checks/clock_sinks.py $(CHECKS)/attn_tile/clock_sinks.tsv

# Hold buffers of the routed top and tile by where they stand in the input ports' cones (runs c4, c5)
.PHONY: report-hold-cone
HOLD_STAGES := cts groute eco hold
HOLD_CONE_TOP_DEF ?= $(TOP_BUILD)/finish.def
report-hold-cone: $(HOLD_CONE_TOP_DEF) $(TILE_BUILD)/finish.def
	python3 checks/hold_cone.py $(HOLD_CONE_TOP_DEF) --stages $(foreach stage,$(HOLD_STAGES),$(TOP_BUILD)/$(stage).def)
	python3 checks/hold_cone.py $(TILE_BUILD)/finish.def --ports 'bus_in_*' 'res_in*' reset stall 'margin*' 'shift*' 'scan_in*' \
	  --stages $(foreach stage,$(HOLD_STAGES),$(TILE_BUILD)/$(stage).def)

# The top is not built here, because its flow needs the placed tile and its views first
check-floorplan-top:
	@test -f $(TOP_BUILD)/place.def || { echo "check-floorplan-top: FAIL, $(TOP_BUILD)/place.def does not exist (make place-top)"; exit 1; }
	@test -f $(TILE_LEF) || { echo "check-floorplan-top: FAIL, $(TILE_LEF) does not exist (make tile-views)"; exit 1; }
	@mkdir -p $(CHECKS)/bastia_attn
	LAYOUT_DEF=$(TOP_BUILD)/place.def MACRO_LEFS=$(TILE_LEF) $(FLOORPLAN_CHECK) 2>&1 \
	  | tee $(CHECKS)/bastia_attn/floorplan.log

# SLVT share and flops behind a clock gate, of the whole design from both placed levels. CELL_MIX_STAGE names the
# stage whose DEF is read in each level.
.PHONY: check-cell-mix
CELL_MIX_STAGE ?= place
CELL_MIX_TOP_DEF ?= $(TOP_BUILD)/$(CELL_MIX_STAGE).def
CELL_MIX = openroad -exit -no_init -no_splash checks/cell_mix.tcl

check-cell-mix:
	@mkdir -p $(CHECKS)/cell_mix
	CELL_MIX_DEF=$(TILE_BUILD)/$(CELL_MIX_STAGE).def CELL_MIX_OUT=$(CHECKS)/cell_mix/attn_tile.txt $(CELL_MIX) 2>&1 \
	  | tee $(CHECKS)/cell_mix/attn_tile.log
	CELL_MIX_DEF=$(CELL_MIX_TOP_DEF) MACRO_LEFS=$(TILE_LEF) CELL_MIX_OUT=$(CHECKS)/cell_mix/bastia_attn.txt \
	  $(CELL_MIX) 2>&1 | tee $(CHECKS)/cell_mix/bastia_attn.log
	python3 checks/cell_mix.py $(CHECKS)/cell_mix/attn_tile.txt $(CHECKS)/cell_mix/bastia_attn.txt

# CLOCK GATE CHECKS
# The bench with its clock gate and register load checks bound in, every run on the RTL, and each fault patch on a
# copy of it. The sign-off runs the same checked bench as its extra bench for coverage and mutants, on a design
# flattened around its gate cells; here it runs on the RTL itself, with the PE input comparison that needs the PE
# module.
.PHONY: check-gating check-gating-faults
check-gating:
	tests/gating/runs.sh $(BUILD)/gating_runs

check-gating-faults:
	tests/gating/faults.sh $(BUILD)/gating_faults

# READ DATA CHECK
# The checked testbench on the patched copy that the final top ships, where the crossing's wires keep their names:
# read_reset must judge read_data with rst_n falling inside the windows, and must fail on the fault that clears the
# acknowledge in a core reset. The sign-off's mutation runs see anonymous nets, so there the check withdraws and the
# port-level check alone judges read_reset.
.PHONY: check-read-hold check-read-hold-fault
READ_HOLD := $(BUILD)/read_hold
READ_HOLD_BENCH = DESIGN=designs/$(SIGNOFF_TOP).json TB=$(ECO_SOURCE)/tb tests/gating/bench.sh

check-read-hold: $(ECO_SOURCE)/applied
	$(READ_HOLD_BENCH) $(ECO_SOURCE)/rtl $(READ_HOLD)/final read_reset core_reset
	grep -q 'rst_n fell inside [1-9][0-9]* windows' $(READ_HOLD)/final/read_reset.log

check-read-hold-fault: $(ECO_SOURCE)/applied
	rm -rf $(READ_HOLD)/fault_rtl
	mkdir -p $(READ_HOLD)
	cp -r $(ECO_SOURCE)/rtl $(READ_HOLD)/fault_rtl
	patch -s -p5 -d $(READ_HOLD)/fault_rtl < eco/faults/ack_cleared_by_reset.patch
	! $(READ_HOLD_BENCH) $(READ_HOLD)/fault_rtl $(READ_HOLD)/fault read_reset
	grep -q 'read data check: read_data changed' $(READ_HOLD)/fault/read_reset.log
	@echo "check-read-hold-fault: PASS, the read data check failed on the acknowledge cleared by the core reset"

# FULL SIGN-OFF
# Both levels of the base to GDS, then the ECOs of releases 1.3 and 1.4 on the base top, the sign-off command on the
# tile, the base top and the final top, tile first, and the project's own checks on the final databases, which are
# the tile's and release 1.4's top. The tile's sign-off runs beside the top's layout and the checks, which need only
# its views; the top's sign-offs wait for it, since they read the tile's verdict, and then run side by side. The
# base top is signed off on its own record row, which stays release 1.2's; the final top's run renews its own.
# Release 1.3's top is checked to be the released one by its DEF's sum, and is not signed off here. Every step runs
# even when one before it fails, and the target fails if any did.
.PHONY: signoff
SIGNOFF_OUT := $(BUILD)/signoff
# The tile's sign-off shares the machine with the top's layout and checks, and the two top runs share it with each
# other.
SIGNOFF_JOBS_TILE := 8
SIGNOFF_JOBS_TOP := 7
# Each step's wall time and peak memory go to $(SIGNOFF_OUT)/steps.tsv
STEP = checks/step.sh $(SIGNOFF_OUT)/steps.tsv
# Flat timing of the final levels reads the hand-off constraints, whose port budgets count from the top's own port
# registers as the top's sign-off takes them; the top's constraints in a flat run would take the mean over the
# tiles' registers too (run t17).
FINAL_FLAT = FLAT=$(BUILD)/flat_timing_final FLAT_CLOCKS=propagated FLAT_SDC_DIR=$(HANDOFF) FLAT_SDC_PREFIX=bastia_attn_ \
  FLAT_TILE_NETLIST=$(TILE_BUILD)/finish.v FLAT_TOP_NETLIST=$(TOP_FINAL)/finish.v \
  FLAT_TILE_SPEF_SS=$(TILE_BUILD)/finish.spef FLAT_TILE_SPEF_FF=$(TILE_BUILD)/finish.spef \
  FLAT_TOP_SPEF_SS=$(TOP_FINAL)/finish.spef FLAT_TOP_SPEF_FF=$(TOP_FINAL)/finish.spef
# The checks of the final top read release 1.4's database, netlist, RTL and bench
FINAL_RESET = RESET_CHECK_STAGE=finish RESET_TOP_NETLIST=$(TOP_FINAL)/finish.v RESET_CHECK_ARGS=+identifier=$(ECO_IDENTIFIER)
FINAL_SCAN = SCAN_STAGE=finish SCAN_TOP_NETLIST=$(SCAN)/$(notdir $(TOP_FINAL))/finish.v
FINAL_SPARES = SPARES_STAGE=finish SPARES_TOP_DB=$(TOP_FINAL)/finish.odb SPARES_USED="$(ECO_SPARES)" \
  SPARES_REVISION_RTL=$(ECO_SOURCE)/rtl/attn_revision.sv SPARES_INSTANCE_RTL=$(ECO_SOURCE)/rtl/attn_csr_core.sv
FINAL_POWER = POWER_MACRO_TOP_NETLIST=$(TOP_FINAL)/finish.v POWER_MACRO_TOP_SPEF=$(TOP_FINAL)/finish.spef \
  POWER_MACRO_DESIGN=designs/bastia_attn_ack.json

signoff:
	@rm -rf $(SIGNOFF_OUT); mkdir -p $(SIGNOFF_OUT)
	$(STEP) tile-layout $(MAKE) gds-tile tile-views
	@failed=""; \
	{ $(STEP) attn_tile-signoff signoff run signoff/attn_tile.toml --record -j $(SIGNOFF_JOBS_TILE) \
	    --out $(SIGNOFF_OUT)/attn_tile > $(SIGNOFF_OUT)/attn_tile.log 2>&1 || touch $(SIGNOFF_OUT)/attn_tile.failed; } & tile=$$!; \
	top=1; $(STEP) top-layout $(MAKE) gds-top || { failed="$$failed top-layout"; top=0; }; \
	eco=$$top; [ $$top = 0 ] || $(STEP) eco-layout $(MAKE) eco-top gds-ack synth-eco || { failed="$$failed eco-layout"; eco=0; }; \
	$(STEP) base-layouts $(MAKE) check-base-layouts || failed="$$failed base-layouts"; \
	$(STEP) eco-layers $(MAKE) report-eco-layers || failed="$$failed eco-layers"; \
	$(STEP) handoff $(MAKE) handoff || failed="$$failed handoff"; \
	$(STEP) reset-check-rtl $(MAKE) reset-check || failed="$$failed reset-check"; \
	$(STEP) reset-check-eco-rtl $(MAKE) reset-check TOP_RTL="$(ECO_RTL)" RESET_CHECK=$(BUILD)/reset_check_eco \
	  RESET_CHECK_ARGS=+identifier=$(ECO_IDENTIFIER) \
	  || failed="$$failed reset-check-eco-rtl"; \
	$(STEP) reset-check-finish $(MAKE) reset-check $(FINAL_RESET) || failed="$$failed reset-check-finish"; \
	$(STEP) scan $(MAKE) scan $(FINAL_SCAN) || failed="$$failed scan"; \
	$(STEP) cell-mix $(MAKE) check-cell-mix CELL_MIX_STAGE=finish CELL_MIX_TOP_DEF=$(TOP_FINAL)/finish.def \
	  || failed="$$failed cell-mix"; \
	$(STEP) spares $(MAKE) check-spares $(FINAL_SPARES) || failed="$$failed spares"; \
	$(STEP) spares-used $(MAKE) check-spares-used-damaged || failed="$$failed spares-used"; \
	$(STEP) power-macro $(MAKE) power-macro $(FINAL_POWER) || failed="$$failed power-macro"; \
	$(STEP) flat-timing $(MAKE) flat-timing $(FINAL_FLAT) || failed="$$failed flat-timing"; \
	$(STEP) hold-cone $(MAKE) report-hold-cone HOLD_CONE_TOP_DEF=$(TOP_FINAL)/finish.def || failed="$$failed hold-cone"; \
	$(STEP) hold-budget $(MAKE) report-hold-budget || failed="$$failed hold-budget"; \
	wait $$tile; cat $(SIGNOFF_OUT)/attn_tile.log; \
	test ! -e $(SIGNOFF_OUT)/attn_tile.failed || failed="$$failed attn_tile"; \
	if [ $$top = 1 ]; then \
	  { $(STEP) bastia_attn-signoff signoff run signoff/bastia_attn.toml -j $(SIGNOFF_JOBS_TOP) \
	      --out $(SIGNOFF_OUT)/bastia_attn > $(SIGNOFF_OUT)/bastia_attn.log 2>&1 \
	      || touch $(SIGNOFF_OUT)/bastia_attn.failed; } & base=$$!; \
	fi; \
	if [ $$eco = 1 ]; then \
	  $(STEP) $(SIGNOFF_TOP)-signoff signoff run signoff/$(SIGNOFF_TOP).toml --record -j $(SIGNOFF_JOBS_TOP) \
	    --out $(SIGNOFF_OUT)/$(SIGNOFF_TOP) || failed="$$failed $(SIGNOFF_TOP)"; \
	fi; \
	if [ $$top = 1 ]; then \
	  wait $$base; cat $(SIGNOFF_OUT)/bastia_attn.log; \
	  test ! -e $(SIGNOFF_OUT)/bastia_attn.failed || failed="$$failed bastia_attn"; \
	fi; \
	if [ $$eco = 1 ] && [ ! -e $(SIGNOFF_OUT)/attn_tile.failed ]; then \
	  $(STEP) flat-timing-signoff-rc $(MAKE) flat-timing-signoff-rc || failed="$$failed flat-timing-signoff-rc"; \
	fi; \
	$(STEP) ir-sum $(MAKE) check-ir-sum || failed="$$failed ir-sum"; \
	$(STEP) views $(MAKE) check-views || failed="$$failed views"; \
	column -t -s "$$(printf '\t')" $(SIGNOFF_OUT)/steps.tsv; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL in$$failed"; exit 1; fi; \
	echo "signoff: every level and check passed"

# IR drop of both levels added per rail, from their sign-off reports
.PHONY: check-ir-sum
check-ir-sum:
	python3 checks/ir_sum.py $(SIGNOFF_OUT)/attn_tile/report.json $(SIGNOFF_OUT)/$(SIGNOFF_TOP)/report.json

# Three independent lines run side by side, each stopping at its first failure: the testbench, coverage and mutants of
# each level, and the layout of both levels through placement with its checks.
.PHONY: ci-top-rtl ci-tile-rtl ci-layout
# Commands that make ci calls besides the design tools named in tools/, for .ci/run to look for
CI_TOOLS += signoff openroad python3 sha256sum verilator patch
.PHONY: ci-tools
ci-tools:
	@echo $(sort $(CI_TOOLS))

ci:
	python3 -m unittest discover -s tests -p 'test_*.py'
	$(MAKE) reset-check
	$(MAKE) -j3 --output-sync=target ci-top-rtl ci-tile-rtl ci-layout

# The base top's RTL is frozen and its testbench locked, so its coverage and mutants are judged on the ECOs'
# patched copy, which is the RTL that this release ships.
ci-top-rtl:
	signoff run signoff/bastia_attn.toml --only lock,design,bench --out $(BUILD)/ci/bastia_attn
	$(MAKE) eco-source
	signoff run signoff/bastia_attn_ack.toml --only design,coverage,mutants --out $(BUILD)/ci/bastia_attn_ack

ci-tile-rtl:
	signoff run signoff/attn_tile.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/attn_tile
	$(MAKE) check-gating

ci-layout:
	$(MAKE) place-tile
	$(MAKE) layout-messages-tile
	$(MAKE) check-floorplan-tile
	$(MAKE) equivalence-tile
	signoff run signoff/attn_tile.toml --early $(TILE_BUILD)/place.def --out $(BUILD)/ci/attn_tile_early
	$(MAKE) tile-views
	$(MAKE) place-top
	$(MAKE) layout-messages-top
	$(MAKE) check-floorplan-top
	$(MAKE) check-cell-mix
	$(MAKE) check-spares SPARES_STAGE=place
	$(MAKE) scan
	signoff run signoff/bastia_attn.toml --early $(TOP_BUILD)/place.def --out $(BUILD)/ci/bastia_attn_early
