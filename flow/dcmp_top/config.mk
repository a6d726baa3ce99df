# ============================================================================
# config.mk : aggregator top layout settings
# ============================================================================

export DESIGN_NAME = dcmp_top

# Results repeat exactly only at a fixed thread count
export NUM_CORES   = 8
export NETLIST    ?= build/dcmp_top/synth/dcmp_top.v
export SDC_FILE   ?= constraints/dcmp_top.sdc

# The lanes come in as the abstract and timing views of the placed lane
lane_views         = build/dcmp_lane/pnr
LANE_VIEW_FILES    = $(lane_views)/dcmp_lane.lef \
                     $(foreach corner,slow typical fast,$(lane_views)/dcmp_lane_$(corner).lib)

export ADDITIONAL_LEFS    = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(lane_views)/dcmp_lane.lef
export SLOW_LIB_FILES    += $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(lane_views)/dcmp_lane_slow.lib
export TYPICAL_LIB_FILES += $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(lane_views)/dcmp_lane_typical.lib
export FAST_LIB_FILES    += $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(lane_views)/dcmp_lane_fast.lib

# ============================================================================
# Floorplan
# ============================================================================

# Rows from south to north: lanes, spine and the bank row on the north
# edge. The core keeps the height of the plan's outline (lanes, a 25 um
# spine, banks and a 24 um north strip); the spine takes the strip's room.
export CORE_MARGIN        = 2.16
export CORE_HEIGHT        = 245.97
export LANE_CHANNEL       = 12
export LANE_EDGE_STRIP    = 12
export SPINE_HEIGHT       = 48
export BANK_PIN_CHANNEL   = 15

# Halo free of rows around banks and lanes
export MACRO_HALO   = 1.08
export TAP_DISTANCE = 25
export FLOORPLAN_FILES = flow/dcmp_top/regions.tcl

# Regions of the units, found by name, with the logic that feeds only the
# unit's registers, and their heights in um. REGION_DENSITY sizes them on
# the cells before the scan swap, which leaves room for the scan flops and
# repair at about half density. The ingress FIFO with its clk_flash side sits at the
# spine's west end beside the flash pins, the packer at the east end beside
# the host pins, the bank input registers and the tracker in the middle
# below the bank row, dispatch's bus register on the lanes' edge, and the
# command queue and register slave below the columns of their pins.
export REGION_DENSITY          = 0.3
export CHECK_REGION_SHARE      = 95
export REGION_NAMES           ?= pair0 pair1 pair2 pair3 ingress packer centre bus command registers
export REGION_PAIR0_CELLS      = u_reasm.u_buf.u_pair0.*
export REGION_PAIR1_CELLS      = u_reasm.u_buf.u_pair1.*
export REGION_PAIR2_CELLS      = u_reasm.u_buf.u_pair2.*
export REGION_PAIR3_CELLS      = u_reasm.u_buf.u_pair3.*
export REGION_PAIR0_HEIGHT     = 8
export REGION_PAIR1_HEIGHT     = 8
export REGION_PAIR2_HEIGHT     = 8
export REGION_PAIR3_HEIGHT     = 8
export REGION_INGRESS_CELLS    = u_ingress.*
export REGION_INGRESS_HEIGHT   = 38
export REGION_PACKER_CELLS     = u_packer.*
export REGION_PACKER_HEIGHT    = 38
export REGION_CENTRE_CELLS     = u_reasm.u_buf.* u_reasm.u_tracker.*
export REGION_CENTRE_HEIGHT    = 24
export REGION_BUS_CELLS        = u_reasm.u_dispatch.rbus_* u_reasm.u_dispatch.u_bus_gate.*
export REGION_BUS_HEIGHT       = 10
export REGION_COMMAND_CELLS    = u_reasm.u_cmd_queue.*
export REGION_COMMAND_HEIGHT   = 8
export REGION_REGISTERS_CELLS  = u_regs.*
export REGION_REGISTERS_HEIGHT = 8

# Pins: the side edges' span either side of the spine's middle, and the
# north edge's columns (0 at the west end to 4 at the east end) that take
# the command and register ports
export PIN_LAYER            = M5
export PIN_LAYER_HORIZONTAL = M4
export PIN_MIN_DISTANCE     = 2
export PIN_SIDE_SPAN        = 22
export PIN_CORNER_AVOIDANCE = 2
export PIN_COMMAND_COLUMN   = 1
export PIN_REGISTER_COLUMN  = 3

# ============================================================================
# Power grid
# ============================================================================

# Pitches and widths in um. The first grid (M5 and M6 at 10.8, M7 at 21.6,
# M8 and M9 of 1.6 at 43.2) dropped 6.8% on VDD with the lanes unloaded.
# M5 at 2.7 keeps the rows' ends beside the banks within 1.4 um of a strap,
# where clock and repair buffers crowd. Each lane draws its 58 mA through
# the M7 straps over it, so M7 and the M8 and M9 mesh above are at 5.4:
# with M7 at 10.8 and M8 and M9 at 10.8 the drop at the lanes was 2.7%.
# Straps of 1 um and wider need 1 um of spacing on M8 and M9.
export PDN_M5_PITCH       = 2.7
export PDN_M6_PITCH       = 10.8
export PDN_M7_PITCH       = 5.4
export PDN_M8_PITCH       = 5.4
export PDN_M9_PITCH       = 5.4
export PDN_UPPER_WIDTH    = 1.7
export PDN_UPPER_SPACING  = 1.0
export PDN_MACRO_M5_PITCH = 4.32

