# ============================================================================
# cts.tcl : clock tree, timing repair at two corners, legal placement
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl

set block [ord::get_db_block]

# ============================================================================
# Clock tree
# ============================================================================

# Clock wires are estimated on the layers that they are routed on, which
# have well under half the resistance that the platform assumes for clocks.
set_wire_rc -clock -layers $::env(CTS_WIRE_LAYERS)
estimate_parasitics -placement

# The history banks' clock pins are sinks of the register tree, balanced
# with the flops: placed timing leaves the bank paths 250 ps or more of
# setup slack and only a few ps of hold to mend, so no offset is scheduled.
clock_tree_synthesis -buf_list $::env(CTS_BUF_LIST) \
  -max_skew $::env(CTS_MAX_SKEW) -max_sink_slew $::env(CTS_MAX_SINK_SLEW)
detailed_placement
report_cts -out_file $::env(REPORTS_DIR)/$::env(STAGE_NAME)_tree.rpt

# ============================================================================
# Timing repair
# ============================================================================

# Port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
set report_name $::env(STAGE_NAME)_before_repair
source $::env(FLOW_DIR)/scripts/report_placed.tcl

repair_setup $::env(SETUP_SLACK_MARGIN)
repair_hold $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose

# ============================================================================
# Supplies, reports and results
# ============================================================================

global_connect
check_constrained

set report_name $::env(STAGE_NAME)
source $::env(FLOW_DIR)/scripts/report_placed.tcl
source $::env(FLOW_DIR)/scripts/save.tcl
