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
