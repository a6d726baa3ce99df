# ============================================================================
# ahb_error.tcl : AHB-Lite error response patched into the routed top
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return "NULL"
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc mean {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]
}

# Mean place of the cells on a net
proc net_place {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [centre [$iterm getInst]]
  }
  mean $points
}

# ============================================================================
# Patched netlist
# ============================================================================

# Every cell of the synthesized netlist of the patched RTL, and the driver
# of every net
set netlist_file [open $::env(ECO_NETLIST)]
set text [read $netlist_file]
close $netlist_file

set cells [dict create]
set drivers [dict create]
set outputs_of [dict create]
foreach statement [split [string map [list ";" \x01] $text] \x01] {
  if {![regexp {^\s*(\w+)\s+\\?(\S+)\s*\((.*)\)\s*$} $statement -> master_name name body]} continue
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} continue
  if {![dict exists $outputs_of $master_name]} {
    set outputs {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "OUTPUT"} {
        lappend outputs [$mterm getName]
      }
    }
    dict set outputs_of $master_name $outputs
  }
  set pins [dict create]
  foreach {- pin net} [regexp -all -inline {\.(\w+)\(\s*([^()\s]+)\s*\)} $body] {
    dict set pins $pin $net
    if {$pin in [dict get $outputs_of $master_name]} {
      dict set drivers $net [list $name $pin]
    }
  }
  dict set cells $name [dict create master $master_name pins $pins]
}
unset text
puts "eco: [dict size $cells] cells read from [file tail $::env(ECO_NETLIST)]"

# ============================================================================
# Cone of the new registers and ports
# ============================================================================

# Back from the new registers' inputs and the changed ports to ports and
# registers. Every gate on the way is copied, also where the layout holds
# an equal one, since gate names differ between the two netlists.
set new_registers $::env(ECO_REGISTERS)
set queue {}
foreach register $new_registers {
  if {![dict exists $cells $register]} {
    error "eco: register $register is not in $::env(ECO_NETLIST)"
  }
  lappend queue [dict get $cells $register pins D]
}
lappend queue {*}$::env(ECO_PORTS)

set gates {}
set input_ports {}
set old_registers {}
set seen [dict create]
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $seen $net]} continue
  dict set seen $net 1
  if {![dict exists $drivers $net]} {
    if {[$block findBTerm $net] eq "NULL"} {
      error "eco: net $net has no driver and is no port"
    }
    lappend input_ports $net
    continue
  }
  lassign [dict get $drivers $net] name
  set master_name [dict get $cells $name master]
  if {[string match DFF* $master_name]} {
    if {$name ni $new_registers} {
      lappend old_registers $name
    }
    continue
  }
  lappend gates $name
  dict for {pin input} [dict get $cells $name pins] {
    if {$pin ni [dict get $outputs_of $master_name]} {
      lappend queue $input
    }
  }
}
puts "eco: cone of [llength $gates] gates and [llength $new_registers] registers,\
  from [llength $input_ports] ports and [llength $old_registers] registers"

# ============================================================================
# Layout nets of the cone's ends
# ============================================================================

set layout_net [dict create]

# Each changed port keeps its buffer, which takes the cone's output in place
# of the tie cell behind it
set tie_cells {}
foreach port $::env(ECO_PORTS) {
  set buffer [net_driver [[$block findBTerm $port] getNet]]
  if {$buffer eq "NULL" || ![string match BUF* [[[$buffer getInst] getMaster] getName]]} {
    error "eco: port $port is not driven by a buffer"
  }
  set net [[[$buffer getInst] findITerm A] getNet]
  set tie [net_driver $net]
  if {$tie eq "NULL" || ![string match TIE* [[[$tie getInst] getMaster] getName]]} {
    error "eco: the buffer of port $port is not driven by a tie cell"
  }
  lappend tie_cells [$tie getInst]
  dict set layout_net $port $net
}

# Registers that stay are found by name, with the same output pin
foreach name $old_registers {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: register $name is not in the layout"
  }
  foreach {net driver} $drivers {
    if {[lindex $driver 0] eq $name} {
      dict set layout_net $net [[$inst findITerm [lindex $driver 1]] getNet]
    }
  }
}

# An input port may reach the logic through a tree of buffers. Each of its
# nets is a candidate, and the one nearest to the new cells is taken below.
proc buffered_nets {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "A"} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      lappend found $output
      lappend queue $output
    }
  }
  if {![llength $found]} {
    return [list $net]
  }
  return $found
}

set port_candidates [dict create]
foreach port $input_ports {
  dict set port_candidates $port [buffered_nets [[$block findBTerm $port] getNet]]
}

# ============================================================================
# Scan chain of the register slave
# ============================================================================

