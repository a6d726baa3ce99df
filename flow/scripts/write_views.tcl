# ============================================================================
# write_views.tcl : abstract or one corner's timing view of a partition
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl

set view_path $::env(RESULTS_DIR)/$::env(DESIGN_NAME)

# The abstract blocks every layer that the partition uses over its whole
# area, so the top routes only above it and reaches the pins at the edge.
if {$::env(VIEW_KIND) eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $view_path.lef
} else {
  if {[info exists ::env(STAGE_SPEF)]} {
    read_spef $::env(STAGE_SPEF)
  } else {
    estimate_parasitics -placement
  }
  write_timing_model -library_name $::env(DESIGN_NAME)_$::env(CORNER) \
    -cell_name $::env(DESIGN_NAME) ${view_path}_$::env(CORNER).lib
}