# Macro grids reach closer to a macro than the rows, so that the rail
# beside its halo still meets a strap
export PDN_MACRO_HALO     = 0.54

# ============================================================================
# Routing
# ============================================================================

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# ============================================================================
# Placement and scan
# ============================================================================

export PLACE_DENSITY      = 0.55
export PLACE_MAX_FANOUT   = 24
export PLACE_SETUP_MARGIN = 0
# Setup repair at placement sizes cells and adds or takes out no buffer:
# with buffering it rebuffered some 1,700 nets whose paths met (1,429 of
# the first 1.2 floorplan's repair buffers served setup alone), and sizing
# alone meets clk_core there (area recovery record, section 7)
export PLACE_SETUP_ARGS   = -skip_buffering -skip_buffer_removal

# The first global placement, which the settings check judges by the
# units' flops in their regions and the cells in the columns
export PLACE_FIRST_DEF    = 3_place_first.def

# The ports are buffered before placement, so that the logic behind the
# north ports is not drawn into the columns
export PLACE_BUFFER_PORTS       = 1
export PLACE_BUFFER_PORTS_FIRST = 1

# Placement takes those buffers away from the pins, and the top's timing
# model reads an input's slew through the wire as if it were not there, so
# each data input gets a buffer beside its pin before repair. Its cells
# must stand within PLACE_INPUT_CELL_DISTANCE um of the pin after placement
# and at the end.
export PLACE_INPUT_CELLS         = 1
export PLACE_INPUT_CELL          = BUFx4f_ASAP7_75t_R
export PLACE_INPUT_CELL_DISTANCE = 10

# Timing-driven placement repairs slew and load on its way. Its first
# repair, taken before the cells had spread, added 23% of their area, and
# the buffers stayed; here it only weights the nets, and repair follows
# the final placement. Repair then uses buffers from BUFx4 up, which drive
# four times the load of a BUFx2, and its cells join the region that they
# stand in, so that legal placement keeps them there.
export PLACE_KEEP_RESIZE     = 0
export PLACE_REPAIR_DONT_USE = BUFx2_* BUFx3_*
export PLACE_REGION_BUFFERS  = 1

# Trees of the bank write data, the lane read bus and scan_en, laid before
# repair. Write data gets a buffer at each pair's channel mouth, this far
# below the bank row, and the read bus one at each lane, where a group of
# loads lies further than the FAR setting from its driver (in um); each
# such net is driven through a root buffer. The scan_en leaves take up to
# PLACE_TREE_SCAN_FANOUT loads in tiles of PLACE_TREE_SCAN_TILE um, and the
# trunk up to as many leaves; scan_en is held in func and has the 10 ns
# shift period to settle, so slew and load alone set these. Each lane output
# that runs to a port of the top gets a buffer beside the lane's pin.
export PLACE_TREES                = flow/dcmp_top/trees.tcl
export PLACE_FILES                = $(PLACE_TREES)
export PLACE_TREE_WRITE_FAR       = 0
# Each side of a bus tree is a chain outward from the driver: a star from
# the driver ran its wire past the near groups to the far ones, whose
# buffers then broke the slew limit and got a repair buffer each
export PLACE_TREE_CHAIN           = 1
export PLACE_TREE_BUS_FAR         = 0
export PLACE_TREE_MOUTH_DEPTH     = 10
export PLACE_TREE_CELL            = BUFx4f_ASAP7_75t_R
export PLACE_TREE_ROOT_CELL       = BUFx6f_ASAP7_75t_R
export PLACE_TREE_SCAN_FANOUT     = 40
export PLACE_TREE_SCAN_TILE       = 12
export PLACE_TREE_SCAN_LEAF_CELL  = BUFx4f_ASAP7_75t_R
export PLACE_TREE_SCAN_TRUNK_CELL = BUFx8_ASAP7_75t_R
export PLACE_TREE_LANE_OUT_CELL   = BUFx4f_ASAP7_75t_R

export REPORT_PATH_COUNT  = 20
# Static test inputs, held at 0 for setup repair as the func mode holds them
export SETUP_STATIC_PORTS = scan_en
export REPORT_SKIP_FROM   = scan_en
# The top's own 10,347 scan flops have 24 ports: 17 for the 7,395 clk_core
# flops, 6 for the 2,693 on clk_flash and 1 for the 259 on clk_fab, so no
# chain passes 600.
export SCAN_MAX_CHAIN     = 600
export SCAN_FIRST_STAGE   = *stage1*

