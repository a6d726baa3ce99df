# ============================================================================
# dcmp_lane.toml : sign-off of the decoder lane partition
# ============================================================================

include = "signoff/dcmp_lane.limits.toml"
design  = "designs/dcmp_lane.json"

[files]
synth = "build/dcmp_lane/synth/dcmp_lane.v"
def   = "build/dcmp_lane/pnr/final.def"
gds   = "build/dcmp_lane/pnr/final.gds"

# ============================================================================
# Modes
# ============================================================================

# SCAN_EN_CASE switches on the case analysis of scan_en, which the layout
# flow leaves free
[[mode]]
name = "func"
sdc  = ["constraints/dcmp_lane.sdc"]
vars = { SCAN_EN_CASE = "0" }

[[mode]]
name = "shift"
sdc  = ["constraints/dcmp_lane.sdc"]
vars = { SCAN_EN_CASE = "1" }

# ============================================================================
# Port budgets
# ============================================================================

# Shares of the period outside the lane, set from the top's floorplan. The
# lane registers its inputs at the pins and drives its outputs from flops.
# The top drives the read bus from a register after the bank select in the
# spine, about 200 um from the farthest lane pin, and captures the lane's
# words at the packer, about 330 um from lane 0. At the slow corner such a
# buffered wire takes about 60 ps per 100 um, so the top needs about 250 ps
# (clock to output, 200 um, 5% derate) on the read bus and about 280 ps
# (330 um, packer setup) on the lane output. 60% outside leaves the lane
# 370 ps for its port buffer, wire and setup, or for clock to output.

[[timing.port]]
name       = "rbus_*"
input_pct  = [0.0, 60.0]
output_pct = [0.0, 60.0]
against    = "mean"
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 4.0

[[timing.port]]
name       = "lout_*"
input_pct  = [0.0, 60.0]
output_pct = [0.0, 60.0]
against    = "mean"
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 4.0

# The last stage of the top's reset pipeline drives all four lanes, and the
# lane needs most of the cycle for its own reset tree
[[timing.port]]
name       = "rst_core_n"
input_pct  = [0.0, 40.0]
against    = "mean"
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 4.0

# Scan passes through the top from its own ports (30%) and across the spine
[[timing.port]]
name       = "scan_*"
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
against    = "mean"
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 4.0

[[timing.port]]
name       = "*"
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
against    = "mean"
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 4.0

# ============================================================================
# Macros, scan and power
# ============================================================================

# The kit's model of the register file has other ports than its views
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/sim/fakeregfile_128x64.sv"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout flow swaps the flops for scan flops and stitches the chains after placement"

[power]
mode = "func"
