# ASAP7 views, read in place from the installed platform.

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export LIB_DIR       = $(PLATFORM_DIR)/lib/NLDM

# Threshold flavours in use, by their file and cell tags
VT_TAGS = R L SL
VT_LIBS = RVT LVT SLVT

export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF   = $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)

# Liberty by corner: SS 0.63 V 100 C, TT 0.7 V 25 C, FF 0.77 V 0 C
corner_libs = $(foreach vt,$(VT_LIBS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
export LIB_FILES      = $(call corner_libs,SS)
export TYP_LIB_FILES  = $(call corner_libs,TT)
export FAST_LIB_FILES = $(call corner_libs,FF)

# The memories have a typical view only, which serves every corner.
export SRAM_LEF  = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export SRAM_LIBS = $(LIB_DIR)/fakeram7_64x256.lib $(LIB_DIR)/fakeregfile_128x64.lib

export PLACE_SITE    = asap7sc7p5t
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
# The buffer that the repair round puts midway on a wire led round a block
export DETOUR_BUFFER = BUFx4_ASAP7_75t_R
export SET_RC_TCL    = $(PLATFORM_DIR)/setRC.tcl
export RCX_RULES     = $(PLATFORM_DIR)/rcx_patterns.rules
export MAKE_TRACKS   = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export KLAYOUT_TECH  = $(PLATFORM_DIR)/KLayout/asap7.lyt
export CELL_GDS      = $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
export FILL_CELLS    = $(foreach tag,$(VT_TAGS),FILLERxp5_ASAP7_75t_$(tag) FILLER_ASAP7_75t_$(tag))
