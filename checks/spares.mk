.PHONY: check-spares check-spares-tile check-spares-top check-spares-damaged

# SPARE CELLS
# The spares of each level's database at SPARES_STAGE against the plan's mix, sites, ties and reach, and the
# revision ties at the top. The flow connects the spares' supply pins at finish, so these are judged there alone.
# SPARES_TILE_DB and SPARES_TOP_DB take other databases. Nothing here rebuilds a database, so a missing one fails.
SPARES_STAGE ?= finish
SPARES_OUT ?= $(BUILD)/spares
SPARES_TILE_DB ?= $(TILE_BUILD)/$(SPARES_STAGE).odb
SPARES_TOP_DB ?= $(TOP_BUILD)/$(SPARES_STAGE).odb
SPARES_PLAN ?= flow/lib/spares.tcl
SPARES_SUPPLIES = $(if $(filter finish,$(SPARES_STAGE)),,--skip-supplies)
# A top that an ECO changed: the spares it uses, which are judged as the design's logic, and the RTL whose
# REVISION the ties must give
SPARES_USED ?=
SPARES_REVISION_RTL ?= rtl/attn_revision.sv
SPARES_INSTANCE_RTL ?= rtl/attn_csr_core.sv

# level, database, more options
define spares_level
	@test -f $(2) || { echo "check-spares: $(1): FAIL, $(2) does not exist"; exit 1; }
	@mkdir -p $(SPARES_OUT)
	rm -f $(SPARES_OUT)/$(1).dump $(SPARES_OUT)/$(1).txt
	SPARES_DB=$(2) SPARES_LEVEL=$(1) SPARES_PLAN=$(SPARES_PLAN) SPARES_DUMP=$(SPARES_OUT)/$(1).dump \
	  $(CHECK_LAYOUT) checks/spares.tcl > $(SPARES_OUT)/$(1).log 2>&1 \
	  || { tail -5 $(SPARES_OUT)/$(1).log; echo "check-spares: $(1): FAIL, checks/spares.tcl stopped on $(2)"; exit 1; }
	python3 checks/spares.py --level $(1) --dump $(SPARES_OUT)/$(1).dump --table $(SPARES_OUT)/$(1).txt \
	  $(SPARES_SUPPLIES) $(3)
endef

# Both levels run even when the first fails
check-spares:
	@$(MAKE) --no-print-directory -k check-spares-tile check-spares-top

check-spares-tile:
	$(call spares_level,attn_tile,$(SPARES_TILE_DB))

check-spares-top:
	$(call spares_level,bastia_attn,$(SPARES_TOP_DB),--revision-rtl $(SPARES_REVISION_RTL) \
	  --instance-rtl $(SPARES_INSTANCE_RTL) $(if $(SPARES_USED),--used $(SPARES_USED)))

# DAMAGED DATABASE
# A copy of the tile's database with one spare removed, one moved 30 um out of its cluster, one input untied and
# one output on the design's logic. The check must fail on it, naming all four faults.
SPARES_DAMAGED := $(BUILD)/spares_damaged

check-spares-damaged:
	@test -f $(SPARES_TILE_DB) || { echo "check-spares-damaged: FAIL, $(SPARES_TILE_DB) does not exist"; exit 1; }
	@mkdir -p $(SPARES_DAMAGED)
	SPARES_DB=$(SPARES_TILE_DB) SPARES_DAMAGED=$(SPARES_DAMAGED)/attn_tile.odb $(CHECK_LAYOUT) checks/spares_damage.tcl \
	  > $(SPARES_DAMAGED)/damage.log 2>&1 || { tail -5 $(SPARES_DAMAGED)/damage.log; exit 1; }
	! $(MAKE) --no-print-directory check-spares-tile SPARES_TILE_DB=$(SPARES_DAMAGED)/attn_tile.odb \
	  SPARES_OUT=$(SPARES_DAMAGED)/check > $(SPARES_DAMAGED)/check.log 2>&1
	grep 'FAIL' $(SPARES_DAMAGED)/check.log
	grep -q 'spare_w0_nand2_0 (NAND2x1_ASAP7_75t_R) is missing' $(SPARES_DAMAGED)/check.log
	grep -q 'spare_e3_xor2_0 stands .* um from the site of e3' $(SPARES_DAMAGED)/check.log
	grep -q 'spare_w1_aoi21_0 A1 is on none, not on a low tie' $(SPARES_DAMAGED)/check.log
	grep -q 'spare_e0_inv_0 Y drives u_gate_tile.u_icg/ENA' $(SPARES_DAMAGED)/check.log
	@echo "check-spares-damaged: PASS, the check failed on all four faults of the damaged database"

# USED SPARES
# The ECO's list of used spares on the base top, where they are still tied and open, and the ECO's top judged with
# no spare named as used: each must fail on the used spares.
.PHONY: check-spares-used-damaged
SPARES_USED_DAMAGED := $(BUILD)/spares_used_damaged

check-spares-used-damaged:
	@mkdir -p $(SPARES_USED_DAMAGED)
	! $(MAKE) --no-print-directory check-spares-top SPARES_STAGE=finish SPARES_USED="$(ECO_SPARES)" \
	  SPARES_OUT=$(SPARES_USED_DAMAGED)/base > $(SPARES_USED_DAMAGED)/base.log 2>&1
	grep -q 'spare_port_nor2_0 A is still on the tie spare_port_tie_1/L, and an ECO uses spare_port_nor2_0' \
	  $(SPARES_USED_DAMAGED)/base.log
	grep -q 'spare_port_or2_1 Y drives nothing, and an ECO uses spare_port_or2_1' $(SPARES_USED_DAMAGED)/base.log
	! $(MAKE) --no-print-directory check-spares-top SPARES_STAGE=finish SPARES_TOP_DB=$(TOP_FINAL)/finish.odb \
	  SPARES_REVISION_RTL=$(ECO_SOURCE)/rtl/attn_revision.sv SPARES_OUT=$(SPARES_USED_DAMAGED)/eco \
	  > $(SPARES_USED_DAMAGED)/eco.log 2>&1
	grep -q 'spare_port_sdfh_0 QN drives .*, not one scan input or scan output' $(SPARES_USED_DAMAGED)/eco.log
	@echo "check-spares-used-damaged: PASS, the check failed on the used spares in both databases"
