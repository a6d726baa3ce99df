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
# A level may buffer its ports ahead of placement, so that no logic is
# drawn to a port across an area closed to it
set ports_buffered 0
if {[info exists ::env(PLACE_BUFFER_PORTS_FIRST)] && $::env(PLACE_BUFFER_PORTS_FIRST)} {
  buffer_ports
  set ports_buffered 1
}

set_case_analysis 0 [get_ports $::env(SETUP_STATIC_PORTS)]
set placement_options [list -timing_driven -density $::env(PLACE_DENSITY)]
if {[info exists ::env(PLACE_KEEP_RESIZE)]} {
  lappend placement_options -keep_resize_below_overflow $::env(PLACE_KEEP_RESIZE)
}
global_placement {*}$placement_options
if {[info exists ::env(PLACE_FIRST_DEF)]} {
  write_def $::env(RESULTS_DIR)/$::env(PLACE_FIRST_DEF)
}

# Chains follow the first placement, then the cells settle with them
source $::env(FLOW_DIR)/scripts/scan_stitch.tcl
global_placement -incremental {*}$placement_options
unset_case_analysis [get_ports $::env(SETUP_STATIC_PORTS)]

# Sign-off wants a buffer between every switching port and the logic. A
# level opts in with PLACE_BUFFER_PORTS.
if {[info exists ::env(PLACE_BUFFER_PORTS)] && $::env(PLACE_BUFFER_PORTS) && !$ports_buffered} {
  buffer_ports
}

# A level may stand a buffer beside the pin of each data input
if {[info exists ::env(PLACE_INPUT_CELLS)] && $::env(PLACE_INPUT_CELLS)} {
  source $::env(FLOW_DIR)/scripts/input_cells.tcl
}

# A level may lay trees of its own for long nets ahead of repair
if {[info exists ::env(PLACE_TREES)]} {
  source $::env(PLACE_TREES)
}

# Slew, load and fanout first, then setup on the placed wires. Hold waits
# for the clock tree.
estimate_parasitics -placement
if {[info exists ::env(PLACE_REPAIR_DONT_USE)]} {
  set_dont_use [get_lib_cells $::env(PLACE_REPAIR_DONT_USE)]
}
repair_design
set report_name $::env(STAGE_NAME)_before_repair
source $::env(FLOW_DIR)/scripts/report_placed.tcl
# A level may narrow setup repair at placement (PLACE_SETUP_ARGS)
set setup_args [expr {[info exists ::env(PLACE_SETUP_ARGS)] ? $::env(PLACE_SETUP_ARGS) : {}}]
repair_setup $::env(PLACE_SETUP_MARGIN) {*}$setup_args

# Buffers and cells that repair put inside a region join it, so that legal
# placement does not move them out; only port buffers join an exclusive one
if {[info exists ::env(PLACE_REGION_BUFFERS)] && $::env(PLACE_REGION_BUFFERS)} {
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach region [$block getRegions] {
      if {[$region getRegionType] eq "EXCLUSIVE" && ![regexp {^(input|output)\d+$} [$inst getName]]} {
        continue
      }
      foreach region_box [$region getBoundaries] {
        if {$x >= [$region_box xMin] && $x <= [$region_box xMax] && $y >= [$region_box yMin] && $y <= [$region_box yMax]} {
          [lindex [$region getGroups] 0] addInst $inst
          incr joined
          break
        }
      }
      if {[$inst getGroup] ne "NULL"} {
        break
      }
    }
  }
  puts "regions: $joined cells from repair joined the region that they stand in"
}
detailed_placement
check_placement -verbose
if {[info exists ::env(PLACE_INPUT_CELLS)] && $::env(PLACE_INPUT_CELLS)} {
  hold_input_cells
}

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

# A level may hold the cells of its data inputs beside their pins
if {[info exists ::env(PLACE_INPUT_CELL_DISTANCE)]} {
  source $::env(FLOW_DIR)/scripts/check_input_cells.tcl
  check_input_cells
}

set report_name $::env(STAGE_NAME)
source $::env(FLOW_DIR)/scripts/report_placed.tcl
source $::env(FLOW_DIR)/scripts/save.tcl
