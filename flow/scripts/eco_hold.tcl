# ============================================================================
# eco_hold.tcl : hold repair on the extracted route, rerouted in place
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl

set block [ord::get_db_block]

# ============================================================================
# Extraction
# ============================================================================

# Estimates on global routes read hold up to 8 ps better than extraction on
# the shortest paths, so the last padding is judged on extracted wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(STAGE_NAME)_before.spef
read_spef $::env(RESULTS_DIR)/$::env(STAGE_NAME)_before.spef

set report_parasitics extraction
set report_name $::env(STAGE_NAME)_before_repair
source $::env(FLOW_DIR)/scripts/report_placed.tcl

# ============================================================================
# Hold repair
# ============================================================================

# Every cell that stands is locked, so only the new buffers and the cells
# that repair resizes are placed
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

global_route -start_incremental
repair_hold $::env(ECO_HOLD_MARGIN)
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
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
