# ============================================================================
# dcmp_top.sdc : aggregator top timing, func and shift modes
# ============================================================================

# Sign-off names the mode; synthesis and layout time the functional one
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set shift [expr {$mode eq "shift"}]

# ============================================================================
# Clocks
# ============================================================================

# Scan shifts all three roots at 100 MHz
set core_period  [expr {$shift ? 10000 : 1000}]
set flash_period [expr {$shift ? 10000 : 1250}]
set fab_period   [expr {$shift ? 10000 : 4000}]

create_clock -name clk_core  -period $core_period  [get_ports clk_core]
create_clock -name clk_flash -period $flash_period [get_ports clk_flash]
create_clock -name clk_fab   -period $fab_period   [get_ports clk_fab]

set_clock_uncertainty -setup 30  [get_clocks clk_core]
set_clock_uncertainty -setup 25  [get_clocks clk_flash]
set_clock_uncertainty -setup 100 [get_clocks clk_fab]
set_clock_uncertainty -hold  10  [get_clocks {clk_core clk_flash clk_fab}]

# ============================================================================
# Scan enable
# ============================================================================

# Sign-off holds scan_en at 0 in func and at 1 in shift. The flow leaves it
# free, so that shift paths get hold repair and gated registers stay timed.
if {[info exists ::env(SCAN_EN_CASE)]} {
  # scan_en is the mode's static test input
  set_case_analysis $::env(SCAN_EN_CASE) [get_ports scan_en]
}

# ============================================================================
# Loads, drivers and derates
# ============================================================================

