.PHONY: eco-source synth-eco eco-top gds-eco ack-top gds-ack

# METAL ECOS OF RELEASES 1.3 AND 1.4
# Release 1.2's RTL, testbench and layout scripts are frozen, so that they rebuild its databases. The RTL and
# testbench of the releases since are a copy of them with the patches of eco/ applied in order, and the patched RTL
# is synthesized for the equivalence check. Each release's change is a script on the final top database of the
# release before it: 1.3's (STATUS.HELD) on 1.2's, 1.4's (the acknowledge kept through a core reset) on 1.3's. The
# tile does not change.
ECO_SOURCE := $(BUILD)/eco/source
ECO_PATCHES := eco/held_rtl.patch eco/held_tb.patch eco/ack_rtl.patch eco/ack_tb.patch
ECO_ORIGINALS = $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/* tests/cases/*))
ECO_BUILD := $(BUILD)/bastia_attn_eco
ACK_BUILD := $(BUILD)/bastia_attn_ack
# ID of the patched RTL, for the checks that read it
ECO_IDENTIFIER := 41540004
# The top that this release hands off, and that the final checks judge, with its sign-off configuration
TOP_FINAL := $(ACK_BUILD)
SIGNOFF_TOP := bastia_attn_ack
# The spares that the ECOs wire into the design (flow/bastia_attn/held_flag.tcl, flow/bastia_attn/ack_keep.tcl), for
# the spare check
ECO_SPARES := spare_port_sdfh_0 spare_port_nand2_0 spare_port_or2_0 spare_port_or2_1 spare_port_or2_2 \
  spare_port_nor2_0 spare_port_nor2_4 spare_port_nor2_5 spare_port_and2_0 spare_port_and2_1 spare_port_aoi21_1

eco-source: $(ECO_SOURCE)/applied
synth-eco: $(ACK_BUILD)/synth.v
eco-top: $(ECO_BUILD)/finish.odb
gds-eco: $(ECO_BUILD)/bastia_attn.gds
ack-top: $(ACK_BUILD)/finish.odb
gds-ack: $(ACK_BUILD)/bastia_attn.gds

# PATCHED COPY
# A patch that no longer applies exactly fails, since fuzz could place a hunk on the wrong lines.
$(ECO_SOURCE)/stamps/source: FORCE
	$(call stamp,$(ECO_ORIGINALS) $(ECO_PATCHES),patch -p1 --fuzz=0)

$(ECO_SOURCE)/applied: $(ECO_SOURCE)/stamps/source
	rm -rf $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(ECO_SOURCE)/tests
	mkdir -p $(ECO_SOURCE)/tests
	cp -r rtl tb $(ECO_SOURCE)/
	cp -r tests/cases $(ECO_SOURCE)/tests/
	for patch in $(ECO_PATCHES); do patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch; done
	touch $@

# SYNTHESIS OF THE PATCHED RTL
# The same script and settings as the top's own synthesis. The netlist serves equivalence alone: the layout keeps
# release 1.2's cells.
ECO_RTL = $(addprefix $(ECO_SOURCE)/,$(call design_files,design.json))

$(ACK_BUILD)/stamps/synth: $(ECO_SOURCE)/applied $(TILE_LIB) FORCE
	$(call stamp,$(ECO_RTL) $(TOP_SDC) /opt/signoff/sdc.tcl tools/synth.tcl $(KIT_SLOW_LIBS) $(TILE_LIB),$(SYNTHESIS) $(TOOL_VERSIONS) $(KIT_DONT_USE) $(ECO_RTL))

$(ACK_BUILD)/synth.v: $(ACK_BUILD)/stamps/synth
	@mkdir -p $(ACK_BUILD)/logs
	$(SYNTHESIS) top bastia_attn resets "rst_n cfg_rst_n" keep attn_mid_stage macros attn_tile \
	  macro_libs "$(TILE_LIB)" sdc $(TOP_SDC) out $(ACK_BUILD) files "$(ECO_RTL)" 2>&1 | tee $(ACK_BUILD)/logs/synth.log

# RELEASE 1.3: STATUS.HELD ON RELEASE 1.2'S FINAL TOP
ECO_INPUTS = $(TOP_BUILD)/finish.def flow/bastia_attn/held_flag.tcl flow/bastia_attn/setup.tcl \
  flow/bastia_attn/scenes.tcl $(wildcard flow/lib/*.tcl) $(FLOW_INPUTS_bastia_attn) $(TOP_ROUTE_INPUTS) $(KIT_FILES) \
  $(KIT_RCX) constraints/bastia_attn/shift.sdc

$(ECO_BUILD)/stamps/eco: $(TOP_BUILD)/finish.odb FORCE
	$(call stamp,$(ECO_INPUTS),$(LAYOUT) $(TOOL_VERSIONS))

$(ECO_BUILD)/finish.odb: $(ECO_BUILD)/stamps/eco
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	ECO_BUILD=$(ECO_BUILD) $(LAYOUT) flow/bastia_attn/held_flag.tcl 2>&1 | tee $(ECO_BUILD)/logs/eco.log

# GDS OF RELEASE 1.3
# As the base top's, with the tile's GDS of the base build, and labelled with release 1.3
ECO_GDS_INPUTS = $(ECO_BUILD)/finish.def $(TILE_LEF) $(TILE_BUILD)/attn_tile.gds flow/lib/merge_gds.py \
  $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_GDS) $(KIT_LYT)

$(ECO_BUILD)/stamps/gds: $(ECO_BUILD)/finish.odb $(TILE_BUILD)/attn_tile.gds FORCE
	$(call stamp,$(ECO_GDS_INPUTS),$(PYTHON_EXE) 1.3)

$(ECO_BUILD)/bastia_attn.gds: $(ECO_BUILD)/stamps/gds
	$(PYTHON_EXE) flow/lib/merge_gds.py --def $(ECO_BUILD)/finish.def --tech $(KIT_LYT) --label "bastia_attn release 1.3" \
	  --lef $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(abspath $(TILE_LEF)) --gds $(KIT_GDS) $(abspath $(TILE_BUILD)/attn_tile.gds) \
	  --out $@ 2>&1 | tee $(ECO_BUILD)/logs/gds.log

# RELEASE 1.4: THE ACKNOWLEDGE KEPT THROUGH A CORE RESET, ON RELEASE 1.3'S FINAL TOP
ACK_INPUTS = $(ECO_BUILD)/finish.def flow/bastia_attn/ack_keep.tcl flow/bastia_attn/setup.tcl \
  flow/bastia_attn/scenes.tcl $(wildcard flow/lib/*.tcl) $(FLOW_INPUTS_bastia_attn) $(TOP_ROUTE_INPUTS) $(KIT_FILES) \
  $(KIT_RCX) constraints/bastia_attn/shift.sdc

$(ACK_BUILD)/stamps/eco: $(ECO_BUILD)/finish.odb FORCE
	$(call stamp,$(ACK_INPUTS),$(LAYOUT) $(TOOL_VERSIONS))

$(ACK_BUILD)/finish.odb: $(ACK_BUILD)/stamps/eco
	@mkdir -p $(ACK_BUILD)/logs $(ACK_BUILD)/reports
	ACK_BASE=$(ECO_BUILD) ACK_BUILD=$(ACK_BUILD) $(LAYOUT) flow/bastia_attn/ack_keep.tcl 2>&1 | tee $(ACK_BUILD)/logs/eco.log

ACK_GDS_INPUTS = $(ACK_BUILD)/finish.def $(TILE_LEF) $(TILE_BUILD)/attn_tile.gds flow/lib/merge_gds.py \
  $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_GDS) $(KIT_LYT)

$(ACK_BUILD)/stamps/gds: $(ACK_BUILD)/finish.odb $(TILE_BUILD)/attn_tile.gds FORCE
	$(call stamp,$(ACK_GDS_INPUTS),$(PYTHON_EXE) $(RELEASE))

$(ACK_BUILD)/bastia_attn.gds: $(ACK_BUILD)/stamps/gds
	$(PYTHON_EXE) flow/lib/merge_gds.py --def $(ACK_BUILD)/finish.def --tech $(KIT_LYT) --label "bastia_attn release $(RELEASE)" \
	  --lef $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(abspath $(TILE_LEF)) --gds $(KIT_GDS) $(abspath $(TILE_BUILD)/attn_tile.gds) \
	  --out $@ 2>&1 | tee $(ACK_BUILD)/logs/gds.log

# BASE LAYOUTS
# Each ECO is judged against the layout before it, so the levels rebuilt here must be the released ones: release
# 1.2's final tile and top, whose SHA-256 sums are those of the release build of 1.2 (run t17), and release 1.3's
# top, whose sum is that of its rebuild in run t20 (see runs/t20_release_14.rst).
.PHONY: check-base-layouts check-base-layouts-damaged report-eco-layers
BASE_TILE_DEF_SHA256 := 2073e95049b7bd9dabc2948ab0307ae90f11c6c33d5d17d55bdecb60672bda6a
BASE_TOP_DEF_SHA256 := a8c1dd26eb0622c4114fdd9406a31c931b8fd3ae3b3b12a3a4eb1a32b62f857e
HELD_TOP_DEF_SHA256 := c7829bd4c9ed46bc781fc6eb54c7b6df20c858a88c7aaa27dfadaa8321c9507b
BASE_TOP_DEF ?= $(TOP_BUILD)/finish.def
HELD_TOP_DEF ?= $(ECO_BUILD)/finish.def

check-base-layouts:
	echo "$(BASE_TILE_DEF_SHA256)  $(TILE_BUILD)/finish.def" | sha256sum --check --strict
	echo "$(BASE_TOP_DEF_SHA256)  $(BASE_TOP_DEF)" | sha256sum --check --strict
	echo "$(HELD_TOP_DEF_SHA256)  $(HELD_TOP_DEF)" | sha256sum --check --strict

# Each ECO's DEF in place of the layout before it must fail the check
check-base-layouts-damaged:
	! $(MAKE) --no-print-directory check-base-layouts BASE_TOP_DEF=$(ECO_BUILD)/finish.def
	! $(MAKE) --no-print-directory check-base-layouts HELD_TOP_DEF=$(ACK_BUILD)/finish.def
	@echo "check-base-layouts-damaged: PASS, the check failed on both ECOs' DEFs"

# Release 1.4's wires by layer against release 1.3's top (checks/eco_layers.py)
report-eco-layers:
	python3 checks/eco_layers.py $(ECO_BUILD)/finish.def $(ACK_BUILD)/finish.def | tee $(ACK_BUILD)/reports/layers.txt
