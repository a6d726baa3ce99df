# ============================================================================
# asap7.mk : kit views shared by both levels
# ============================================================================

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

export TECH_LEF      = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF        = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MAKE_TRACKS   = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export SET_RC_TCL    = $(PLATFORM_DIR)/setRC.tcl
export RCX_RULES     = $(PLATFORM_DIR)/rcx_patterns.rules
export PLACE_SITE    = asap7sc7p5t
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Liberty by corner
# ----------------------------------------------------------------------------

# Three thresholds at each corner, as synthesis maps to all of them
lib_dir     = $(PLATFORM_DIR)/lib/NLDM
corner_libs = $(foreach vt,LVT RVT SLVT, \
                $(lib_dir)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                $(lib_dir)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                $(lib_dir)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                $(lib_dir)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                $(lib_dir)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

export SLOW_LIB_FILES    = $(strip $(call corner_libs,SS))
export TYPICAL_LIB_FILES = $(strip $(call corner_libs,TT))
export FAST_LIB_FILES    = $(strip $(call corner_libs,FF))

# Cells the platform bars, and the plain flops that scan replaces
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*

# The kit's hold buffers, which the bar above covers, are let in for hold
# repair alone
export HOLD_BUFFER_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R \
                           HB4xp67_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Layouts of the cells
# ----------------------------------------------------------------------------

export KLAYOUT_TECH_FILE = $(PLATFORM_DIR)/KLayout/asap7.lyt
export GDS_FILES         = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
