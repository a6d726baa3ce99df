# ============================================================================
# route.tcl : detailed route of the global routes
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/droute.tcl
source $::env(FLOW_DIR)/scripts/save.tcl
