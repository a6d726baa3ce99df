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
# The lane's own whole sign-off run, which levels and the lane's power need
report = "build/lane_be/signoff_full/report.json"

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

# The full run of the routed top loaded the lanes with no power, so each
# lane carries its own whole run's figure (power_mw, cells and history
# banks included)
macro_mw.dcmp_lane = 40.82

# Feed points stand for bumps on a 43.2 um by 60 um grid for each rail,
# over every M9 strap of the rail, VDD and VSS rows staggered by 30 um. A
# bump is a 16 um pad, so each feeds its strap at three points 6 um apart.
sources.VDD = [
  ["M9", 6.76, 29.0], ["M9", 6.76, 35.0], ["M9", 6.76, 41.0], ["M9", 6.76, 89.0], ["M9", 6.76, 95.0], ["M9", 6.76, 101.0], ["M9", 6.76, 149.0], ["M9", 6.76, 155.0], ["M9", 6.76, 161.0], ["M9", 6.76, 209.0], ["M9", 6.76, 215.0], ["M9", 6.76, 221.0],
  ["M9", 49.96, 29.0], ["M9", 49.96, 35.0], ["M9", 49.96, 41.0], ["M9", 49.96, 89.0], ["M9", 49.96, 95.0], ["M9", 49.96, 101.0], ["M9", 49.96, 149.0], ["M9", 49.96, 155.0], ["M9", 49.96, 161.0], ["M9", 49.96, 209.0], ["M9", 49.96, 215.0], ["M9", 49.96, 221.0],
  ["M9", 93.16, 29.0], ["M9", 93.16, 35.0], ["M9", 93.16, 41.0], ["M9", 93.16, 89.0], ["M9", 93.16, 95.0], ["M9", 93.16, 101.0], ["M9", 93.16, 149.0], ["M9", 93.16, 155.0], ["M9", 93.16, 161.0], ["M9", 93.16, 209.0], ["M9", 93.16, 215.0], ["M9", 93.16, 221.0],
  ["M9", 136.36, 29.0], ["M9", 136.36, 35.0], ["M9", 136.36, 41.0], ["M9", 136.36, 89.0], ["M9", 136.36, 95.0], ["M9", 136.36, 101.0], ["M9", 136.36, 149.0], ["M9", 136.36, 155.0], ["M9", 136.36, 161.0], ["M9", 136.36, 209.0], ["M9", 136.36, 215.0], ["M9", 136.36, 221.0],
  ["M9", 179.56, 29.0], ["M9", 179.56, 35.0], ["M9", 179.56, 41.0], ["M9", 179.56, 89.0], ["M9", 179.56, 95.0], ["M9", 179.56, 101.0], ["M9", 179.56, 149.0], ["M9", 179.56, 155.0], ["M9", 179.56, 161.0], ["M9", 179.56, 209.0], ["M9", 179.56, 215.0], ["M9", 179.56, 221.0],
  ["M9", 222.76, 29.0], ["M9", 222.76, 35.0], ["M9", 222.76, 41.0], ["M9", 222.76, 89.0], ["M9", 222.76, 95.0], ["M9", 222.76, 101.0], ["M9", 222.76, 149.0], ["M9", 222.76, 155.0], ["M9", 222.76, 161.0], ["M9", 222.76, 209.0], ["M9", 222.76, 215.0], ["M9", 222.76, 221.0],
  ["M9", 265.96, 29.0], ["M9", 265.96, 35.0], ["M9", 265.96, 41.0], ["M9", 265.96, 89.0], ["M9", 265.96, 95.0], ["M9", 265.96, 101.0], ["M9", 265.96, 149.0], ["M9", 265.96, 155.0], ["M9", 265.96, 161.0], ["M9", 265.96, 209.0], ["M9", 265.96, 215.0], ["M9", 265.96, 221.0],
  ["M9", 309.16, 29.0], ["M9", 309.16, 35.0], ["M9", 309.16, 41.0], ["M9", 309.16, 89.0], ["M9", 309.16, 95.0], ["M9", 309.16, 101.0], ["M9", 309.16, 149.0], ["M9", 309.16, 155.0], ["M9", 309.16, 161.0], ["M9", 309.16, 209.0], ["M9", 309.16, 215.0], ["M9", 309.16, 221.0],
  ["M9", 352.36, 29.0], ["M9", 352.36, 35.0], ["M9", 352.36, 41.0], ["M9", 352.36, 89.0], ["M9", 352.36, 95.0], ["M9", 352.36, 101.0], ["M9", 352.36, 149.0], ["M9", 352.36, 155.0], ["M9", 352.36, 161.0], ["M9", 352.36, 209.0], ["M9", 352.36, 215.0], ["M9", 352.36, 221.0],
  ["M9", 395.56, 29.0], ["M9", 395.56, 35.0], ["M9", 395.56, 41.0], ["M9", 395.56, 89.0], ["M9", 395.56, 95.0], ["M9", 395.56, 101.0], ["M9", 395.56, 149.0], ["M9", 395.56, 155.0], ["M9", 395.56, 161.0], ["M9", 395.56, 209.0], ["M9", 395.56, 215.0], ["M9", 395.56, 221.0],
]
sources.VSS = [
  ["M9", 4.16, 59.0], ["M9", 4.16, 65.0], ["M9", 4.16, 71.0], ["M9", 4.16, 119.0], ["M9", 4.16, 125.0], ["M9", 4.16, 131.0], ["M9", 4.16, 179.0], ["M9", 4.16, 185.0], ["M9", 4.16, 191.0], ["M9", 4.16, 234.0], ["M9", 4.16, 240.0], ["M9", 4.16, 246.0],
  ["M9", 47.36, 59.0], ["M9", 47.36, 65.0], ["M9", 47.36, 71.0], ["M9", 47.36, 119.0], ["M9", 47.36, 125.0], ["M9", 47.36, 131.0], ["M9", 47.36, 179.0], ["M9", 47.36, 185.0], ["M9", 47.36, 191.0], ["M9", 47.36, 234.0], ["M9", 47.36, 240.0], ["M9", 47.36, 246.0],
  ["M9", 90.56, 59.0], ["M9", 90.56, 65.0], ["M9", 90.56, 71.0], ["M9", 90.56, 119.0], ["M9", 90.56, 125.0], ["M9", 90.56, 131.0], ["M9", 90.56, 179.0], ["M9", 90.56, 185.0], ["M9", 90.56, 191.0], ["M9", 90.56, 234.0], ["M9", 90.56, 240.0], ["M9", 90.56, 246.0],
  ["M9", 133.76, 59.0], ["M9", 133.76, 65.0], ["M9", 133.76, 71.0], ["M9", 133.76, 119.0], ["M9", 133.76, 125.0], ["M9", 133.76, 131.0], ["M9", 133.76, 179.0], ["M9", 133.76, 185.0], ["M9", 133.76, 191.0], ["M9", 133.76, 234.0], ["M9", 133.76, 240.0], ["M9", 133.76, 246.0],
  ["M9", 176.96, 59.0], ["M9", 176.96, 65.0], ["M9", 176.96, 71.0], ["M9", 176.96, 119.0], ["M9", 176.96, 125.0], ["M9", 176.96, 131.0], ["M9", 176.96, 179.0], ["M9", 176.96, 185.0], ["M9", 176.96, 191.0], ["M9", 176.96, 234.0], ["M9", 176.96, 240.0], ["M9", 176.96, 246.0],
  ["M9", 220.16, 59.0], ["M9", 220.16, 65.0], ["M9", 220.16, 71.0], ["M9", 220.16, 119.0], ["M9", 220.16, 125.0], ["M9", 220.16, 131.0], ["M9", 220.16, 179.0], ["M9", 220.16, 185.0], ["M9", 220.16, 191.0], ["M9", 220.16, 234.0], ["M9", 220.16, 240.0], ["M9", 220.16, 246.0],
  ["M9", 263.36, 59.0], ["M9", 263.36, 65.0], ["M9", 263.36, 71.0], ["M9", 263.36, 119.0], ["M9", 263.36, 125.0], ["M9", 263.36, 131.0], ["M9", 263.36, 179.0], ["M9", 263.36, 185.0], ["M9", 263.36, 191.0], ["M9", 263.36, 234.0], ["M9", 263.36, 240.0], ["M9", 263.36, 246.0],
  ["M9", 306.56, 59.0], ["M9", 306.56, 65.0], ["M9", 306.56, 71.0], ["M9", 306.56, 119.0], ["M9", 306.56, 125.0], ["M9", 306.56, 131.0], ["M9", 306.56, 179.0], ["M9", 306.56, 185.0], ["M9", 306.56, 191.0], ["M9", 306.56, 234.0], ["M9", 306.56, 240.0], ["M9", 306.56, 246.0],
  ["M9", 349.76, 59.0], ["M9", 349.76, 65.0], ["M9", 349.76, 71.0], ["M9", 349.76, 119.0], ["M9", 349.76, 125.0], ["M9", 349.76, 131.0], ["M9", 349.76, 179.0], ["M9", 349.76, 185.0], ["M9", 349.76, 191.0], ["M9", 349.76, 234.0], ["M9", 349.76, 240.0], ["M9", 349.76, 246.0],
  ["M9", 392.96, 59.0], ["M9", 392.96, 65.0], ["M9", 392.96, 71.0], ["M9", 392.96, 119.0], ["M9", 392.96, 125.0], ["M9", 392.96, 131.0], ["M9", 392.96, 179.0], ["M9", 392.96, 185.0], ["M9", 392.96, 191.0], ["M9", 392.96, 234.0], ["M9", 392.96, 240.0], ["M9", 392.96, 246.0],
]

# ============================================================================
# Structure
# ============================================================================

# The register slave has no wait states and never signals an error, as the
# interface specification's register section states
[[allow]]
what   = "constant_output"
names  = ["ahb_hreadyout", "ahb_hresp"]
reason = "zero-wait-state AHB-Lite slave that always answers OKAY"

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
