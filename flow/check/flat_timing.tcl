# ============================================================================
# flat_timing.tcl : setup and hold per clock across the hierarchy
# ============================================================================

source [file dirname [info script]]/load_timing.tcl

set label $::env(MEASURE_LABEL)

# Worst slack and the sum of negative slacks over the endpoints that each
# clock captures, in ps
set failed 0
set clocks 0
foreach clock [all_clocks] {
  if {[$clock is_virtual]} continue
  incr clocks
  set name [get_name $clock]
  foreach {check side} {setup max hold min} {
    set worst [find_timing_paths -path_delay $side -to $clock -group_path_count 1 -sort_by_slack]
    if {![llength $worst]} {
      puts "FAIL $check $name $label: no timed path ends on this clock"
      incr failed
      continue
    }
    # Each search frees the paths of the one before, so the worst path's
    # figures are taken before the next search
    set wns [sta::time_sta_ui [[lindex $worst 0] slack]]
    set end [get_full_name [[lindex $worst 0] pin]]
    set tns 0.0
    set violating 0
    foreach path [find_timing_paths -path_delay $side -to $clock -slack_max 0.0 \
                    -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set slack [sta::time_sta_ui [$path slack]]
      if {$slack < 0} {
        set tns [expr {$tns + $slack}]
        incr violating
      }
    }
    set ok [expr {$wns >= 0}]
    if {!$ok} {
      incr failed
    }
    puts [format "%s %-5s %-9s %-10s WNS %8.1f ps  TNS %10.1f ps  %6d violating endpoints  worst at %s" \
      [expr {$ok ? "PASS" : "FAIL"}] $check $name $label $wns $tns $violating $end]
  }
}
if {!$clocks} {
  error "flat timing: the SDC creates no clock"
}

puts "flat timing $label: [expr {2 * $clocks - $failed}] passed, $failed failed"
if {$failed} {
  error "flat timing failed"
}
