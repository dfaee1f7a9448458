# DESIGN
DESIGN := vfe
BUILD := build/$(DESIGN)

# KIT
FLOW_HOME ?= /opt/orfs/flow
PLATFORM := asap7
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/$(PLATFORM)
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
MACROS := fakeram_256x128 fakeram_256x64 fakeregfile_64x64

# CONSTRAINTS
FUNC_SDC := constraints/vfe_func.sdc
SHIFT_SDC := constraints/vfe_shift.sdc

# SYNTHESIS
# LVT carries the logic and SLVT the late paths; SLVT stays under the specification's 35% of cells.
# RVT is read for the clock-gate cell that the RTL instantiates and barred elsewhere.
SYNTH_VTS := LVT SLVT
SYNTH_LIBS := $(foreach vt,$(SYNTH_VTS), \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
    $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

# DFFHQx4 has no scan twin; scan flops and clock gates come from the floorplan and the RTL.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDF* ICG* *_ASAP7_75t_R