set_load 4  [all_outputs]
set_load 10 [get_ports {hst_tvalid hst_tdata hst_tlast hst_tid hst_tuser}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The reassembly banks have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# ============================================================================
# Port budgets
# ============================================================================

# Budgets count from the mean clock arrival at the registers. In scan shift
# every port has 30% of the 10 ns period.
source /opt/signoff/sdc.tcl
set core  [at_mean_arrival clk_core]
set flash [at_mean_arrival clk_flash]
set fab   [at_mean_arrival clk_fab]

# ----------------------------------------------------------------------------
# Flash ingress, west edge, clk_flash
# ----------------------------------------------------------------------------

set ingress_in  [get_ports {fin_tvalid fin_tdata fin_tkeep fin_tlast fin_tid fin_tuser}]
set ingress_out [get_ports fin_tready]
set budget      [expr {$shift ? 0.30 * $flash_period : 560}]

set_input_delay  {*}$flash -max $budget $ingress_in
set_input_delay  {*}$flash -min 0       $ingress_in
set_output_delay {*}$flash -max $budget $ingress_out
set_output_delay {*}$flash -min 0       $ingress_out

# ----------------------------------------------------------------------------
# Extent commands, north edge, clk_core
# ----------------------------------------------------------------------------

# The layout's last setup repair raises the clk_core input budgets by its
# own margin, because flat timing counts them from a later mean arrival
set input_margin 0
if {[info exists ::repair_input_margin]} {
  set input_margin $::repair_input_margin
}

set command_in  [get_ports {cmd_valid cmd_data}]
set command_out [get_ports cmd_ready]
set budget      [expr {$shift ? 0.30 * $core_period : 450}]

set_input_delay  {*}$core -max [expr {$budget + $input_margin}] $command_in
set_input_delay  {*}$core -min 0       $command_in
set_output_delay {*}$core -max $budget $command_out
set_output_delay {*}$core -min 0       $command_out

# ----------------------------------------------------------------------------
# Host egress, east edge, clk_core
# ----------------------------------------------------------------------------

set host_in  [get_ports hst_tready]
set host_out [get_ports {hst_tvalid hst_tdata hst_tlast hst_tid hst_tuser}]
set budget   [expr {$shift ? 0.30 * $core_period : 500}]

set_input_delay  {*}$core -max [expr {$budget + $input_margin}] $host_in
set_input_delay  {*}$core -min 0       $host_in
set_output_delay {*}$core -max $budget $host_out
set_output_delay {*}$core -min 0       $host_out

# ----------------------------------------------------------------------------
# Registers, AHB-Lite, north edge, clk_fab
# ----------------------------------------------------------------------------

set bus_in  [get_ports {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready}]
set bus_out [get_ports {ahb_hreadyout ahb_hrdata ahb_hresp}]

set_input_delay  {*}$fab -max [expr {$shift ? 0.30 * $fab_period : 2000}] $bus_in
set_input_delay  {*}$fab -min 0                                           $bus_in
set_output_delay {*}$fab -max [expr {$shift ? 0.30 * $fab_period : 1600}] $bus_out
set_output_delay {*}$fab -min 0                                           $bus_out

# ----------------------------------------------------------------------------
# Resets, south edge, each on its own clock
# ----------------------------------------------------------------------------

set_input_delay {*}$core  -max [expr {0.30 * $core_period}]  [get_ports rst_core_n]
set_input_delay {*}$core  -min 0                             [get_ports rst_core_n]
set_input_delay {*}$flash -max [expr {0.30 * $flash_period}] [get_ports rst_flash_n]
set_input_delay {*}$flash -min 0                             [get_ports rst_flash_n]
set_input_delay {*}$fab   -max [expr {0.30 * $fab_period}]   [get_ports rst_fab_n]
set_input_delay {*}$fab   -min 0                             [get_ports rst_fab_n]

# ----------------------------------------------------------------------------
# Scan, south edge
# ----------------------------------------------------------------------------

# Each chain stays in one clock domain. Bits 47:0 are the lanes' chains on
# clk_core; of the top's own, bit 48 is on clk_fab, bits 49 to 54 on
# clk_flash and bits 55 to 71 on clk_core.
set chain_inputs  {core {} flash {} fab {}}
set chain_outputs {core {} flash {} fab {}}
for {set bit 0} {$bit < 72} {incr bit} {
  if {$bit == 48} {
    set domain fab
  } elseif {$bit >= 49 && $bit <= 54} {
    set domain flash
  } else {
    set domain core
  }
  dict lappend chain_inputs  $domain "scan_in\[$bit\]"
  dict lappend chain_outputs $domain "scan_out\[$bit\]"
}

# scan_en reaches every domain but is timed on clk_core alone; the bounds
# between the clocks below cover its paths into the other two. Delays on
# all three would time it from clk_fab into clk_flash as one clock.
set_input_delay {*}$core -max [expr {0.30 * $core_period}] [get_ports scan_en]
set_input_delay {*}$core -min 0                            [get_ports scan_en]

foreach {domain clock period} [list core $core $core_period flash $flash $flash_period fab $fab $fab_period] {
  set inputs  [get_ports [dict get $chain_inputs $domain]]
  set outputs [get_ports [dict get $chain_outputs $domain]]
  set_input_delay  {*}$clock -max [expr {0.30 * $period}] $inputs
  set_input_delay  {*}$clock -min 0                       $inputs
  set_output_delay {*}$clock -max [expr {0.30 * $period}] $outputs
  set_output_delay {*}$clock -min 0                       $outputs
}

# ============================================================================
# Clock domain crossings
# ============================================================================

# clk_core, clk_flash and clk_fab are asynchronous. Every path between them
# passes a two-flop synchronizer or is held stable by one, so each pair gets
# a bound of the mode's fastest period and no hold check. That is 1 ns in
# func; in shift every clock runs at 10 ns and a reset input arrives 3 ns
# into the cycle, so the bound follows the shift period.
set crossing_bound [expr {min($core_period, $flash_period, $fab_period)}]

# Flash side to core: write Gray pointer, FIFO words, flash reset notice
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_flash] -to [get_clocks clk_core]
# No hold check between asynchronous clocks
set_false_path -hold -from [get_clocks clk_flash] -to [get_clocks clk_core]

# Core to flash side: read Gray pointer, core reset notice, flush handshake
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_flash]
# No hold check between asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_flash]

# Core to registers: counter mirrors and status, held by a handshake, and the
# core reset notice
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab]
# No hold check between asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]

# Registers to core: counter clear request and mirror acknowledge
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core]
# No hold check between asynchronous clocks
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]
