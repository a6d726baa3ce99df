# ============================================================================
# scan_enable.tcl : scan_en settling within the shift cycle
# ============================================================================

# Sign-off holds scan_en constant in both modes, so no report times its
# tree. Here the mode's SDC is read with scan_en free, and every path from
# it must meet the mode's clocks: in shift, 30% of the 10 ns period at the
# port and the rest for the tree.
source [file dirname [info script]]/load_timing.tcl

set label $::env(MEASURE_LABEL)
set port  [get_ports -quiet scan_en]
if {![llength $port]} {
  error "scan enable: the level has no port scan_en"
}

set worst [find_timing_paths -from $port -path_delay max -group_path_count 1 -sort_by_slack]
if {![llength $worst]} {
  puts "FAIL scan_en $label: no timed path starts at scan_en"
  error "scan enable failed"
}
set slack [sta::time_sta_ui [[lindex $worst 0] slack]]
set arrival [sta::time_sta_ui [[lindex $worst 0] data_arrival_time]]
set end [get_full_name [[lindex $worst 0] pin]]

set ends 0
foreach path [find_timing_paths -from $port -path_delay max -group_path_count 10000000 \
                -endpoint_path_count 1 -unique_paths_to_endpoint] {
  incr ends
}

set ok [expr {$slack >= 0}]
puts [format "%s scan_en %-10s slack %8.1f ps  latest arrival %8.1f ps  %6d ends  worst at %s" \
  [expr {$ok ? "PASS" : "FAIL"}] $label $slack $arrival $ends $end]
if {!$ok} {
  error "scan enable failed"
}
