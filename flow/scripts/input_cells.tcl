# ============================================================================
# input_cells.tcl : a buffer beside the pin of every data input
# ============================================================================

# The level's timing model reads an input's slew through the wire from the
# pin to the first cell as if that wire were not there, so each data input
# drives one buffer beside its pin. The port's own buffer is moved there,
# or one is inserted where the pin drives other cells (a scan input that
# the chains join straight to a flop). The model follows the slew at a
# clock port, so clock ports are left to the tree.

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# Port buffers are named inputN; an inserted one takes the next free N
set next_index 0
foreach inst [$block getInsts] {
  if {[regexp {^input(\d+)$} [$inst getName] -> index] && $index >= $next_index} {
    set next_index [expr {$index + 1}]
  }
}
set master [[ord::get_db] findMaster $::env(PLACE_INPUT_CELL)]
if {$master eq "NULL"} {
  error "input cells: no cell $::env(PLACE_INPUT_CELL)"
}

# The pin's centre pulled into the core by the cell's size
proc beside_pin {bterm inst} {
  global core
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set master [$inst getMaster]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  list $x $y
}

# A buffer beside a pin joins the region round the pin now, because setup
# repair may size it past the core's edge, where its centre no longer lies
# in the region and legal placement would move it out
proc join_region {inst x y} {
  global block
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        [lindex [$region getGroups] 0] addInst $inst
        return
      }
    }
  }
}

set moved 0
set inserted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {![llength $loads]} {
    continue
  }
  set first [[lindex $loads 0] getInst]
  if {[llength $loads] == 1 && [regexp {^input\d+$} [$first getName]]} {
    set inst $first
    incr moved
  } else {
    set name "input$next_index"
    incr next_index
    set inst [odb::dbInst_create $block $master $name]
    set out_net [odb::dbNet_create $block "${name}_net"]
    if {$inst eq "NULL" || $out_net eq "NULL"} {
      error "input cells: cannot create $name for [$bterm getName]"
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $out_net
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $out_net
    incr inserted
  }
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    $group removeInst $inst
  }
  lassign [beside_pin $bterm $inst] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  join_region $inst $x $y
}
puts "input cells: $moved port buffers moved beside their pins, $inserted buffers inserted there"

# Later legal placements would move these cells aside for clock and hold
# buffers, and hold repair would buffer the port's net away from the pin,
# so after legal placement the cells are fixed and the net is kept as it
# is. Hold buffers then go behind the pin buffer.
proc hold_input_cells {} {
  global block clock_ports
  set held 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        [$iterm getInst] setPlacementStatus FIRM
        incr held
      }
    }
    $net setDoNotTouch 1
  }
  puts "input cells: $held cells held beside their pins"
}