# Each of the top's own chains in the clock domain that the constraints give
# its port; bits 47:0 are the lanes' chains
export SCAN_PORT_DOMAINS = 48 clk_fab \
                           $(foreach bit,49 50 51 52 53 54,$(bit) clk_flash) \
                           $(foreach bit,55 56 57 58 59 60 61 62 63 64 65 66 67 68 69 70 71,$(bit) clk_core)

# ============================================================================
# Clock tree and repair
# ============================================================================

# The builder balances the top's registers and clock gates from the port.
# The script then lays a trunk from the south port up the centre channel to
# the spine, and from there a branch to the lane ports and one to the
# banks, each a chain of delay buffers, a buffer over each half and a
# driver at each pin. Offsets are in ps at the slow corner; the trunk step
# is in um.
export CTS_SCRIPT            = flow/dcmp_top/cts.tcl
export CLOCK_REPORT_SCRIPT   = flow/dcmp_top/report_clock.tcl
export CTS_LANE_CLOCK_REPORT = $(lane_views)/reports/final_clock_slow.rpt
export CTS_FILES             = $(CTS_LANE_CLOCK_REPORT)
export CTS_BUF_LIST          = BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
                               BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
# A skew bound of 40 left 54 ps among the registers at FF, and a scan link
# between a gated and a free branch then needed a hold buffer
export CTS_MAX_SKEW          = 20
export CTS_MAX_SINK_SLEW     = 50
export CTS_WIRE_LAYERS       = M4 M5
export CTS_TRUNK_BUFFER      = BUFx12f_ASAP7_75t_L
export CTS_LEAF_BUFFER       = BUFx8_ASAP7_75t_L
export CTS_DELAY_BUFFER      = BUFx4f_ASAP7_75t_L
export CTS_TRUNK_STEP        = 130

# The banks are clocked early against the registers that drive them and
# read them (the skew schedule's table). On placement parasitics the tree
# put them at -99.1 ps against the hierarchy's mean, and after routing
# they measured -118.5 to -113.6 ps: the lanes' long branches came out
# later than estimated and the banks' short one earlier. The allowance
# aims the banks that much later, less 5 ps kept early for the read path.
export CTS_BANK_OFFSET           = -100
export CTS_BANK_ROUTE_ALLOWANCE  = 12

# Setup and hold are repaired at both corners in one session from the tree
# on. Margins are in ps. Hold repair pads every scan link short of the
# margin. A margin of 5 ps left hold repair on global routes 34 ps short,
# with more buffers than 8 ps took.
CORNERS                        = slow fast
export SETUP_SLACK_MARGIN      = 10
export HOLD_SLACK_MARGIN       = 8
export HOLD_MAX_BUFFER_PERCENT = 40

# ============================================================================
# Global and detailed route
# ============================================================================

export GRT_LAYER_ADJUSTMENT = 0.10

# The repair of slew and load on the global routes ran 8 to 11 minutes and
# was undone each time, for want of room in the rows, so it is left out;
# sign-off's electrical checks hold slew and load. Setup repair there
# changes only the cells of failing paths: sizing every cell for a few
# late bank reads made thousands of paths faster, and hold repair then
# added 2,747 buffers where 59 had been enough before.
export GRT_REPAIR_DESIGN      = 0
export GRT_SETUP_FAILING_ONLY = 1
export DRT_END_ITERATION    = 64

# ============================================================================
# Engineering change on the detailed route
# ============================================================================

# Setup and hold are judged again on the route's extraction. Margins are
# in ps. The setup margin stands for the lanes' later registers: in flat
# timing the mean clk_core arrival that the port budgets count from takes
# in the lanes' registers, 17 ps later than the top's own, so input paths
# such as cmd_data to the command queue read about 14 ps less there than
# in the flow (at 10 ps, -0.7 ps flat where the flow read +12.9). Hold
# margins of 8 and 5 took 1,042 and 547 buffers to lift the worst hold from
# 4.6 ps, where sign-off read 5.7 ps, so the ECO pads only ends under 2 ps.
# Input budgets on clk_core are raised by the input margin for setup repair
# alone. The flow's timer takes the reference arrival of an input early,
# where sign-off takes it late, and the lanes' registers came out 30 ps
# later than the top's: cmd_data[6] to the command queue read +34.9 ps in
# the flow, +14.7 ps at sign-off and -11.6 ps in flat timing.
export ECO_SCRIPT       = flow/scripts/eco_timing.tcl
export ECO_SETUP_MARGIN = 30
export ECO_HOLD_MARGIN  = 2
export ECO_INPUT_MARGIN = 30
export ECO_SLEW_BUFFER  = BUFx4f_ASAP7_75t_R

# ============================================================================
# Fill and GDS
# ============================================================================

fill_kinds        = DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5
export FILL_CELLS = $(foreach vt,R L SL,$(fill_kinds:%=%_ASAP7_75t_$(vt)))

# The lanes' layout comes from their own final GDS. The banks have no
# layout in the kit, and the lanes' register files none either.
export GDS_FILES      += $(CURDIR)/$(lane_views)/final.gds
export GDS_ALLOW_EMPTY = fakeram7_256x256|fakeregfile_128x64
