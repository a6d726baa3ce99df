# ============================================================================
# grt.tcl : global route, repair on its wires, incremental update
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl

set block [ord::get_db_block]

# ============================================================================
# Global route
# ============================================================================

# The route stops on overflow, so a congested placement never reaches
# detailed routing
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(GRT_LAYER_ADJUSTMENT)
global_route -congestion_report_file $::env(REPORTS_DIR)/$::env(STAGE_NAME)_congestion.rpt \
  -verbose

set report_parasitics global_routing
set report_name $::env(STAGE_NAME)_before_repair
source $::env(FLOW_DIR)/scripts/report_placed.tcl

# ============================================================================
# Repair on global routes
# ============================================================================

# A level may leave out the repair of slew and load here, and may hold setup
# repair to the cells of failing paths, which else sizes every cell for
# slack and area while any end misses
global_route -start_incremental
if {$::env(GRT_REPAIR_DESIGN)} {
  repair_design
}
repair_setup $::env(SETUP_SLACK_MARGIN) {*}[expr {$::env(GRT_SETUP_FAILING_ONLY) ? "-few_cells" : ""}]
repair_hold $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental
check_placement -verbose

# ============================================================================
# Supplies, reports and results
# ============================================================================

global_connect
check_constrained

set report_name $::env(STAGE_NAME)
source $::env(FLOW_DIR)/scripts/report_placed.tcl
source $::env(FLOW_DIR)/scripts/save.tcl
