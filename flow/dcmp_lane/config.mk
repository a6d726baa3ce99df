# ============================================================================
# config.mk : decoder lane layout settings
# ============================================================================

export DESIGN_NAME = dcmp_lane
export NETLIST    ?= build/dcmp_lane/synth/dcmp_lane.v
export SDC_FILE   ?= constraints/dcmp_lane.sdc

export ADDITIONAL_LEFS    = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export SLOW_LIB_FILES    += $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export TYPICAL_LIB_FILES += $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export FAST_LIB_FILES    += $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# ============================================================================
# Floorplan
# ============================================================================

# Cells and banks over the core, in percent; height over width
export CORE_UTILIZATION  = 54
export CORE_ASPECT_RATIO = 1.3
export CORE_MARGIN       = 2.16

# Banks: pin channel inside each pair and the halo kept free of rows
export MACRO_PIN_CHANNEL = 8.1
export MACRO_HALO        = 1.08
export TAP_DISTANCE      = 25

# Pins on the north edge; the centre group spans this far either side
export PIN_LAYER             = M5
export PIN_LAYER_HORIZONTAL  = M4
export PIN_MIN_DISTANCE      = 2
export PIN_CENTRE_HALF_WIDTH = 5
export PIN_CORNER_AVOIDANCE  = 2

# ============================================================================
# Power grid
# ============================================================================

export PDN_M5_PITCH       = 5.4
export PDN_M6_PITCH       = 5.4
export PDN_MACRO_M5_PITCH = 2.16

# Macro grids reach closer to a macro than the rows, so that the rail
# beside its halo still meets a strap
export PDN_MACRO_HALO     = 0.54

# ============================================================================
# Routing
# ============================================================================

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M5

# ============================================================================
# Placement and scan
# ============================================================================

export PLACE_DENSITY      = 0.62
export PLACE_MAX_FANOUT   = 24
export PLACE_SETUP_MARGIN = 0
export REPORT_PATH_COUNT  = 20
export REPORT_SKIP_FROM   = scan_en
export SCAN_MAX_CHAIN     = 600
export SCAN_FIRST_STAGE   = *stage1*
