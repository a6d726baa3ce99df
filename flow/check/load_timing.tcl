# ============================================================================
# load_timing.tcl : flat netlist, parasitics and constraints of one mode
# ============================================================================

# Liberty groups that the kit places on output pins fill the log
suppress_msg 1212

# The level's own SPEF, then the block's at each of its instances
set spef_reads [list "" $::env(MEASURE_SPEF)]
if {[info exists ::env(MEASURE_BLOCK_SPEF)]} {
  lappend spef_reads {*}$::env(MEASURE_BLOCK_SPEF)
}
set instances [lmap {instance spef} [lrange $spef_reads 2 end] {set instance}]
foreach {instance spef} $spef_reads {
  if {![file readable $spef]} {
    error "load_timing: cannot read the SPEF of [expr {$instance eq "" ? $::env(MEASURE_TOP) : $instance}], '$spef'"
  }
}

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
# Parasitics
# ============================================================================

# A block's net that meets a top net at a port joins the top net's network
# only if that network exists, so the top is read first. Each file is read
# once, because a second read with -path adds the block's inner nets again.
# The timer drops the coupling capacitance that the block's SPEF puts on its
# port nodes (0.13 fF on a lane output), so a path through a lane's port
# reads a few tenths of a ps fast.
foreach {instance spef} $spef_reads {
  if {$instance eq ""} {
    set read [read_spef $spef]
  } else {
    set read [read_spef -path $instance $spef]
  }
  if {!$read} {
    error "load_timing: $spef was not read"
  }
}

# ============================================================================
# Constraints of the mode
# ============================================================================

# The SDC reads the mode from the environment, and its port budgets count
# from the built tree's mean arrival. Its port loads must come before that
# first timing update, since a load set later drops the port net's
# parasitics.
foreach {name value} $::env(MEASURE_VARS) {
  set ::env($name) $value
  set ::$name $value
}
set ::clock_tree_built 1
foreach sdc $::env(MEASURE_SDC) {
  source $sdc
}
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
set unloaded {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  set owner [lindex [split $name /] 0]
  if {$owner ni $instances} {
    set owner $::env(MEASURE_TOP)
  }
  # An output left open has no net, and the timer names that NULL
  if {$net ne "NULL" && (![llength $net] || [llength [leaf_pins $net]] > 1)} {
    dict lappend missing $owner $name
  } else {
    dict incr unloaded $owner
  }
}

# Drivers without parasitics, counted at the top and in each block instance
if {[dict size $missing]} {
  dict for {owner names} $missing {
    puts "load_timing: $owner has [llength $names] loaded drivers without parasitics, such as [lrange $names 0 3]"
  }
  error "load_timing: loaded drivers without parasitics in [dict keys $missing]"
}
set counts [lmap {owner count} $unloaded {list $owner $count}]
puts "load_timing: $::env(MEASURE_TOP) linked, every loaded driver annotated; drivers of no load: [join $counts {, }]"
