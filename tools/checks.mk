# CHECK SESSIONS
# Checks may run beside a flow on a share of the machine. Their results do not depend on the thread count.
CHECK_THREADS ?= $(THREADS)
CHECK_LAYOUT = laypnr -exit -no_init -no_splash -threads $(CHECK_THREADS)

# FLAT TIMING
# laypnr writes each placed level's netlist and estimated wires, and times both levels as one netlist
FLAT_LEVEL = laypnr -exit -no_init -no_splash -threads $(FLAT_THREADS)
FLAT_TIMER = laypnr -exit -no_init -no_splash -threads $(FLAT_THREADS)

# Messages of laypnr that fail a flat timing session whatever its slack. STA-1122 comes when a library read for
# a corner holds a timing group that the linked cell lacks, and the group is dropped at that corner.
FLAT_TIMER_FAULTS := \[(WARNING|ERROR) STA-1122\]

# Messages of laypnr that fail a placed level
LAYOUT_MESSAGES := tools/layout_messages.tsv

# TILE EQUIVALENCE
# The placed tile, with its scan flops and chains, is proved against its RTL with scan_en held at 0. eqcheck
# refuses paths through symbolic links and inputs in its working folder, so it runs in the real build folder
# and reads everything from inputs/ below it. Only exit code 0 counts as a pass, because a real fault can also
# end as 2 (no answer).
EQUIVALENCE_TILE := $(BUILD)/eqcheck/attn_tile
EQUIVALENCE_TILE_INPUTS := $(EQUIVALENCE_TILE)/inputs
EQUIVALENCE_BUDGET := 1800

.PHONY: equivalence-tile

# The tile's synthesis again, to write its inner stages, which guide the proof
$(EQUIVALENCE_TILE)/stamps/stages: FORCE
	$(call stamp,$(TILE_RTL) $(TILE_SDC) /opt/signoff/sdc.tcl tools/synth.tcl tools/synth_stages.tcl $(KIT_SLOW_LIBS),$(TOOL_VERSIONS) $(KIT_DONT_USE) $(TILE_RTL))

$(EQUIVALENCE_TILE_INPUTS)/stages/hints.lec: $(EQUIVALENCE_TILE)/stamps/stages
	rm -rf $(EQUIVALENCE_TILE_INPUTS)/stages
	@mkdir -p $(EQUIVALENCE_TILE)/logs $(EQUIVALENCE_TILE_INPUTS)
	gatesyn tools/synth_stages.tcl threads $(CHECK_THREADS) top attn_tile resets reset sdc $(TILE_SDC) \
	  out $(EQUIVALENCE_TILE)/synthesis stages $(EQUIVALENCE_TILE_INPUTS)/stages files "$(TILE_RTL)" \
	  2>&1 | tee $(EQUIVALENCE_TILE)/logs/stages.log

# The RTL as reference, without the scan outputs that the layout drives
$(EQUIVALENCE_TILE)/stamps/reference: FORCE
	$(call stamp,$(TILE_RTL) $(KIT_SLOW_LIBS),$(TOOL_VERSIONS) $(TILE_RTL))

$(EQUIVALENCE_TILE_INPUTS)/reference.v: $(EQUIVALENCE_TILE)/stamps/reference
	@mkdir -p $(EQUIVALENCE_TILE)/logs $(@D)
	gatesyn ref --top attn_tile $(addprefix --lib ,$(KIT_SLOW_LIBS)) --remove-port scan_out \
	  --findings $(EQUIVALENCE_TILE_INPUTS)/reference.findings -o $@ $(TILE_RTL) \
	  2>&1 | tee $(EQUIVALENCE_TILE)/logs/reference.log

# The placed netlist, and the copy without scan outputs that the check reads
$(EQUIVALENCE_TILE_INPUTS)/netlist.v: $(TILE_BUILD)/place.odb flow/netlist.tcl
	@mkdir -p $(EQUIVALENCE_TILE)/logs $(@D)
	NETLIST_DB=$< NETLIST=$(EQUIVALENCE_TILE)/place.v NETLIST_PARTIAL=$@ NETLIST_OMIT='scan_out*' \
	  $(CHECK_LAYOUT) flow/netlist.tcl 2>&1 | tee $(EQUIVALENCE_TILE)/logs/netlist.log

