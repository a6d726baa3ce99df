# ============================================================================
# report_placed.tcl : timing of a stage, worst paths and area
# ============================================================================

# The caller may name the parasitics: placement (the default), global
# routes, or an extraction that it has read already
set stage_reports $::env(REPORTS_DIR)/$report_name
if {![info exists report_parasitics]} {
  set report_parasitics placement
}
if {$report_parasitics ne "extraction"} {
  estimate_parasitics -$report_parasitics
}

report_checks -path_delay max -group_path_count $::env(REPORT_PATH_COUNT) \
  -fields {fanout capacitance slew} -digits 1 > ${stage_reports}_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > ${stage_reports}_hold.rpt

# ============================================================================
# Worst paths by clock
# ============================================================================

# One line a path: slack, cells between launch and capture (buffers among
# them), the distance between its ends and its two ends. The JSON form of
# the path report is read line by line. Paths from the ports named in
# REPORT_SKIP_FROM (scan_en, a static input in functional mode, which the
# flow's constraints leave free) are cut for this list alone, so that they
# do not hide the logic's own paths. The summary below still counts them.
foreach port $::env(REPORT_SKIP_FROM) {
  set_false_path -from [get_ports $port]
}
with_output_to_variable paths_json {
  report_checks -path_delay max -group_path_count $::env(REPORT_PATH_COUNT) -format json
}
foreach port $::env(REPORT_SKIP_FROM) {
  unset_path_exceptions -from [get_ports $port]
}
set path_lines {}
set worst_by_clock {}
foreach check [lrange [split [string map [list {"type": "check"} \x01] $paths_json] \x01] 1 end] {
  regexp {"path_group": "([^"]*)"} $check -> group
  regexp {"startpoint": "([^"]*)"} $check -> startpoint
  regexp {"endpoint": "([^"]*)"} $check -> endpoint
  regexp {"slack": ([-0-9.e+]+)} $check -> slack
  set slack_ps [expr {$slack * 1e12}]
  if {![dict exists $worst_by_clock $group]} {
    dict set worst_by_clock $group $slack_ps
  }

  set data [string range $check [string first {"source_path"} $check] [string first {"data_arrival_time"} $check]]
  set cells {}
  set buffers 0
  set points {}
  foreach {- instance cell} [regexp -all -inline {"instance": "([^"]*)",\s*"cell": "([^"]*)"} $data] {
    if {$instance ne "" && $instance ni $cells} {
      lappend cells $instance
      if {[string match BUF* $cell]} {
        incr buffers
      }
    }
  }
  foreach {- x y} [regexp -all -inline {"x": ([-0-9.e+]+),\s*"y": ([-0-9.e+]+)} $data] {
    lappend points [list $x $y]
  }
  set distance 0.0
  if {[llength $points] > 1} {
    lassign [lindex $points 0] x0 y0
    lassign [lindex $points end] x1 y1
    set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) * 1e6}]
  }
  set depth [expr {max(0, [llength $cells] - 1)}]
  lappend path_lines [format "%-10s %8.1f %6d %8d %9.1f  %s -> %s" \
    $group $slack_ps $depth $buffers $distance $startpoint $endpoint]
}

set paths_file [open ${stage_reports}_paths.rpt w]
puts $paths_file [format "%-10s %8s %6s %8s %9s  %s" clock "slack ps" cells buffers "span um" "start -> end"]
puts $paths_file [join $path_lines \n]
close $paths_file

# ============================================================================
# Summary
# ============================================================================

with_output_to_variable summary {
  report_wns -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
  report_design_area
}
set cell_count 0
set flop_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr cell_count
  if {[string match SDF* [$master getName]]} {
    incr flop_count
  }
}
append summary "cells $cell_count, of which scan flops $flop_count, taps, fill and macros left out\n"
dict for {group slack_ps} $worst_by_clock {
  append summary [format "worst slack %-10s %8.1f ps, paths from %s left out\n" $group $slack_ps $::env(REPORT_SKIP_FROM)]
}
set summary_file [open ${stage_reports}_summary.rpt w]
puts $summary_file $summary
close $summary_file
puts $summary
