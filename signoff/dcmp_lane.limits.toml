# dcmp_lane: the specification's limits for one decoder lane

kind = "block"
kit = "asap7"
cells = 44000                       # twice the lane's estimate of 22,000

[limits]
ir_drop_pct = 1.0                   # lane's share of the 3% per rail; the top has 2.0

[routing]
top_layer = "M5"

[power]
macro_mw.fakeregfile_128x64 = 3.0   # assumed SRAM power at full rate

# Clock, functional mode

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# Clock, scan shift

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Outline at the RTL freeze: 87.912 x 113.130 um, 54% utilization

[[goal]]
figure = "die_area_um2"
max = 9946.0
