# ASAP7 FILES
FLOW_HOME ?= /opt/orfs/flow
KIT_DIR := $(FLOW_HOME)/platforms/asap7
KIT_VTS := R L SL
KIT_TECH_LEF := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef
KIT_CELL_LEFS := $(foreach vt,$(KIT_VTS),$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Slow corner, RVT first because the first library sets the units
kit_ss_libs = $(addprefix $(KIT_DIR)/lib/NLDM/asap7sc7p5t_, \
  AO_$(1)VT_SS_nldm_211120.lib.gz INVBUF_$(1)VT_SS_nldm_220122.lib.gz OA_$(1)VT_SS_nldm_211120.lib.gz \
  SIMPLE_$(1)VT_SS_nldm_211120.lib.gz SEQ_$(1)VT_SS_nldm_220123.lib)
KIT_SLOW_LIBS := $(foreach vt,$(KIT_VTS),$(call kit_ss_libs,$(vt)))

KIT_RC := $(KIT_DIR)/setRC.tcl
KIT_TRACKS := $(KIT_DIR)/openRoad/make_tracks.tcl

# Cells kept out: the smallest drives (pin access), the scan and gate cells that the flow places itself,
# and the Q-output flops, which have no scan twin
KIT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

export KIT_TECH_LEF KIT_CELL_LEFS KIT_SLOW_LIBS KIT_RC KIT_TRACKS KIT_DONT_USE