equivalence-tile: $(EQUIVALENCE_TILE_INPUTS)/reference.v $(EQUIVALENCE_TILE_INPUTS)/netlist.v \
  $(EQUIVALENCE_TILE_INPUTS)/stages/hints.lec
	libraries=$$(printf "'%s', " $(KIT_SLOW_LIBS)); \
	sed -e "s|@LIBERTY@|$${libraries%, }|" -e 's|@BUDGET@|$(EQUIVALENCE_BUDGET)|' \
	  -e 's|@THREADS@|$(CHECK_THREADS)|' tools/eqcheck_tile.yaml.in > $(EQUIVALENCE_TILE)/job.yaml
	rm -f $(EQUIVALENCE_TILE)/report.json $(EQUIVALENCE_TILE)/detail.log
	cd "$$(readlink -f $(EQUIVALENCE_TILE))" && eqcheck --config job.yaml 2>&1 | tee logs/eqcheck.log \
	  || { echo "equivalence-tile: FAIL, eqcheck did not exit with 0 (see $(EQUIVALENCE_TILE)/logs/eqcheck.log)"; exit 1; }

# FOUR-STATE RESET CHECK
# poppy simulates in four states, so every flop starts unknown; the check fails on exit code 1.
# RESET_CHECK_STAGE other than rtl runs that layout stage's netlists of both levels instead, the top flat through
# its 16 tiles, with the kit's cell models and without their timing. RESET_TOP_NETLIST and RESET_TILE_NETLIST
# take other netlists.
RESET_CHECK := $(BUILD)/reset_check
RESET_CHECK_STAGE ?= rtl
RESET_CHECK_THREADS ?= 4
RESET_CHECK_TIME_LIMIT := 900
RESET_TOP_NETLIST ?= $(TOP_BUILD)/$(RESET_CHECK_STAGE).v
RESET_TILE_NETLIST ?= $(TILE_BUILD)/$(RESET_CHECK_STAGE).v

ifeq ($(RESET_CHECK_STAGE),rtl)
RESET_CHECK_OUT := $(RESET_CHECK)
RESET_CHECK_FILES = tb/models/icg_model.v tb/models/tie_model.v $(TOP_RTL) tests/reset/reset_x_tb.sv
RESET_CHECK_OPTIONS :=
RESET_CHECK_NEEDS :=
else
RESET_CHECK_OUT := $(RESET_CHECK)/$(RESET_CHECK_STAGE)
RESET_CHECK_MODELS := $(foreach vt,$(KIT_VTS),$(RESET_CHECK)/models/cells_$(vt).v)
RESET_CHECK_FILES = $(RESET_CHECK_MODELS) $(RESET_TOP_NETLIST) $(RESET_TILE_NETLIST) tests/reset/reset_x_tb.sv
RESET_CHECK_OPTIONS := -nospecify
RESET_CHECK_NEEDS = $(RESET_CHECK_MODELS)
endif

# CELL MODELS
# The kit models the RVT cells only, and the L and SL cells behave alike, so each flavour gets a copy under its
# own names. Its clock gates and ties replace the models of tb/models. The routed netlists also hold fill, tap
# and decap cells, which need the kit's empty modules.
RESET_KIT_MODELS := $(sort $(wildcard $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_*.v)) $(KIT_DIR)/verilog/stdcell/empty.v

$(RESET_CHECK)/models/cells_%.v: $(RESET_KIT_MODELS)
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $^ > $@

.PHONY: reset-check
reset-check: $(RESET_CHECK_NEEDS)
	@for file in $(RESET_CHECK_FILES); do \
	  test -f $$file || { echo "reset-check: FAIL, $$file does not exist"; exit 1; }; \
	done
	@mkdir -p $(RESET_CHECK_OUT)
	printf '%s\n' $(RESET_CHECK_FILES) > $(RESET_CHECK_OUT)/files.f
	rm -f $(RESET_CHECK_OUT)/reset_check.log
	timeout $(RESET_CHECK_TIME_LIMIT) poppy sim $(RESET_CHECK_OPTIONS) --threads $(RESET_CHECK_THREADS) \
	  --build-threads $(RESET_CHECK_THREADS) -f $(RESET_CHECK_OUT)/files.f --top reset_x_tb $(RESET_CHECK_ARGS) 2>&1 \
	  | tee $(RESET_CHECK_OUT)/reset_check.log \
	  || { echo "reset-check of $(RESET_CHECK_STAGE): FAIL, the simulation ended with an error or ran out of time"; exit 1; }
	grep -q '^RESET CHECK PASS' $(RESET_CHECK_OUT)/reset_check.log \
	  || { echo "reset-check of $(RESET_CHECK_STAGE): FAIL, no pass line in $(RESET_CHECK_OUT)/reset_check.log"; exit 1; }

# VIEWS READ-BACK
# laypnr times the delivered netlist and the one-instance wrapper of the hand-off views
VIEWS_THREADS := 2
VIEWS_TIMER = laypnr -exit -no_init -no_splash -threads $(VIEWS_THREADS)

# HOLD BUDGET
# laypnr times one routed level at one corner
HOLD_BUDGET_TIMER = laypnr -exit -no_init -no_splash -threads $(CHECK_THREADS)
