# ============================================================================
# pair_hold.tcl : hold and setup from each bank pair to the read bus register
# ============================================================================

# A bank's output is valid in the cycle after its access and passes its
# pair's select and the OR of the four pairs into dispatch's bus register
# (specification, section 4.3). The banks are clocked early by their
# scheduled offset, so hold on these paths is the one that the offset
# shortens. Each pair's worst hold and setup slack is reported. The check
# fails on a pair with a negative hold slack or with no path at all; setup
# is only reported, since the flat timing judges it.

source [file dirname [info script]]/load_timing.tcl

set label $::env(MEASURE_LABEL)
set pairs $::env(MEASURE_PAIRS)
set bus_pattern $::env(MEASURE_BUS_REGISTERS)

set bus_cells [get_cells -quiet -hierarchical $bus_pattern]
set data_pins {}
foreach pin [all_registers -data_pins] {
  dict set data_pins [get_full_name $pin] $pin
}
set bus_pins {}
foreach cell $bus_cells {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[dict exists $data_pins [get_full_name $pin]]} {
      lappend bus_pins $pin
    }
  }
}
if {![llength $bus_pins]} {
  error "pair hold: no register data pin matches '$bus_pattern'"
}
puts "pair hold: [llength $bus_cells] bus registers, [llength $bus_pins] data pins"

set failed 0
set index 0
foreach pair $pairs {
  set clock_pins {}
  foreach bank [split $pair +] {
    set pin [get_pins -quiet $bank/clk]
    if {![llength $pin]} {
      error "pair hold: bank '$bank' has no clock pin"
    }
    lappend clock_pins $pin
  }
  set figures {}
  foreach {check side} {hold min setup max} {
    set paths [find_timing_paths -path_delay $side -from $clock_pins -to $bus_pins \
                 -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
    if {![llength $paths]} {
      puts "FAIL $check pair$index $label: no timed path from [join [split $pair +] { and }] to the bus register"
      incr failed
      lappend figures $check {} 0 {}
      continue
    }
    set worst [lindex $paths 0]
    lappend figures $check [sta::time_sta_ui [$worst slack]] [llength $paths] [get_full_name [$worst pin]]
  }
  foreach {check slack count end} $figures {
    if {$slack eq ""} continue
    # Hold is judged; setup is reported, since flat timing judges it
    if {$check eq "hold"} {
      set verdict [expr {$slack >= 0 ? "PASS" : "FAIL"}]
    } else {
      set verdict note
    }
    if {$verdict eq "FAIL"} {
      incr failed
    }
    puts [format "%s %-5s pair%d %-10s %8.1f ps over %3d bus ends, worst at %s" \
      $verdict $check $index $label $slack $count $end]
  }
  incr index
}
if {!$index} {
  error "pair hold: no bank pair given"
}
exit [expr {$failed ? 1 : 0}]
