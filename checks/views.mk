.PHONY: check-views check-views-damaged

# HAND-OFF VIEWS READ BACK
# The views of build/handoff are read as an integrator gets them: the pins and arcs of the LEF and Liberty against
# the interface and the integration notes, then one instance of the macro timed from its LEF and Liberty with the
# notes' budgets, and each port's slack held against the top's sign-off. VIEWS_IN and VIEWS_SIGNOFF take other
# folders. Nothing here rebuilds the views, so a missing file fails the check.
VIEWS_IN ?= $(HANDOFF)
VIEWS_OUT ?= $(BUILD)/views_check
VIEWS_SIGNOFF ?= $(SIGNOFF_OUT)/$(SIGNOFF_TOP)/timing/func
# The hand-off constraints' reference pin stands within 1 ps of the sign-off's, and the model follows the delivered
# netlist within about 1 ps but at inputs with long wires inside the macro, so any larger gap is a difference in
# what the views carry.
VIEWS_TOLERANCE := 5
VIEWS_ENV = VIEWS_IN=$(VIEWS_IN) VIEWS_OUT=$(VIEWS_OUT) VIEWS_KIT_LIBS_SS="$(KIT_SLOW_LIBS)" \
  VIEWS_KIT_LIBS_FF="$(KIT_FAST_LIBS)"

check-views:
	@rm -rf $(VIEWS_OUT); mkdir -p $(VIEWS_OUT)
	python3 checks/views.py views --views $(VIEWS_IN) --interface doc/interface.rst --notes doc/integration.rst \
	  --release $(RELEASE) --out $(VIEWS_OUT) 2>&1 | tee $(VIEWS_OUT)/views.log
	$(VIEWS_ENV) $(VIEWS_TIMER) checks/views_netlist.tcl > $(VIEWS_OUT)/netlist.log 2>&1 \
	  || { grep '^check-views' $(VIEWS_OUT)/netlist.log; echo "check-views: netlist: FAIL, see $(VIEWS_OUT)/netlist.log"; exit 1; }
	@grep '^check-views' $(VIEWS_OUT)/netlist.log
	$(VIEWS_ENV) $(VIEWS_TIMER) checks/views.tcl > $(VIEWS_OUT)/wrapper.log 2>&1 \
	  || { grep '^check-views' $(VIEWS_OUT)/wrapper.log; echo "check-views: wrapper: FAIL, see $(VIEWS_OUT)/wrapper.log"; exit 1; }
	@grep '^check-views' $(VIEWS_OUT)/wrapper.log
	python3 checks/views.py compare --ports $(VIEWS_OUT)/ports.tsv --slacks $(VIEWS_OUT)/slacks.tsv \
	  --netlist $(VIEWS_OUT)/netlist_slacks.tsv --signoff-setup $(VIEWS_SIGNOFF)/SS/sta.tsv \
	  --signoff-hold $(VIEWS_SIGNOFF)/FF/sta.tsv --tolerance $(VIEWS_TOLERANCE) --out $(VIEWS_OUT)/comparison.tsv \
	  2>&1 | tee $(VIEWS_OUT)/compare.log

# DAMAGED VIEWS
# Copies of the views with one setup arc taken out of the SS Liberty, one pin moved off its edge in the LEF, the
# late derate of the functional constraints set to 1 and the FF Liberty naming another release. The check must fail
# on them, naming all four faults.
VIEWS_DAMAGED := $(BUILD)/views_damaged

check-views-damaged:
	python3 checks/views_damage.py $(HANDOFF) $(VIEWS_DAMAGED)/views
	! $(MAKE) --no-print-directory check-views VIEWS_IN=$(VIEWS_DAMAGED)/views VIEWS_OUT=$(VIEWS_DAMAGED)/check \
	  > $(VIEWS_DAMAGED)/check.log 2>&1
	grep 'FAIL' $(VIEWS_DAMAGED)/check.log
	grep -q 'op_data\[5\] lacks its setup_rising arc from clk' $(VIEWS_DAMAGED)/check.log
	grep -q 'res_valid has a shape at .* off the south edge' $(VIEWS_DAMAGED)/check.log
	grep -q 'late derate of cell delays 1.0, and the notes give 1.05' $(VIEWS_DAMAGED)/check.log
	grep -q 'bastia_attn_ff.lib: the library comment does not name Bastia-ATTN release $(RELEASE)' $(VIEWS_DAMAGED)/check.log
	@echo "check-views-damaged: PASS, the check failed on all four damaged views"

# AGAINST THE BASE RELEASE
# The abstract and the tile's views of a release made in metal alone, held against those of its base release
# (checks/views_against.py); VIEWS_BASE names the base's hand-off folder, which this build does not make.
.PHONY: check-views-against
VIEWS_BASE ?=

check-views-against:
	@test -n "$(VIEWS_BASE)" || { echo "check-views-against: FAIL, VIEWS_BASE names no hand-off folder"; exit 1; }
	$(PYTHON_EXE) checks/views_against.py --base $(VIEWS_BASE) --views $(HANDOFF)
