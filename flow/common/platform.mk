# ============================================================================
# platform.mk : ASAP7 files and cell choices for every level
# ============================================================================

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

# Threshold voltages, the first one for flops and clock buffers
VT_LIST      ?= RVT LVT SLVT
VT_TAG_RVT   := R
VT_TAG_LVT   := L
VT_TAG_SLVT  := SL

# Liberty by corner: SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C
corner_libs = $(foreach vt,$(VT_LIST), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

SLOW_LIBS    := $(call corner_libs,SS)
TYPICAL_LIBS := $(call corner_libs,TT)
FAST_LIBS    := $(call corner_libs,FF)

TECH_LEF     := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS    := $(foreach vt,$(VT_LIST),$(LEF_DIR)/asap7sc7p5t_28_$(VT_TAG_$(vt))_1x_220121a.lef)
CELL_GDS     := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(VT_TAG_$(vt))_220121a.gds)
RC_TCL       := $(PLATFORM_DIR)/setRC.tcl

# Macros: SRAM views have one typical Liberty file
macro_lefs    = $(foreach m,$(1),$(LEF_DIR)/$(m).lef)
macro_libs    = $(foreach m,$(1),$(LIB_DIR)/$(m).lib)

# Cells kept out of synthesis and repair. DFFHQx4 has no scan twin, scan
# flops and clock gates come only by swap or instantiation, and the
# fractional sizes crowd the pins.
DONT_USE     := DFFHQx4_* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*
