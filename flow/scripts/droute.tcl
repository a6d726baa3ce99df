# ============================================================================
# droute.tcl : detailed route, stopped on any violation left
# ============================================================================

set violations_file $::env(REPORTS_DIR)/$::env(STAGE_NAME)_drc.rpt
detailed_route -output_drc $violations_file \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1

# A route with violations is kept apart for a look, and the stage fails
set violations 0
if {[file exists $violations_file]} {
  set report [open $violations_file]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
if {$violations} {
  write_db $::env(RESULTS_DIR)/$::env(STAGE_NAME)_violations.odb
  error "detailed route left $violations violations, listed in $violations_file"
}
puts "detailed route: no violations"
