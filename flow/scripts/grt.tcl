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

global_route -start_incremental
repair_design
repair_timing -setup -hold \
  -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)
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
