PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VT_FLAVOURS := R L SL

# corner libraries, one list per corner
vt_tag = $(if $(filter SL,$(1)),SLVT,$(if $(filter L,$(1)),LVT,RVT))
corner_libs = $(foreach vt,$(VT_FLAVOURS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(call vt_tag,$(vt))_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(call vt_tag,$(vt))_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(call vt_tag,$(vt))_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(call vt_tag,$(vt))_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(call vt_tag,$(vt))_$(1)_nldm_220123.lib)
export LIB_SLOW := $(call corner_libs,SS)
export LIB_TYPICAL := $(call corner_libs,TT)
export LIB_FAST := $(call corner_libs,FF)

MACROS := fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128
export MACRO_LIB_SLOW := $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
export MACRO_LEF := $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEF := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export PLATFORM_DIR

# drawn cells and the layer map for streaming
export CELL_GDS := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
