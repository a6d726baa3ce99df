# ============================================================================
# flat_timing.tcl : setup, hold and register ends across the hierarchy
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

# ============================================================================
# Register ends
# ============================================================================

# Every register data pin and every clock gate's enable and test pins. A
# macro's inputs with a check are register data pins too. The lanes are
# read as netlists, so their registers are checked as the top's own.
set clock_gates [get_cells -quiet -hierarchical -filter "ref_name =~ $::env(MEASURE_CLOCK_GATES)"]
set ends [all_registers -data_pins]
foreach gate $clock_gates {
  foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
    if {![get_property $pin is_clock]} {
      lappend ends $pin
    }
  }
}

# Registers behind each clock gate, through the buffers and inverters of
# its tree, with the clock at the gate
set gated {}
foreach gate $clock_gates {
  set clock [get_property [get_pins -of_objects $gate -filter "is_clock == 1"] clocks]
  set clock [expr {[llength $clock] ? [get_name [lindex $clock 0]] : "none"}]
  set front [get_pins -of_objects $gate -filter "direction == output"]
  while {[llength $front]} {
    set front [lassign $front pin]
    foreach load [leaf_pins [get_nets -of_objects $pin]] {
      if {[get_property $load direction] ne "input"} continue
      set cell [get_cells -of_objects $load]
      set lib_cell [get_lib_cells -of_objects $cell]
      if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
        lappend front {*}[get_pins -of_objects $cell -filter "direction == output"]
      } elseif {[get_property $load is_clock]} {
        dict set gated [get_full_name $cell] $clock
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Untimed ends
# ----------------------------------------------------------------------------

# Every end needs a setup check against a clock. A register behind a clock
# gate that passes no clock fails here, as none of its data pins is timed.
# Left out are only:
#   - ends held at 0 or 1 in the mode, by the SDC's case analysis (scan_en
#     and every scan enable behind it) or by a tie cell. Their registers are
#     still clocked, and no path starts at a constant.
#   - hold, which the SDC drops between its asynchronous clocks, so the
#     first stage of a synchronizer has a setup check alone.
# Asynchronous set and reset pins are not data pins, and recovery and
# removal are not timed here. An end reached only from an input without an
# input delay fails too, as both levels' SDC give every data input one.
set setup_slack {}
set untimed {}
set constant 0
foreach end $ends {
  set slack [get_property $end slack_max]
  if {$slack < 1e29} {
    dict set setup_slack $end $slack
  } elseif {[sta::pin_sim_logic_value $end] in {0 1}} {
    incr constant
  } else {
    lappend untimed [get_full_name $end]
  }
}
if {[llength $untimed]} {
  incr failed
  puts [format "FAIL untimed %-10s %6d of %d register ends have no setup check, such as %s" \
    $label [llength $untimed] [llength $ends] [join [lrange $untimed 0 4] {, }]]
} else {
  puts [format "PASS untimed %-10s every register end timed: %d ends of %d registers and %d clock gates, %d held constant" \
    $label [llength $ends] [llength [all_registers]] [llength $clock_gates] $constant]
}

# ----------------------------------------------------------------------------
# Gated registers
# ----------------------------------------------------------------------------

proc keep_worst {name clock slack end} {
  upvar $name worst
  if {![dict exists $worst $clock] || $slack < [lindex [dict get $worst $clock] 0]} {
    dict set worst $clock [list $slack [get_full_name $end]]
  }
}

proc worst_text {worst clock} {
  if {![dict exists $worst $clock]} {
    return {- -}
  }
  lassign [dict get $worst $clock] slack end
  return [list [format "%.1f ps" $slack] $end]
}

# Worst setup and hold over the timed ends of the registers behind a clock
# gate, by the clock at the gate
set gated_count {}
set timed_count {}
set worst_setup {}
set worst_hold {}
dict for {register clock} $gated {
  dict incr gated_count $clock
  dict set timed_count $clock 0
}
foreach end $ends {
  set register [get_full_name [get_cells -of_objects $end]]
  if {![dict exists $gated $register] || ![dict exists $setup_slack $end]} continue
  set clock [dict get $gated $register]
  dict incr timed_count $clock
  keep_worst worst_setup $clock [dict get $setup_slack $end] $end
  set slack [get_property $end slack_min]
  if {$slack < 1e29} {
    keep_worst worst_hold $clock $slack $end
  }
}

puts "note gated $label: [dict size $gated] registers behind [llength $clock_gates] clock gates"
puts [format "note gated %-9s  %9s  %10s  %10s  %10s  %s" clock registers "timed ends" "setup WNS" "hold WNS" \
  "worst setup at, worst hold at"]
dict for {clock count} $gated_count {
  lassign [worst_text $worst_setup $clock] setup setup_end
  lassign [worst_text $worst_hold $clock] hold hold_end
  puts [format "note gated %-9s  %9d  %10d  %10s  %10s  %s, %s" \
    $clock $count [dict get $timed_count $clock] $setup $hold $setup_end $hold_end]
}

puts "flat timing $label: [expr {2 * $clocks + 1 - $failed}] passed, $failed failed"
if {$failed} {
  error "flat timing failed"
}
