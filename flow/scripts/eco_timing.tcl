# ============================================================================
# eco_timing.tcl : setup and hold repair on the extracted route
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl

set block [ord::get_db_block]

# ============================================================================
# Extraction
# ============================================================================

# The route's own extraction stands for the wires that stay; repair judges
# the paths on it, not on global-route estimates
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(STAGE_NAME)_before.spef
read_spef $::env(RESULTS_DIR)/$::env(STAGE_NAME)_before.spef

set report_parasitics extraction
set report_name $::env(STAGE_NAME)_before_repair
source $::env(FLOW_DIR)/scripts/report_placed.tcl

# ============================================================================
# Repair
# ============================================================================

# Repair may size, swap and move cells along the late paths. Only the cells
# that it changed are then legalized; the rest stand locked.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Setup first, so that hold repair sees the resized paths
global_route -start_incremental
repair_setup $::env(ECO_SETUP_MARGIN)
repair_hold $::env(ECO_HOLD_MARGIN)

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq
      [list [[$inst getMaster] getName] [$inst getLocation]] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
check_placement -verbose

# The wires of every net that meets a new, resized or moved cell are taken
# up, and the incremental route lays them again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq
      [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "eco: [dict size $touched] nets rerouted"

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# ============================================================================
# Detailed route
# ============================================================================

source $::env(FLOW_DIR)/scripts/droute.tcl

global_connect
source $::env(FLOW_DIR)/scripts/save.tcl
