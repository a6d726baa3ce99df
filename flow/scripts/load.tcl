# ============================================================================
# load.tcl : kit views, design and constraints of one stage
# ============================================================================

set_thread_count $::env(NUM_CORES)

# ----------------------------------------------------------------------------
# Views and design
# ----------------------------------------------------------------------------

# One corner, or in one session the corners that repair works on
set corners slow
if {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
if {[info exists ::env(CORNER)]} {
  set corners $::env(CORNER)
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib $::env([string toupper $corners]_LIB_FILES) {
    read_liberty $lib
  }
}

if {[info exists ::env(STAGE_INPUT)]} {
  read_db $::env(STAGE_INPUT)
} else {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN_NAME)
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# A query in the SDC that matches nothing stops the stage, because the
# constraint it carries would silently time nothing. Each name of a list is
# held to this on its own. Stages after the clock tree read the SDC again
# with clock_tree_built set, so that port budgets follow the tree.
proc read_constraints {} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::sdc_query_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::sdc_query_QUERY {*}$args]
      if {"-quiet" in $args} {
        return $found
      }
      if {"-of_objects" in $args || "-filter" in $args} {
        if {![llength $found]} {
          error "constraint query 'QUERY $args' matches nothing"
        }
        return $found
      }
      foreach name [lindex $args end] {
        if {![llength [::sdc_query_QUERY {*}[lrange $args 0 end-1] [list $name]]]} {
          error "constraint query 'QUERY $name' matches nothing"
        }
      }
      return $found
    }]
  }
  set sdc_file $::env(SDC_FILE)
  if {[info exists ::env(STAGE_SDC)]} {
    set sdc_file $::env(STAGE_SDC)
  }
  catch {uplevel #0 [list read_sdc $sdc_file]} message options
  foreach query $queries {
    rename ::$query {}
    rename ::sdc_query_$query ::$query
  }
  return -options $options $message
}

if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
}
read_constraints

# An endpoint without a constraint stops the floorplan and the placement
proc check_constrained {} {
  with_output_to_variable gaps { check_setup -verbose -unconstrained_endpoints }
  if {[string trim $gaps] ne ""} {
    puts $gaps
    error "unconstrained endpoints"
  }
}

source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# Layers need tracks, which the floorplan makes
proc set_flow_layers {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                     -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
if {[llength [[ord::get_db_block] getTrackGrids]]} {
  set_flow_layers
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Setup is repaired with the static test inputs held low, as the func mode
# holds them. Free, scan_en ends on a 1 ns bound at every scan flop that no
# mode times, and repair spent most of its passes on those paths.
proc repair_setup {margin args} {
  set static_ports [get_ports $::env(SETUP_STATIC_PORTS)]
  set_case_analysis 0 $static_ports
  repair_timing -setup -setup_margin $margin {*}$args
  unset_case_analysis $static_ports
}

# Hold is repaired with scan_en free, so that the shift paths are held too.
# The kit's hold buffers, barred elsewhere, give more delay for their area
# than chains of plain buffers.
proc repair_hold {margin} {
  unset_dont_use $::env(HOLD_BUFFER_CELLS)
  repair_timing -hold -hold_margin $margin -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)
  set_dont_use $::env(HOLD_BUFFER_CELLS)
}
