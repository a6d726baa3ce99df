# ============================================================================
# dcmp_top.toml : sign-off of the aggregator top level
# ============================================================================

include = "signoff/dcmp_top.limits.toml"
design  = "design.json"

# The flat layout of over 100,000 cells takes several times a block's time
# in the decks and the timing runs
patience = 3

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
# The lane's own whole sign-off run, which levels and the lane's power need
report = "build/signoff/dcmp_lane/report.json"

# The lane's timing views written on the extraction that sign-off times on
# (OpenROAD's, stage 8 of the flow), not those of the layout tool's
# extraction that the top's layout was built with
[macro.lib]
slow    = "build/dcmp_lane/pnr/rcx/dcmp_lane_slow.lib"
typical = "build/dcmp_lane/pnr/rcx/dcmp_lane_typical.lib"
fast    = "build/dcmp_lane/pnr/rcx/dcmp_lane_fast.lib"

# ============================================================================
# Clock domain crossings
# ============================================================================

# Resets into the other domain
[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_reset.u_sync_core_rst.stage1", "u_regs.u_sync_core_rst.stage1"]
modes  = ["func"]
reason = "the core reset reaches clk_flash through a two-flop synchronizer, which drops fin_tready and starts the ingress flush, and clk_fab through another, which clears the counter mirrors while rst_fab_n is low with it"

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
from   = ["u_ingress.write_req", "u_ingress.write_ack", "u_ingress.write_taken", "u_ingress.read_state[0]", "u_ingress.read_ack"]
reason = "levels of the four-phase flush handshake, each held until the other side answers; write_taken is held while the write side sees the request with both resets released"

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

# The full run of the routed top loaded the lanes with no power, so each
# lane carries its own whole run's figure (power_mw, cells and history
# banks included), rounded up: 40.889 mW in the lane's run on the layout
# of 36ec9ba. make measure-top fails if this is below the lane's figure.
macro_mw.dcmp_lane = 40.89

# The banks draw the specification's assumed 8 mW each, above their
# Liberty's figure
macro_mw.fakeram7_256x256 = 8

# Feed points stand for 16 um bump pads on a 43.2 um by 60 um grid for each
# rail, each pad centred on an M9 strap of its rail and feeding the straps
# of its rail under it at three points 6 um apart.
# Written by signoff/bumps.py; edit that script, not these lines
sources.VDD = [
  ["M9", 6.86, 29.0], ["M9", 6.86, 35.0], ["M9", 6.86, 41.0], ["M9", 12.26, 29.0], ["M9", 12.26, 35.0], ["M9", 12.26, 41.0],
  ["M9", 17.66, 29.0], ["M9", 17.66, 35.0], ["M9", 17.66, 41.0], ["M9", 6.86, 89.0], ["M9", 6.86, 95.0], ["M9", 6.86, 101.0],
  ["M9", 12.26, 89.0], ["M9", 12.26, 95.0], ["M9", 12.26, 101.0], ["M9", 17.66, 89.0], ["M9", 17.66, 95.0], ["M9", 17.66, 101.0],
  ["M9", 6.86, 149.0], ["M9", 6.86, 155.0], ["M9", 6.86, 161.0], ["M9", 12.26, 149.0], ["M9", 12.26, 155.0], ["M9", 12.26, 161.0],
  ["M9", 17.66, 149.0], ["M9", 17.66, 155.0], ["M9", 17.66, 161.0], ["M9", 6.86, 209.0], ["M9", 6.86, 215.0], ["M9", 6.86, 221.0],
  ["M9", 12.26, 209.0], ["M9", 12.26, 215.0], ["M9", 12.26, 221.0], ["M9", 17.66, 209.0], ["M9", 17.66, 215.0], ["M9", 17.66, 221.0],
  ["M9", 50.06, 29.0], ["M9", 50.06, 35.0], ["M9", 50.06, 41.0], ["M9", 55.46, 29.0], ["M9", 55.46, 35.0], ["M9", 55.46, 41.0],
  ["M9", 60.86, 29.0], ["M9", 60.86, 35.0], ["M9", 60.86, 41.0], ["M9", 50.06, 89.0], ["M9", 50.06, 95.0], ["M9", 50.06, 101.0],
  ["M9", 55.46, 89.0], ["M9", 55.46, 95.0], ["M9", 55.46, 101.0], ["M9", 60.86, 89.0], ["M9", 60.86, 95.0], ["M9", 60.86, 101.0],
  ["M9", 50.06, 149.0], ["M9", 50.06, 155.0], ["M9", 50.06, 161.0], ["M9", 55.46, 149.0], ["M9", 55.46, 155.0], ["M9", 55.46, 161.0],
  ["M9", 60.86, 149.0], ["M9", 60.86, 155.0], ["M9", 60.86, 161.0], ["M9", 50.06, 209.0], ["M9", 50.06, 215.0], ["M9", 50.06, 221.0],
  ["M9", 55.46, 209.0], ["M9", 55.46, 215.0], ["M9", 55.46, 221.0], ["M9", 60.86, 209.0], ["M9", 60.86, 215.0], ["M9", 60.86, 221.0],
  ["M9", 93.26, 29.0], ["M9", 93.26, 35.0], ["M9", 93.26, 41.0], ["M9", 98.66, 29.0], ["M9", 98.66, 35.0], ["M9", 98.66, 41.0],
  ["M9", 104.06, 29.0], ["M9", 104.06, 35.0], ["M9", 104.06, 41.0], ["M9", 93.26, 89.0], ["M9", 93.26, 95.0], ["M9", 93.26, 101.0],
  ["M9", 98.66, 89.0], ["M9", 98.66, 95.0], ["M9", 98.66, 101.0], ["M9", 104.06, 89.0], ["M9", 104.06, 95.0], ["M9", 104.06, 101.0],
  ["M9", 93.26, 149.0], ["M9", 93.26, 155.0], ["M9", 93.26, 161.0], ["M9", 98.66, 149.0], ["M9", 98.66, 155.0], ["M9", 98.66, 161.0],
  ["M9", 104.06, 149.0], ["M9", 104.06, 155.0], ["M9", 104.06, 161.0], ["M9", 93.26, 209.0], ["M9", 93.26, 215.0], ["M9", 93.26, 221.0],
  ["M9", 98.66, 209.0], ["M9", 98.66, 215.0], ["M9", 98.66, 221.0], ["M9", 104.06, 209.0], ["M9", 104.06, 215.0], ["M9", 104.06, 221.0],
  ["M9", 136.46, 29.0], ["M9", 136.46, 35.0], ["M9", 136.46, 41.0], ["M9", 141.86, 29.0], ["M9", 141.86, 35.0], ["M9", 141.86, 41.0],
  ["M9", 147.26, 29.0], ["M9", 147.26, 35.0], ["M9", 147.26, 41.0], ["M9", 136.46, 89.0], ["M9", 136.46, 95.0], ["M9", 136.46, 101.0],
  ["M9", 141.86, 89.0], ["M9", 141.86, 95.0], ["M9", 141.86, 101.0], ["M9", 147.26, 89.0], ["M9", 147.26, 95.0], ["M9", 147.26, 101.0],
  ["M9", 136.46, 149.0], ["M9", 136.46, 155.0], ["M9", 136.46, 161.0], ["M9", 141.86, 149.0], ["M9", 141.86, 155.0], ["M9", 141.86, 161.0],
  ["M9", 147.26, 149.0], ["M9", 147.26, 155.0], ["M9", 147.26, 161.0], ["M9", 136.46, 209.0], ["M9", 136.46, 215.0], ["M9", 136.46, 221.0],
  ["M9", 141.86, 209.0], ["M9", 141.86, 215.0], ["M9", 141.86, 221.0], ["M9", 147.26, 209.0], ["M9", 147.26, 215.0], ["M9", 147.26, 221.0],
  ["M9", 179.66, 29.0], ["M9", 179.66, 35.0], ["M9", 179.66, 41.0], ["M9", 185.06, 29.0], ["M9", 185.06, 35.0], ["M9", 185.06, 41.0],
  ["M9", 190.46, 29.0], ["M9", 190.46, 35.0], ["M9", 190.46, 41.0], ["M9", 179.66, 89.0], ["M9", 179.66, 95.0], ["M9", 179.66, 101.0],
  ["M9", 185.06, 89.0], ["M9", 185.06, 95.0], ["M9", 185.06, 101.0], ["M9", 190.46, 89.0], ["M9", 190.46, 95.0], ["M9", 190.46, 101.0],
  ["M9", 179.66, 149.0], ["M9", 179.66, 155.0], ["M9", 179.66, 161.0], ["M9", 185.06, 149.0], ["M9", 185.06, 155.0], ["M9", 185.06, 161.0],
  ["M9", 190.46, 149.0], ["M9", 190.46, 155.0], ["M9", 190.46, 161.0], ["M9", 179.66, 209.0], ["M9", 179.66, 215.0], ["M9", 179.66, 221.0],
  ["M9", 185.06, 209.0], ["M9", 185.06, 215.0], ["M9", 185.06, 221.0], ["M9", 190.46, 209.0], ["M9", 190.46, 215.0], ["M9", 190.46, 221.0],
  ["M9", 222.86, 29.0], ["M9", 222.86, 35.0], ["M9", 222.86, 41.0], ["M9", 228.26, 29.0], ["M9", 228.26, 35.0], ["M9", 228.26, 41.0],
  ["M9", 233.66, 29.0], ["M9", 233.66, 35.0], ["M9", 233.66, 41.0], ["M9", 222.86, 89.0], ["M9", 222.86, 95.0], ["M9", 222.86, 101.0],
  ["M9", 228.26, 89.0], ["M9", 228.26, 95.0], ["M9", 228.26, 101.0], ["M9", 233.66, 89.0], ["M9", 233.66, 95.0], ["M9", 233.66, 101.0],
  ["M9", 222.86, 149.0], ["M9", 222.86, 155.0], ["M9", 222.86, 161.0], ["M9", 228.26, 149.0], ["M9", 228.26, 155.0], ["M9", 228.26, 161.0],
  ["M9", 233.66, 149.0], ["M9", 233.66, 155.0], ["M9", 233.66, 161.0], ["M9", 222.86, 209.0], ["M9", 222.86, 215.0], ["M9", 222.86, 221.0],
  ["M9", 228.26, 209.0], ["M9", 228.26, 215.0], ["M9", 228.26, 221.0], ["M9", 233.66, 209.0], ["M9", 233.66, 215.0], ["M9", 233.66, 221.0],
  ["M9", 266.06, 29.0], ["M9", 266.06, 35.0], ["M9", 266.06, 41.0], ["M9", 271.46, 29.0], ["M9", 271.46, 35.0], ["M9", 271.46, 41.0],
  ["M9", 276.86, 29.0], ["M9", 276.86, 35.0], ["M9", 276.86, 41.0], ["M9", 266.06, 89.0], ["M9", 266.06, 95.0], ["M9", 266.06, 101.0],
  ["M9", 271.46, 89.0], ["M9", 271.46, 95.0], ["M9", 271.46, 101.0], ["M9", 276.86, 89.0], ["M9", 276.86, 95.0], ["M9", 276.86, 101.0],
  ["M9", 266.06, 149.0], ["M9", 266.06, 155.0], ["M9", 266.06, 161.0], ["M9", 271.46, 149.0], ["M9", 271.46, 155.0], ["M9", 271.46, 161.0],
  ["M9", 276.86, 149.0], ["M9", 276.86, 155.0], ["M9", 276.86, 161.0], ["M9", 266.06, 209.0], ["M9", 266.06, 215.0], ["M9", 266.06, 221.0],
  ["M9", 271.46, 209.0], ["M9", 271.46, 215.0], ["M9", 271.46, 221.0], ["M9", 276.86, 209.0], ["M9", 276.86, 215.0], ["M9", 276.86, 221.0],
  ["M9", 309.26, 29.0], ["M9", 309.26, 35.0], ["M9", 309.26, 41.0], ["M9", 314.66, 29.0], ["M9", 314.66, 35.0], ["M9", 314.66, 41.0],
  ["M9", 320.06, 29.0], ["M9", 320.06, 35.0], ["M9", 320.06, 41.0], ["M9", 309.26, 89.0], ["M9", 309.26, 95.0], ["M9", 309.26, 101.0],
  ["M9", 314.66, 89.0], ["M9", 314.66, 95.0], ["M9", 314.66, 101.0], ["M9", 320.06, 89.0], ["M9", 320.06, 95.0], ["M9", 320.06, 101.0],
  ["M9", 309.26, 149.0], ["M9", 309.26, 155.0], ["M9", 309.26, 161.0], ["M9", 314.66, 149.0], ["M9", 314.66, 155.0], ["M9", 314.66, 161.0],
  ["M9", 320.06, 149.0], ["M9", 320.06, 155.0], ["M9", 320.06, 161.0], ["M9", 309.26, 209.0], ["M9", 309.26, 215.0], ["M9", 309.26, 221.0],
  ["M9", 314.66, 209.0], ["M9", 314.66, 215.0], ["M9", 314.66, 221.0], ["M9", 320.06, 209.0], ["M9", 320.06, 215.0], ["M9", 320.06, 221.0],
  ["M9", 352.46, 29.0], ["M9", 352.46, 35.0], ["M9", 352.46, 41.0], ["M9", 357.86, 29.0], ["M9", 357.86, 35.0], ["M9", 357.86, 41.0],
  ["M9", 363.26, 29.0], ["M9", 363.26, 35.0], ["M9", 363.26, 41.0], ["M9", 352.46, 89.0], ["M9", 352.46, 95.0], ["M9", 352.46, 101.0],
  ["M9", 357.86, 89.0], ["M9", 357.86, 95.0], ["M9", 357.86, 101.0], ["M9", 363.26, 89.0], ["M9", 363.26, 95.0], ["M9", 363.26, 101.0],
  ["M9", 352.46, 149.0], ["M9", 352.46, 155.0], ["M9", 352.46, 161.0], ["M9", 357.86, 149.0], ["M9", 357.86, 155.0], ["M9", 357.86, 161.0],
  ["M9", 363.26, 149.0], ["M9", 363.26, 155.0], ["M9", 363.26, 161.0], ["M9", 352.46, 209.0], ["M9", 352.46, 215.0], ["M9", 352.46, 221.0],
  ["M9", 357.86, 209.0], ["M9", 357.86, 215.0], ["M9", 357.86, 221.0], ["M9", 363.26, 209.0], ["M9", 363.26, 215.0], ["M9", 363.26, 221.0],
  ["M9", 395.66, 29.0], ["M9", 395.66, 35.0], ["M9", 395.66, 41.0], ["M9", 401.06, 29.0], ["M9", 401.06, 35.0], ["M9", 401.06, 41.0],
  ["M9", 406.46, 29.0], ["M9", 406.46, 35.0], ["M9", 406.46, 41.0], ["M9", 395.66, 89.0], ["M9", 395.66, 95.0], ["M9", 395.66, 101.0],
  ["M9", 401.06, 89.0], ["M9", 401.06, 95.0], ["M9", 401.06, 101.0], ["M9", 406.46, 89.0], ["M9", 406.46, 95.0], ["M9", 406.46, 101.0],
  ["M9", 395.66, 149.0], ["M9", 395.66, 155.0], ["M9", 395.66, 161.0], ["M9", 401.06, 149.0], ["M9", 401.06, 155.0], ["M9", 401.06, 161.0],
  ["M9", 406.46, 149.0], ["M9", 406.46, 155.0], ["M9", 406.46, 161.0], ["M9", 395.66, 209.0], ["M9", 395.66, 215.0], ["M9", 395.66, 221.0],
  ["M9", 401.06, 209.0], ["M9", 401.06, 215.0], ["M9", 401.06, 221.0], ["M9", 406.46, 209.0], ["M9", 406.46, 215.0], ["M9", 406.46, 221.0],
]
sources.VSS = [
  ["M9", 25.76, 5.0], ["M9", 25.76, 11.0], ["M9", 31.16, 5.0], ["M9", 31.16, 11.0], ["M9", 36.56, 5.0], ["M9", 36.56, 11.0],
  ["M9", 25.76, 59.0], ["M9", 25.76, 65.0], ["M9", 25.76, 71.0], ["M9", 31.16, 59.0], ["M9", 31.16, 65.0], ["M9", 31.16, 71.0],
  ["M9", 36.56, 59.0], ["M9", 36.56, 65.0], ["M9", 36.56, 71.0], ["M9", 25.76, 119.0], ["M9", 25.76, 125.0], ["M9", 25.76, 131.0],
  ["M9", 31.16, 119.0], ["M9", 31.16, 125.0], ["M9", 31.16, 131.0], ["M9", 36.56, 119.0], ["M9", 36.56, 125.0], ["M9", 36.56, 131.0],
  ["M9", 25.76, 179.0], ["M9", 25.76, 185.0], ["M9", 25.76, 191.0], ["M9", 31.16, 179.0], ["M9", 31.16, 185.0], ["M9", 31.16, 191.0],
  ["M9", 36.56, 179.0], ["M9", 36.56, 185.0], ["M9", 36.56, 191.0], ["M9", 25.76, 239.0], ["M9", 25.76, 245.0], ["M9", 31.16, 239.0],
  ["M9", 31.16, 245.0], ["M9", 36.56, 239.0], ["M9", 36.56, 245.0], ["M9", 68.96, 5.0], ["M9", 68.96, 11.0], ["M9", 74.36, 5.0],
  ["M9", 74.36, 11.0], ["M9", 79.76, 5.0], ["M9", 79.76, 11.0], ["M9", 68.96, 59.0], ["M9", 68.96, 65.0], ["M9", 68.96, 71.0],
  ["M9", 74.36, 59.0], ["M9", 74.36, 65.0], ["M9", 74.36, 71.0], ["M9", 79.76, 59.0], ["M9", 79.76, 65.0], ["M9", 79.76, 71.0],
  ["M9", 68.96, 119.0], ["M9", 68.96, 125.0], ["M9", 68.96, 131.0], ["M9", 74.36, 119.0], ["M9", 74.36, 125.0], ["M9", 74.36, 131.0],
  ["M9", 79.76, 119.0], ["M9", 79.76, 125.0], ["M9", 79.76, 131.0], ["M9", 68.96, 179.0], ["M9", 68.96, 185.0], ["M9", 68.96, 191.0],
  ["M9", 74.36, 179.0], ["M9", 74.36, 185.0], ["M9", 74.36, 191.0], ["M9", 79.76, 179.0], ["M9", 79.76, 185.0], ["M9", 79.76, 191.0],
  ["M9", 68.96, 239.0], ["M9", 68.96, 245.0], ["M9", 74.36, 239.0], ["M9", 74.36, 245.0], ["M9", 79.76, 239.0], ["M9", 79.76, 245.0],
  ["M9", 112.16, 5.0], ["M9", 112.16, 11.0], ["M9", 117.56, 5.0], ["M9", 117.56, 11.0], ["M9", 122.96, 5.0], ["M9", 122.96, 11.0],
  ["M9", 112.16, 59.0], ["M9", 112.16, 65.0], ["M9", 112.16, 71.0], ["M9", 117.56, 59.0], ["M9", 117.56, 65.0], ["M9", 117.56, 71.0],
  ["M9", 122.96, 59.0], ["M9", 122.96, 65.0], ["M9", 122.96, 71.0], ["M9", 112.16, 119.0], ["M9", 112.16, 125.0], ["M9", 112.16, 131.0],
  ["M9", 117.56, 119.0], ["M9", 117.56, 125.0], ["M9", 117.56, 131.0], ["M9", 122.96, 119.0], ["M9", 122.96, 125.0], ["M9", 122.96, 131.0],
  ["M9", 112.16, 179.0], ["M9", 112.16, 185.0], ["M9", 112.16, 191.0], ["M9", 117.56, 179.0], ["M9", 117.56, 185.0], ["M9", 117.56, 191.0],
  ["M9", 122.96, 179.0], ["M9", 122.96, 185.0], ["M9", 122.96, 191.0], ["M9", 112.16, 239.0], ["M9", 112.16, 245.0], ["M9", 117.56, 239.0],
  ["M9", 117.56, 245.0], ["M9", 122.96, 239.0], ["M9", 122.96, 245.0], ["M9", 155.36, 5.0], ["M9", 155.36, 11.0], ["M9", 160.76, 5.0],
  ["M9", 160.76, 11.0], ["M9", 166.16, 5.0], ["M9", 166.16, 11.0], ["M9", 155.36, 59.0], ["M9", 155.36, 65.0], ["M9", 155.36, 71.0],
  ["M9", 160.76, 59.0], ["M9", 160.76, 65.0], ["M9", 160.76, 71.0], ["M9", 166.16, 59.0], ["M9", 166.16, 65.0], ["M9", 166.16, 71.0],
  ["M9", 155.36, 119.0], ["M9", 155.36, 125.0], ["M9", 155.36, 131.0], ["M9", 160.76, 119.0], ["M9", 160.76, 125.0], ["M9", 160.76, 131.0],
  ["M9", 166.16, 119.0], ["M9", 166.16, 125.0], ["M9", 166.16, 131.0], ["M9", 155.36, 179.0], ["M9", 155.36, 185.0], ["M9", 155.36, 191.0],
  ["M9", 160.76, 179.0], ["M9", 160.76, 185.0], ["M9", 160.76, 191.0], ["M9", 166.16, 179.0], ["M9", 166.16, 185.0], ["M9", 166.16, 191.0],
  ["M9", 155.36, 239.0], ["M9", 155.36, 245.0], ["M9", 160.76, 239.0], ["M9", 160.76, 245.0], ["M9", 166.16, 239.0], ["M9", 166.16, 245.0],
  ["M9", 198.56, 5.0], ["M9", 198.56, 11.0], ["M9", 203.96, 5.0], ["M9", 203.96, 11.0], ["M9", 209.36, 5.0], ["M9", 209.36, 11.0],
  ["M9", 198.56, 59.0], ["M9", 198.56, 65.0], ["M9", 198.56, 71.0], ["M9", 203.96, 59.0], ["M9", 203.96, 65.0], ["M9", 203.96, 71.0],
  ["M9", 209.36, 59.0], ["M9", 209.36, 65.0], ["M9", 209.36, 71.0], ["M9", 198.56, 119.0], ["M9", 198.56, 125.0], ["M9", 198.56, 131.0],
  ["M9", 203.96, 119.0], ["M9", 203.96, 125.0], ["M9", 203.96, 131.0], ["M9", 209.36, 119.0], ["M9", 209.36, 125.0], ["M9", 209.36, 131.0],
  ["M9", 198.56, 179.0], ["M9", 198.56, 185.0], ["M9", 198.56, 191.0], ["M9", 203.96, 179.0], ["M9", 203.96, 185.0], ["M9", 203.96, 191.0],
  ["M9", 209.36, 179.0], ["M9", 209.36, 185.0], ["M9", 209.36, 191.0], ["M9", 198.56, 239.0], ["M9", 198.56, 245.0], ["M9", 203.96, 239.0],
  ["M9", 203.96, 245.0], ["M9", 209.36, 239.0], ["M9", 209.36, 245.0], ["M9", 241.76, 5.0], ["M9", 241.76, 11.0], ["M9", 247.16, 5.0],
  ["M9", 247.16, 11.0], ["M9", 252.56, 5.0], ["M9", 252.56, 11.0], ["M9", 241.76, 59.0], ["M9", 241.76, 65.0], ["M9", 241.76, 71.0],
  ["M9", 247.16, 59.0], ["M9", 247.16, 65.0], ["M9", 247.16, 71.0], ["M9", 252.56, 59.0], ["M9", 252.56, 65.0], ["M9", 252.56, 71.0],
  ["M9", 241.76, 119.0], ["M9", 241.76, 125.0], ["M9", 241.76, 131.0], ["M9", 247.16, 119.0], ["M9", 247.16, 125.0], ["M9", 247.16, 131.0],
  ["M9", 252.56, 119.0], ["M9", 252.56, 125.0], ["M9", 252.56, 131.0], ["M9", 241.76, 179.0], ["M9", 241.76, 185.0], ["M9", 241.76, 191.0],
  ["M9", 247.16, 179.0], ["M9", 247.16, 185.0], ["M9", 247.16, 191.0], ["M9", 252.56, 179.0], ["M9", 252.56, 185.0], ["M9", 252.56, 191.0],
  ["M9", 241.76, 239.0], ["M9", 241.76, 245.0], ["M9", 247.16, 239.0], ["M9", 247.16, 245.0], ["M9", 252.56, 239.0], ["M9", 252.56, 245.0],
  ["M9", 284.96, 5.0], ["M9", 284.96, 11.0], ["M9", 290.36, 5.0], ["M9", 290.36, 11.0], ["M9", 295.76, 5.0], ["M9", 295.76, 11.0],
  ["M9", 284.96, 59.0], ["M9", 284.96, 65.0], ["M9", 284.96, 71.0], ["M9", 290.36, 59.0], ["M9", 290.36, 65.0], ["M9", 290.36, 71.0],
  ["M9", 295.76, 59.0], ["M9", 295.76, 65.0], ["M9", 295.76, 71.0], ["M9", 284.96, 119.0], ["M9", 284.96, 125.0], ["M9", 284.96, 131.0],
  ["M9", 290.36, 119.0], ["M9", 290.36, 125.0], ["M9", 290.36, 131.0], ["M9", 295.76, 119.0], ["M9", 295.76, 125.0], ["M9", 295.76, 131.0],
  ["M9", 284.96, 179.0], ["M9", 284.96, 185.0], ["M9", 284.96, 191.0], ["M9", 290.36, 179.0], ["M9", 290.36, 185.0], ["M9", 290.36, 191.0],
  ["M9", 295.76, 179.0], ["M9", 295.76, 185.0], ["M9", 295.76, 191.0], ["M9", 284.96, 239.0], ["M9", 284.96, 245.0], ["M9", 290.36, 239.0],
  ["M9", 290.36, 245.0], ["M9", 295.76, 239.0], ["M9", 295.76, 245.0], ["M9", 328.16, 5.0], ["M9", 328.16, 11.0], ["M9", 333.56, 5.0],
  ["M9", 333.56, 11.0], ["M9", 338.96, 5.0], ["M9", 338.96, 11.0], ["M9", 328.16, 59.0], ["M9", 328.16, 65.0], ["M9", 328.16, 71.0],
  ["M9", 333.56, 59.0], ["M9", 333.56, 65.0], ["M9", 333.56, 71.0], ["M9", 338.96, 59.0], ["M9", 338.96, 65.0], ["M9", 338.96, 71.0],
  ["M9", 328.16, 119.0], ["M9", 328.16, 125.0], ["M9", 328.16, 131.0], ["M9", 333.56, 119.0], ["M9", 333.56, 125.0], ["M9", 333.56, 131.0],
  ["M9", 338.96, 119.0], ["M9", 338.96, 125.0], ["M9", 338.96, 131.0], ["M9", 328.16, 179.0], ["M9", 328.16, 185.0], ["M9", 328.16, 191.0],
  ["M9", 333.56, 179.0], ["M9", 333.56, 185.0], ["M9", 333.56, 191.0], ["M9", 338.96, 179.0], ["M9", 338.96, 185.0], ["M9", 338.96, 191.0],
  ["M9", 328.16, 239.0], ["M9", 328.16, 245.0], ["M9", 333.56, 239.0], ["M9", 333.56, 245.0], ["M9", 338.96, 239.0], ["M9", 338.96, 245.0],
  ["M9", 371.36, 5.0], ["M9", 371.36, 11.0], ["M9", 376.76, 5.0], ["M9", 376.76, 11.0], ["M9", 382.16, 5.0], ["M9", 382.16, 11.0],
  ["M9", 371.36, 59.0], ["M9", 371.36, 65.0], ["M9", 371.36, 71.0], ["M9", 376.76, 59.0], ["M9", 376.76, 65.0], ["M9", 376.76, 71.0],
  ["M9", 382.16, 59.0], ["M9", 382.16, 65.0], ["M9", 382.16, 71.0], ["M9", 371.36, 119.0], ["M9", 371.36, 125.0], ["M9", 371.36, 131.0],
  ["M9", 376.76, 119.0], ["M9", 376.76, 125.0], ["M9", 376.76, 131.0], ["M9", 382.16, 119.0], ["M9", 382.16, 125.0], ["M9", 382.16, 131.0],
  ["M9", 371.36, 179.0], ["M9", 371.36, 185.0], ["M9", 371.36, 191.0], ["M9", 376.76, 179.0], ["M9", 376.76, 185.0], ["M9", 376.76, 191.0],
  ["M9", 382.16, 179.0], ["M9", 382.16, 185.0], ["M9", 382.16, 191.0], ["M9", 371.36, 239.0], ["M9", 371.36, 245.0], ["M9", 376.76, 239.0],
  ["M9", 376.76, 245.0], ["M9", 382.16, 239.0], ["M9", 382.16, 245.0],
]

# ============================================================================
# Structure
# ============================================================================

# Command bits 63 to 22 are reserved and ignored; htrans[1] alone tells an
# active transfer (NONSEQ, SEQ) from IDLE and BUSY
[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]",
          "cmd_data[22]", "cmd_data[23]", "cmd_data[24]", "cmd_data[25]", "cmd_data[26]", "cmd_data[27]",
          "cmd_data[28]", "cmd_data[29]", "cmd_data[30]", "cmd_data[31]", "cmd_data[32]", "cmd_data[33]",
          "cmd_data[34]", "cmd_data[35]", "cmd_data[36]", "cmd_data[37]", "cmd_data[38]", "cmd_data[39]",
          "cmd_data[40]", "cmd_data[41]", "cmd_data[42]", "cmd_data[43]", "cmd_data[44]", "cmd_data[45]",
          "cmd_data[46]", "cmd_data[47]", "cmd_data[48]", "cmd_data[49]", "cmd_data[50]", "cmd_data[51]",
          "cmd_data[52]", "cmd_data[53]", "cmd_data[54]", "cmd_data[55]", "cmd_data[56]", "cmd_data[57]",
          "cmd_data[58]", "cmd_data[59]", "cmd_data[60]", "cmd_data[61]", "cmd_data[62]", "cmd_data[63]"]
reason = "reserved command bits and the low bit of htrans, which the slave does not need"

# ============================================================================
# Area and power of release 1.2
# ============================================================================

# Release 1.2 recovers the top's cell area and power with a new floorplan.
# Release 1.1's top read 6,865.68 um2 and 270.614 mW in its release run at
# 5b92b8b, with the same bench workload and power settings as here. Each goal
# is that figure cut to the tenth below it, so that it passes only under 1.1
# (the area recovery record, section 8).
[[goal]]
figure = "cell_area_um2"
max = 6865.6

[[goal]]
figure = "power_mw"
max = 270.6
