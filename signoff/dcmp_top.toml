# ============================================================================
# dcmp_top.toml : sign-off of the aggregator top level
# ============================================================================

include = "signoff/dcmp_top.limits.toml"
design  = "design.json"

[files]
synth = "build/dcmp_top/synth/dcmp_top.v"
def   = "build/dcmp_top/pnr/final.def"
gds   = "build/dcmp_top/pnr/final.gds"

# ============================================================================
# Modes
# ============================================================================

# SCAN_EN_CASE switches on the case analysis of scan_en, which the layout
# flow leaves free
[[mode]]
name = "func"
sdc  = ["constraints/dcmp_top.sdc"]
vars = { SCAN_EN_CASE = "0" }

[[mode]]
name = "shift"
sdc  = ["constraints/dcmp_top.sdc"]
vars = { SCAN_EN_CASE = "1" }

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "fakeram7_256x256"

# The kit's model of the register file has other ports than its views
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/sim/fakeregfile_128x64.sv"]

# The lane partition, hardened at its own level
[[macro]]
name = "dcmp_lane"
lef  = "build/dcmp_lane/pnr/dcmp_lane.lef"
gds  = "build/dcmp_lane/pnr/final.gds"

[macro.lib]
slow    = "build/dcmp_lane/pnr/dcmp_lane_slow.lib"
typical = "build/dcmp_lane/pnr/dcmp_lane_typical.lib"
fast    = "build/dcmp_lane/pnr/dcmp_lane_fast.lib"

# ============================================================================
# Clock domain crossings
# ============================================================================

# Resets into the other domain
[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_reset.u_sync_core_rst.stage1"]
modes  = ["func"]
reason = "the core reset reaches clk_flash through a two-flop synchronizer, which drops fin_tready and starts the ingress flush"

[[crossing]]
scheme = "reset"
from   = ["u_reset.flash_held_n"]
modes  = ["func"]
reason = "the flash reset, held three clk_flash cycles, reaches clk_core through a two-flop synchronizer, which flushes the read side and aborts open extents"

# Ingress FIFO
[[crossing]]
scheme = "synchroniser"
from   = ["u_ingress.write_gray", "u_ingress.read_gray"]
reason = "Gray-coded FIFO pointers, one bit changes per step"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ingress.write_req", "u_ingress.write_ack", "u_ingress.read_state[0]", "u_ingress.read_ack"]
reason = "levels of the four-phase flush handshake, each held until the other side answers"

[[crossing]]
scheme = "qualified"
from   = ["u_ingress.g_entry[*].entry_beat"]
to     = ["u_ingress.out_beat"]
reason = "FIFO entries, read only once the synchronized write pointer shows them written"

# Counter snapshot for the registers
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.snap_req", "u_counters.snap_ack"]
reason = "four-phase snapshot request and acknowledge"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.snap_clear"]
reason = "counter clear level, settled a clk_fab cycle before the request that it goes with"

[[crossing]]
scheme = "qualified"
from   = ["u_counters.snap_counts", "u_counters.snap_status"]
to     = ["u_regs.mirror_counts", "u_regs.mirror_status"]
reason = "snapshot held in clk_core until acknowledged, loaded into the mirrors only by the synchronized acknowledge"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout flow swaps the flops for scan flops and stitches the chains after placement"

# ============================================================================
# Power
# ============================================================================

# Each lane counts with the power of its own run. The top's IR analysis
# thus loads every lane instance with that lane's full power.
[power]
mode = "func"
