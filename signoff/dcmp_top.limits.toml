# dcmp_top: the specification's limits for the aggregator top level

kind = "block"
kit = "asap7"
cells = 36000                       # twice the top's own estimate of 18,000

[limits]
ir_drop_pct = 2.0                   # top's share of the 3% per rail; a lane has 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x256 = 8.0     # assumed SRAM power at full rate

# Clocks, functional mode

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_flash"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "clk_fab"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.100]

# Clocks, scan shift

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_flash"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "clk_fab"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.100]

# Flash ingress, west edge, clk_flash

[[timing.port]]
name = "fin_*"
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]
against = "mean"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Extent commands, north edge, clk_core

[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
against = "mean"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Host egress, east edge, clk_core; the host DMA sits across the die

[[timing.port]]
name = "hst_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
against = "mean"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Registers, north edge, clk_fab

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 1.6]
against = "mean"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Host egress in scan shift keeps its load

[[timing.port]]
name = "hst_*"
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
against = "mean"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Every other port, and every port in scan shift

[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
against = "mean"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Sustained throughput of the workload run

[[goal]]
figure = "bench_egress_bytes_per_cycle"
min = 26.0

# Outline at the RTL freeze: 414.936 x 250.290 um, 1.66:1

[[goal]]
figure = "die_area_um2"
max = 103855.0
