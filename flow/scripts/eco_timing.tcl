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

# Setup first, so that hold repair sees the resized paths. Setup repair
# alone reads the clk_core input budgets raised by the input margin.
global_route -start_incremental
if {[info exists ::env(ECO_INPUT_MARGIN)]} {
  set ::repair_input_margin $::env(ECO_INPUT_MARGIN)
  read_constraints
}
repair_setup $::env(ECO_SETUP_MARGIN)
if {[info exists ::repair_input_margin]} {
  unset ::repair_input_margin
  read_constraints
}

# ============================================================================
# Slew
# ============================================================================

# Setup repair before the route can leave a weak driver on a long net past
# the slew limit, which it does not judge, and the full repair of slew and
# load buffered 6,520 nets against crosstalk here. Each driver of a net
# over the limit is sized up within its family instead, or where it has no
# larger size gets a buffer halfway to its loads, up to three times.
proc slew_violators {} {
  with_output_to_variable text {report_check_types -max_slew -violators}
  set pins {}
  foreach line [split $text \n] {
    if {[string match *VIOLATED* $line]} {
      lappend pins [lindex $line 0]
    }
  }
  lsort -unique $pins
}

proc pin_point {pin} {
  set iterm [$::block findITerm [get_full_name $pin]]
  set box [$iterm getBBox]
  set dbu [$::block getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc larger_cell {master} {
  if {![regexp {^(.+)x[0-9p]+f?_(.+)$} $master -> family tail]} {
    return ""
  }
  set area [get_property [lindex [get_lib_cells */$master] 0] area]
  set best ""
  set best_area 1e9
  foreach cell [get_lib_cells */${family}x*_$tail] {
    set name [get_property $cell name]
    set cell_area [get_property $cell area]
    if {[get_property $cell dont_use]} continue
    if {$cell_area > $area && $cell_area < $best_area} {
      set best $name
      set best_area $cell_area
    }
  }
  return $best
}

for {set pass 1} {$pass <= 3} {incr pass} {
  set violators [slew_violators]
  puts "slew repair pass $pass: [llength $violators] pins over the limit"
  if {![llength $violators]} break
  set drivers {}
  foreach name $violators {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  foreach name [dict keys $drivers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      puts "slew repair: $name is no cell that can be sized"
      continue
    }
    set master [[$inst getMaster] getName]
    set larger [larger_cell $master]
    if {$larger eq ""} {
      set net [get_nets -of_objects [get_pins -of_objects [get_cells $name] -filter "direction == output"]]
      set points [list [pin_point [get_pins -of_objects $net -filter "direction == output"]]]
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        lappend points [pin_point $load]
      }
      set x [expr {([lindex $points 0 0] + [tcl::mathop::+ {*}[lmap point [lrange $points 1 end] {lindex $point 0}]] / ([llength $points] - 1)) / 2.0}]
      set y [expr {([lindex $points 0 1] + [tcl::mathop::+ {*}[lmap point [lrange $points 1 end] {lindex $point 1}]] / ([llength $points] - 1)) / 2.0}]
      insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -net $net -location [list $x $y] -buffer_name slew_eco
      puts "slew repair: $name ($master) has no larger size, buffer at [format {%.1f %.1f} $x $y] um"
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $larger]
    puts "slew repair: $name $master -> $larger"
  }
}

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
