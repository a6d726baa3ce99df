# ============================================================================
# dcmp_lane.sdc : decoder lane timing, func and shift modes
# ============================================================================

# Sign-off names the mode; synthesis and layout time the functional one
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set period [dict get {func 1000 shift 10000} $mode]

# ============================================================================
# Clock
# ============================================================================

create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold  10 [get_clocks clk_core]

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

set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The history banks have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ============================================================================
# Port budgets
# ============================================================================

# Shares of the period spent outside the lane, counted from the mean clock
# arrival at the registers. The top registers the read bus after the bank
# select and captures the lane's words at the packer, and the lane registers
# every input at its pins and drives every output from a flop, so 60% goes
# to the top's wires across the spine. The reset has 40% outside, leaving the
# lane most of the cycle for its own reset tree.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

set read_bus_in  [get_ports {rbus_valid rbus_first rbus_last rbus_abort rbus_tag rbus_length rbus_data}]
set read_bus_out [get_ports rbus_credit]
set words_in     [get_ports lout_credit]
set words_out    [get_ports {lout_valid lout_last lout_tag lout_status lout_data}]
set reset_in     [get_ports rst_core_n]
set scan_inputs  [get_ports {scan_en scan_in}]
set scan_outputs [get_ports scan_out]

# Read bus
set_input_delay  {*}$core -max [expr {0.60 * $period}] $read_bus_in
set_input_delay  {*}$core -min 0                       $read_bus_in
set_output_delay {*}$core -max [expr {0.60 * $period}] $read_bus_out
set_output_delay {*}$core -min 0                       $read_bus_out

# Lane output to the packer
set_output_delay {*}$core -max [expr {0.60 * $period}] $words_out
set_output_delay {*}$core -min 0                       $words_out
set_input_delay  {*}$core -max [expr {0.60 * $period}] $words_in
set_input_delay  {*}$core -min 0                       $words_in

# Reset from the top's reset pipeline
set_input_delay  {*}$core -max [expr {0.40 * $period}] $reset_in
set_input_delay  {*}$core -min 0                       $reset_in

# Scan, passed through the top from its own scan ports
set_input_delay  {*}$core -max [expr {0.50 * $period}] $scan_inputs
set_input_delay  {*}$core -min 0                       $scan_inputs
set_output_delay {*}$core -max [expr {0.50 * $period}] $scan_outputs
set_output_delay {*}$core -min 0                       $scan_outputs
