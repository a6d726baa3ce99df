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

# M5 keeps off a strip this wide over each bank's pin edge (two tracks)
export MACRO_PIN_KEEPOUT = 0.096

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
export PLACE_BUFFER_PORTS = 1
# The cells of each data input must stand within this many um of its pin,
# after placement and at the end, since the timing model reads an input's
# slew through a longer wire as if it were not there
export PLACE_INPUT_CELL_DISTANCE = 10
export REPORT_PATH_COUNT  = 20
# Static test inputs, held at 0 for setup repair as the func mode holds them
export SETUP_STATIC_PORTS = scan_en
export REPORT_SKIP_FROM   = scan_en
export SCAN_MAX_CHAIN     = 600
export SCAN_FIRST_STAGE   = *stage1*

# ============================================================================
# Clock tree and repair
# ============================================================================

# LVT buffers keep the tree within the lane's insertion budget at the slow
# corner, where RVT ones took about 60 ps more. Skew and clock pin slew are
# in ps at the slow corner.
export CTS_BUF_LIST      = BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
                           BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_MAX_SKEW      = 40
export CTS_MAX_SINK_SLEW = 50
export CTS_WIRE_LAYERS   = M4 M5

# Setup and hold are repaired at both corners in one session from the tree
# on. Margins are in ps. With scan_en held for setup repair, repair stops at
# its margin, and the detailed route then read the copier-to-CRC paths 10 ps
# below their global routes, so setup aims 20 ps ahead.
CORNERS                        = slow fast
export SETUP_SLACK_MARGIN      = 20
export HOLD_SLACK_MARGIN       = 8
export HOLD_MAX_BUFFER_PERCENT = 40

# ============================================================================
# Global and detailed route
# ============================================================================

export GRT_LAYER_ADJUSTMENT   = 0.25
export GRT_REPAIR_DESIGN      = 1
export GRT_SETUP_FAILING_ONLY = 0
export DRT_END_ITERATION      = 64

# ============================================================================
# Engineering change
# ============================================================================

# Hold is padded once more on the extracted route, in ps
export ECO_SCRIPT      = flow/scripts/eco_hold.tcl
export ECO_HOLD_MARGIN = 8

# ============================================================================
# Fill and GDS
# ============================================================================

# Fill of each threshold, since a gap takes the implant of its neighbours.
# Decap cells fill most of it, a quarter of the instances that fillers
# alone would take, and the router's check finds them clean after routing.
fill_kinds        = DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5
export FILL_CELLS = $(foreach vt,R L SL,$(fill_kinds:%=%_ASAP7_75t_$(vt)))

# The register files have no layout in the kit
export GDS_ALLOW_EMPTY = fakeregfile_128x64
