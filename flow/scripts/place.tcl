# ============================================================================
# place.tcl : global placement, scan chains, repair and legal placement
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl

set block [ord::get_db_block]

# ============================================================================
# Placement
# ============================================================================

# A fanout limit has repair build trees for scan_en and the resets
set_max_fanout $::env(PLACE_MAX_FANOUT) [current_design]

# Timing-driven placement sees the func mode's static test inputs
set_case_analysis 0 [get_ports $::env(SETUP_STATIC_PORTS)]
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Chains follow the first placement, then the cells settle with them
source $::env(FLOW_DIR)/scripts/scan_stitch.tcl
global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY)
unset_case_analysis [get_ports $::env(SETUP_STATIC_PORTS)]

# Sign-off wants a buffer between every switching port and the logic. A
# level opts in with PLACE_BUFFER_PORTS.
if {[info exists ::env(PLACE_BUFFER_PORTS)] && $::env(PLACE_BUFFER_PORTS)} {
  buffer_ports
}

# Slew, load and fanout first, then setup on the placed wires. Hold waits
# for the clock tree.
estimate_parasitics -placement
repair_design
set report_name $::env(STAGE_NAME)_before_repair
source $::env(FLOW_DIR)/scripts/report_placed.tcl
repair_setup $::env(PLACE_SETUP_MARGIN)
detailed_placement
check_placement -verbose

# ============================================================================
# Supplies and constraints
# ============================================================================

global_connect
set unpowered {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unpowered "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unpowered]} {
  error "[llength $unpowered] supply pins are unconnected, such as [lrange $unpowered 0 4]"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

check_constrained

set report_name $::env(STAGE_NAME)
source $::env(FLOW_DIR)/scripts/report_placed.tcl
source $::env(FLOW_DIR)/scripts/save.tcl
