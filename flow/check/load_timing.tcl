# ============================================================================
# load_timing.tcl : flat netlist, parasitics and constraints of one mode
# ============================================================================

# Liberty groups that the kit places on output pins fill the log
suppress_msg 1212

# ============================================================================
# Views and netlists
# ============================================================================

foreach lib $::env(MEASURE_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(MEASURE_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(MEASURE_TOP)

# ============================================================================
# Constraints of the mode
# ============================================================================

# The SDC reads the mode from the environment, and its port budgets count
# from the built tree's mean arrival, which needs the parasitics first
read_spef $::env(MEASURE_SPEF)
foreach {name value} $::env(MEASURE_VARS) {
  set ::env($name) $value
  set ::$name $value
}
set ::clock_tree_built 1
foreach sdc $::env(MEASURE_SDC) {
  source $sdc
}

# The SDC's loads reach the reduced nets only through a second read
read_spef $::env(MEASURE_SPEF)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation

# ============================================================================
# Annotation
# ============================================================================

# Leaf pins on a net, through the hierarchy
proc leaf_pins {net} {
  set pins {}
  set iterator [$net connected_pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {![get_property $pin is_hierarchical]} {
      lappend pins $pin
    }
  }
  $iterator finish
  return $pins
}

# Every driver with a load must have its parasitics. Outputs that drive
# nothing, such as a full adder's unused carry, have none in the SPEF.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated} $annotation]} {
  error "load_timing: the parasitic annotation report was not read"
}
set missing {}
set unloaded 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  # An output left open has no net, and the timer names that NULL
  if {$net eq "NULL"} {
    incr unloaded
  } elseif {![llength $net]} {
    lappend missing $name
  } elseif {[llength [leaf_pins $net]] > 1} {
    lappend missing $name
  } else {
    incr unloaded
  }
}
if {[llength $missing]} {
  error "load_timing: [llength $missing] drivers with loads have no parasitics: [lrange $missing 0 5]"
}
puts "load_timing: $::env(MEASURE_TOP) linked, every loaded driver annotated ($unloaded drive no load)"
