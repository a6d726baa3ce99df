# ============================================================================
# report_clock.tcl : top tree figures per clock at one corner
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

if {[info exists ::env(STAGE_SPEF)]} {
  read_spef $::env(STAGE_SPEF)
} else {
  estimate_parasitics -placement
}

# ============================================================================
# Sinks by clock
# ============================================================================

# Flops' clock pins, the banks' clock pins and the lanes' clock ports. A
# lane port's latency is where the top's tree ends; the lane adds its own.
proc latency {pin} {
  list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
}

set lines {}
lappend lines [format "%-30s %s" corner $corners]
foreach clock {clk_core clk_flash clk_fab} {
  set latencies {}
  set latest 0.0
  set latest_pin ""
  set slowest 0.0
  set slowest_pin ""
  foreach pin [all_registers -rise_clock $clock -clock_pins -edge_triggered] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock]} continue
    lassign [latency $pin] early late
    dict set latencies [get_full_name $pin] [expr {($early + $late) / 2.0}]
    if {$late > $latest} {
      set latest $late
      set latest_pin [get_full_name $pin]
    }
    set slew [get_property $pin slew_max_rise]
    if {$slew > $slowest} {
      set slowest $slew
      set slowest_pin [get_full_name $pin]
    }
  }
  set values [lsort -real [dict values $latencies]]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  lappend lines "" "$clock"
  lappend lines [format "  %-28s %8d" "registers" [llength $values]]
  lappend lines [format "  %-28s %8.1f ps  %s" "insertion, latest" $latest $latest_pin]
  lappend lines [format "  %-28s %8.1f ps" "latency, mean" $mean]
  lappend lines [format "  %-28s %8.1f ps" "skew" [expr {[lindex $values end] - [lindex $values 0]}]]
  lappend lines [format "  %-28s %8.1f ps  %s" "clock pin slew, largest" $slowest $slowest_pin]
  if {$clock ne "clk_core"} continue

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$inst getName]
    set pin [get_pins $name/[expr {[$master getName] eq "dcmp_lane" ? "clk_core" : "clk"}]]
    lassign [latency $pin] early late
    set mid [expr {($early + $late) / 2.0}]
    if {[$master getName] eq "dcmp_lane"} {
      lappend lines [format "  %-28s %8.1f ps" "$name port" $mid]
    } else {
      lappend lines [format "  %-28s %8.1f ps, offset %6.1f ps" $name $mid [expr {$mid - $mean}]]
    }
  }
}

# ============================================================================
# Hold buffers and thresholds
# ============================================================================

# Hold repair names its buffers hold*. Standard-cell area leaves out the
# macros, taps and fill.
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
lappend lines ""
lappend lines [format "%-30s %8d cells, %.1f um2 of %.1f um2, %.2f %%" "hold buffers" \
  $hold_count $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]
lappend lines [format "%-30s %8d of %d cells, %.2f %%" "SLVT cells" \
  $slvt_count $cell_count [expr {100.0 * $slvt_count / $cell_count}]]

set report [open $::env(REPORTS_DIR)/$::env(STAGE_NAME).rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