# From a net through buffers and inverters to the next scan input or scan
# output port. Each net found keeps the net and input pin it came through.
proc scan_next {start} {
  set came [dict create [$start getName] {}]
  set queue [list $start]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        return [list port $bterm [scan_path $came $net]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master_name] && $pin eq "SI"} {
        return [list flop $inst [scan_path $came $net]]
      }
      if {[regexp {^(BUF|HB|INV)} $master_name] && $pin eq "A"} {
        set output [[$inst findITerm Y] getNet]
        if {![dict exists $came [$output getName]]} {
          dict set came [$output getName] [list $net $iterm]
          lappend queue $output
        }
      }
    }
  }
  error "eco: scan path from [$start getName] ends nowhere"
}

# The hops from the start: a net and the buffer input that it feeds
proc scan_path {came net} {
  set hops {}
  while {[dict get $came [$net getName]] ne ""} {
    lassign [dict get $came [$net getName]] previous iterm
    set hops [linsert $hops 0 [list $previous $iterm]]
    set net $previous
  }
  return $hops
}

set chain $::env(ECO_SCAN_CHAIN)
set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
set chain_flops {}
while 1 {
  lassign [scan_next $net] kind object hops
  if {$kind eq "port"} break
  lappend chain_flops $object
  set net [[$object findITerm QN] getNet]
}
if {[$object getName] ne "scan_out\[$chain\]"} {
  error "eco: chain $chain ends at [$object getName]"
}
puts "eco: chain $chain holds [llength $chain_flops] flops, last [[lindex $chain_flops end] getName]"

# ============================================================================
# Places of the new cells
# ============================================================================

# The new cells start at the middle of the port buffers and the first
# buffered net of each input, each input then takes its net nearest to that
# point, and each cell moves to the mean place of its nets' other cells.
set anchors {}
foreach port $::env(ECO_PORTS) {
  lappend anchors [net_place [dict get $layout_net $port]]
}
dict for {port candidates} $port_candidates {
  lappend anchors [net_place [lindex $candidates 0]]
}
set start [mean $anchors]

dict for {port candidates} $port_candidates {
  set best ""
  foreach net $candidates {
    set place [net_place $net]
    if {$best eq "" || [distance $place $start] < $best_distance} {
      set best $net
      set best_distance [distance $place $start]
    }
  }
  dict set layout_net $port $best
}

set new_cells [concat $gates $new_registers]
set cells_on [dict create]
foreach name $new_cells {
  dict for {pin net} [dict get $cells $name pins] {
    if {$pin ne "CLK"} {
      dict lappend cells_on $net $name
    }
  }
}
set fixed_place [dict create]
dict for {net layout} $layout_net {
  set points {}
  foreach iterm [$layout getITerms] {
    if {[$iterm getInst] ni $tie_cells} {
      lappend points [centre [$iterm getInst]]
    }
  }
  if {[llength $points]} {
    dict set fixed_place $net [mean $points]
  }
}

# The new cells stay in the region that ECO_REGION names, whose rows the
# release left to fill, so that they displace nothing and crowd no wires.
# They join its group too, because the legalizer leaves a region's rows to
# the group's own cells.
set region_group [$block findGroup $::env(ECO_REGION)]
set bounds [lindex [[$block findRegion $::env(ECO_REGION)] getBoundaries] 0]
set region_box [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]
set region_edge [expr {2 * [$block getDbUnitsPerMicron]}]

proc inside {point} {
  global region_box region_edge
  lassign $region_box x_min y_min x_max y_max
  lassign $point x y
  set edge $region_edge
  list [expr {min(max($x, $x_min + $edge), $x_max - $edge)}] [expr {min(max($y, $y_min + $edge), $y_max - $edge)}]
}

proc spread {names} {
  global cells cells_on fixed_place place
  for {set round 0} {$round < 50} {incr round} {
    foreach name $names {
      set points {}
      dict for {pin net} [dict get $cells $name pins] {
        if {$pin eq "CLK"} continue
        if {[dict exists $fixed_place $net]} {
          lappend points [dict get $fixed_place $net]
        }
        foreach other [dict get $cells_on $net] {
          if {$other ne $name} {
            lappend points [dict get $place $other]
          }
        }
      }
      dict set place $name [inside [mean $points]]
    }
  }
}

set place [dict create]
foreach name $new_cells {
  dict set place $name $start
}
spread $new_cells

# The new flops go beside the chain's flop nearest to them, whose clock leaf
# and scan enable net they take, so that the leaf gains little wire. The
# gates then settle around them.
set middle [mean [lmap name $new_registers {dict get $place $name}]]
set neighbour [lindex $chain_flops 0]
foreach flop $chain_flops {
  if {[distance [centre $flop] $middle] < [distance [centre $neighbour] $middle]} {
    set neighbour $flop
  }
}
foreach name $new_registers {
  dict set place $name [inside [centre $neighbour]]
}
spread $gates

# ============================================================================
# Edits
# ============================================================================

remove_fillers
global_route -start_incremental

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus]]
}

foreach tie $tie_cells {
  puts "eco: tie cell [$tie getName] removed"
  odb::dbInst_destroy $tie
}

