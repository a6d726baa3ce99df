# ============================================================================
# report_clock.tcl : tree figures, hold buffers and thresholds at one corner
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Routed stages are timed from their own extraction, earlier ones from the
# placement
if {[info exists ::env(STAGE_SPEF)]} {
  read_spef $::env(STAGE_SPEF)
} else {
  estimate_parasitics -placement
}

# ============================================================================
# Sinks
# ============================================================================

# The sinks are the flops' clock pins and both clock pins of each history
# bank. Clock gates sit above their registers in the tree and are left out.
set sinks {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {![get_property [get_cells -of_objects $pin] is_macro]} {
    lappend sinks $pin
  }
}
set bank_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend bank_pins {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock == 1"]
  }
}
lappend sinks {*}$bank_pins

# Each sink's latency is taken midway between its early and late arrival,
# as the port budgets take it; insertion is the latest late arrival.
set latest  0.0
set latest_pin ""
set slowest 0.0
set slowest_pin ""
set latencies {}
foreach pin $sinks {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  set slew  [get_property $pin slew_max_rise]
  dict set latencies [get_full_name $pin] [expr {($early + $late) / 2.0}]
  if {$late > $latest} {
    set latest $late
    set latest_pin [get_full_name $pin]
  }
  if {$slew > $slowest} {
    set slowest $slew
    set slowest_pin [get_full_name $pin]
  }
}
set values [lsort -real [dict values $latencies]]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
set bank_latencies [lmap pin $bank_pins {dict get $latencies [get_full_name $pin]}]

# ============================================================================
# Hold buffers and thresholds
# ============================================================================

# Hold repair names its buffers hold*. Standard-cell area leaves out the
# banks, taps and fill.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt_count
  }
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}

# ============================================================================
# Report
# ============================================================================

set lines {}
lappend lines [format "%-28s %s" corner $corners]
lappend lines [format "%-28s %d" "sinks" [llength $sinks]]
lappend lines [format "%-28s %8.1f ps  %s" "insertion, latest" $latest $latest_pin]
lappend lines [format "%-28s %8.1f ps" "latency, mean" $mean]
lappend lines [format "%-28s %8.1f ps" "skew" [expr {[lindex $values end] - [lindex $values 0]}]]
lappend lines [format "%-28s %8.1f to %.1f ps" "history bank clock pins" \
  [tcl::mathfunc::min {*}$bank_latencies] [tcl::mathfunc::max {*}$bank_latencies]]
lappend lines [format "%-28s %8.1f ps  %s" "clock pin slew, largest" $slowest $slowest_pin]
lappend lines [format "%-28s %8d cells, %.1f um2 of %.1f um2, %.2f %%" "hold buffers" \
  $hold_count $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]
lappend lines [format "%-28s %8d of %d cells, %.2f %%" "SLVT cells" \
  $slvt_count $cell_count [expr {100.0 * $slvt_count / $cell_count}]]

set report [open $::env(REPORTS_DIR)/$::env(STAGE_NAME).rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