# Gates keep their synthesized cell under a prefixed name. Registers keep
# their names and become the scan flops that the flow swaps in for them,
# at twice the drive at least: a scan flop's one output also carries the
# scan link, which synthesis did not see, and at x1 the second flop's
# output net missed the slew limit at SS by up to 10 ps.
set layout_inst [dict create]
foreach name $new_cells {
  set master_name [dict get $cells $name master]
  if {$name in $new_registers} {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
      error "eco: register $name is a $master_name, which has no scan twin"
    }
    set master_name SDFHx[expr {max($drive, 2)}]_ASAP7_75t_$vt
    set inst_name $name
  } else {
    set inst_name $::env(ECO_CELL_PREFIX)[string trim $name _]
  }
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $inst_name]
  lassign [dict get $place $name] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  $region_group addInst $inst
  dict set layout_inst $name $inst
}

# Nets of the cone that the layout lacks are made under the prefix
dict for {name inst} $layout_inst {
  dict for {pin net} [dict get $cells $name pins] {
    if {$pin eq "CLK"} continue
    if {![dict exists $layout_net $net]} {
      dict set layout_net $net [odb::dbNet_create $block $::env(ECO_CELL_PREFIX)[string trim $net _]]
    }
    [$inst findITerm $pin] connect [dict get $layout_net $net]
  }
}

foreach name $new_registers {
  set inst [dict get $layout_inst $name]
  [$inst findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
}
puts "eco: clock and scan enable as on [$neighbour getName]"

# Only the new cells move into legal sites
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  lassign [dict get $before $name] location status
  if {[$inst getLocation] ne $location} {
    error "eco: $name moved from $location to [$inst getLocation]"
  }
  $inst setPlacementStatus $status
}
check_placement -verbose
foreach name $new_cells {
  set inst [dict get $layout_inst $name]
  puts [format "eco: %-36s %-24s at %s" [$inst getName] [[$inst getMaster] getName] [$inst getLocation]]
}

# ----------------------------------------------------------------------------
# Scan chain
# ----------------------------------------------------------------------------

# The new flops go ahead of the scan output, cut into the buffers behind
# the chain's last flop where they serve the scan path alone and lie
# nearest. The scan output keeps its buffer.
set first [dict get $layout_inst [lindex $new_registers 0]]
set last  [dict get $layout_inst [lindex $new_registers end]]
set cut ""
for {set k 0} {$k < [llength $hops]} {incr k} {
  lassign [lindex $hops $k] net iterm
  set alone 1
  foreach later [lrange $hops $k+1 end] {
    if {[llength [[lindex $later 0] getITerms]] != 2} {
      set alone 0
    }
  }
  if {!$alone} continue
  set cost [expr {[distance [net_place $net] [centre $first]] + [distance [centre [$iterm getInst]] [centre $last]]}]
  if {$cut eq "" || $cost < $cut_cost} {
    set cut [list $net $iterm]
    set cut_cost $cost
  }
}
if {$cut eq ""} {
  error "eco: no buffer behind chain $chain serves the scan path alone"
}
lassign $cut cut_net cut_iterm
$cut_iterm disconnect
set net $cut_net
foreach name $new_registers {
  set inst [dict get $layout_inst $name]
  [$inst findITerm SI] connect $net
  set net [[$inst findITerm QN] getNet]
}
$cut_iterm connect $net
puts "eco: chain $chain cut at [$cut_net getName] ahead of [[$cut_iterm getInst] getName]"

# ============================================================================
# Route
# ============================================================================

# Every net on a new cell is routed. Those that lost a pin, behind the
# removed tie cells and at the chain's cut, are taken up and laid anew. The
# others keep their wires, and the router adds the branches to the new
# pins: laid anew, they pushed the wires of five neighbours aside.
set touched [dict create]
dict for {name inst} $layout_inst {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
set stripped [list $cut_net]
foreach port $::env(ECO_PORTS) {
  lappend stripped [dict get $layout_net $port]
}
foreach net $stripped {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "eco: [dict size $touched] nets routed, [llength $stripped] of them taken up"

source $::env(FLOW_DIR)/scripts/droute.tcl

# ============================================================================
# Fill and results
# ============================================================================

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

source $::env(FLOW_DIR)/scripts/save.tcl

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(STAGE_NAME).spef
read_spef $::env(RESULTS_DIR)/$::env(STAGE_NAME).spef

set report_parasitics extraction
set report_name $::env(STAGE_NAME)
source $::env(FLOW_DIR)/scripts/report_placed.tcl

# Reset to the ready output, the path that the change adds between ports
report_checks -path_delay max -from [get_ports rst_fab_n] -to [get_ports ahb_hreadyout] \
  -fields {fanout capacitance slew} -digits 1 > $::env(REPORTS_DIR)/$::env(STAGE_NAME)_reset_ready.rpt
