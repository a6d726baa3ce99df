# ============================================================================
# trees.tcl : buffer trees of the top's long nets, laid before repair
# ============================================================================

# Repair buffers a net one load at a time, which gave about eight buffers
# to each bit of the bank write data. These nets get their trees here, from
# the placed cells, and repair then mends only what they leave.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc pin_place {iterm} {
  global dbu
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc centroid {iterms} {
  set sx 0.0
  set sy 0.0
  foreach iterm $iterms {
    lassign [pin_place $iterm] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  list [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]
}

# One buffer for a group of loads, at a given place or their centroid
set tree_count [dict create]
proc group_buffer {kind cell iterms {place {}}} {
  global tree_count
  if {![llength $place]} {
    set place [centroid $iterms]
  }
  dict incr tree_count $kind
  insert_buffer -buffer_cell $cell -load_pins [lmap iterm $iterms {pin_name $iterm}] \
    -location $place -buffer_name ${kind}_tree -net_name ${kind}_tree
}

# ============================================================================
# Bus nets: a buffer at each far group of loads, and one at the driver
# ============================================================================

# Loads are grouped by the macro or block that they reach, in GROUP_OF; a
# group further than FAR um from the driver gets a buffer of its own at the
# place that PLACE_OF gives, and the driver then drives through one buffer.
# The write data's groups all get one, since the banks' pins want 227 ps.
proc bus_trees {kind nets group_of place_of far cell root_cell} {
  foreach net $nets {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [pin_place $driver] dx dy
    set groups [dict create]
    foreach iterm [loads_of $net] {
      set group [{*}$group_of $iterm]
      if {$group ne ""} {
        dict lappend groups $group $iterm
      }
    }
    # With PLACE_TREE_CHAIN, the groups on each side of the driver form a
    # chain outward: each group's buffer drives its own loads and the next
    # group's buffer, so that no wire runs past a group to a farther one
    set far_groups {}
    dict for {group iterms} $groups {
      set place [{*}$place_of $group $iterms]
      lassign $place gx gy
      if {abs($gx - $dx) + abs($gy - $dy) > $far} {
        lappend far_groups [list $gx $group $iterms $place]
      }
    }
    if {[info exists ::env(PLACE_TREE_CHAIN)] && $::env(PLACE_TREE_CHAIN)} {
      set west {}
      set east {}
      foreach g $far_groups {
        if {[lindex $g 0] < $dx} { lappend west $g } else { lappend east $g }
      }
      # outermost first
      set west [lsort -real -index 0 -increasing $west]
      set east [lsort -real -index 0 -decreasing $east]
      foreach side [list $west $east] {
        set outer {}
        foreach g $side {
          lassign $g gx group iterms place
          set loads [lmap iterm $iterms {pin_name $iterm}]
          if {$outer ne ""} {
            lappend loads "[get_full_name $outer]/A"
          }
          dict incr ::tree_count $kind
          set outer [insert_buffer -buffer_cell $cell -load_pins $loads \
            -location $place -buffer_name ${kind}_tree -net_name ${kind}_tree]
        }
      }
    } else {
      foreach g $far_groups {
        lassign $g gx group iterms place
        group_buffer $kind $cell $iterms $place
      }
    }
    insert_buffer -buffer_cell $root_cell -net [$net getName] -location [list $dx $dy] \
      -buffer_name ${kind}_root -net_name ${kind}_root
    dict incr ::tree_count $kind
  }
}

# ============================================================================
# Bank write data
# ============================================================================

# Each bit reaches the eight banks' wd_in pins, two in each pair's pin
# channel; the far pairs get a buffer at their channel's mouth.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
    lappend banks $inst
  }
}
set banks [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $banks]
set mouths {}
for {set pair 0} {$pair < 4} {incr pair} {
  set west [[lindex $banks [expr {2 * $pair}]] getBBox]
  set east [[lindex $banks [expr {2 * $pair + 1}]] getBBox]
  dict set bank_pair [[lindex $banks [expr {2 * $pair}]] getName] $pair
  dict set bank_pair [[lindex $banks [expr {2 * $pair + 1}]] getName] $pair
  lappend mouths [list [expr {([$west xMax] + [$east xMin]) / 2.0 / $dbu}] \
                       [expr {[$west yMin] / double($dbu) - $::env(PLACE_TREE_MOUTH_DEPTH)}]]
}
proc write_group {iterm} {
  global bank_pair
  set name [[$iterm getInst] getName]
  if {[dict exists $bank_pair $name] && [string match wd_in* [[$iterm getMTerm] getName]]} {
    return [dict get $bank_pair $name]
  }
  return ""
}
proc write_place {pair iterms} {
  global mouths
  lindex $mouths $pair
}

# Nets by their loads, since an inverter may stand between a register and
# the bus
proc nets_with_loads {group_of} {
  global block
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [{*}$group_of $iterm] ne ""} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}
set write_nets [nets_with_loads write_group]
bus_trees write_data $write_nets write_group write_place $::env(PLACE_TREE_WRITE_FAR) \
  $::env(PLACE_TREE_CELL) $::env(PLACE_TREE_ROOT_CELL)

# ============================================================================
# Lane read bus
# ============================================================================

# Each bit of dispatch's bus register reaches one rbus_data pin of every
# lane; the far lanes get a buffer beside their pin.
proc lane_group {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "dcmp_lane" && [string match rbus_* [[$iterm getMTerm] getName]]} {
    return [$inst getName]
  }
  return ""
}
proc lane_place {lane iterms} {
  lassign [centroid $iterms] x y
  list $x [expr {$y + 1.0}]
}
set bus_nets [nets_with_loads lane_group]
bus_trees read_bus $bus_nets lane_group lane_place $::env(PLACE_TREE_BUS_FAR) \
  $::env(PLACE_TREE_CELL) $::env(PLACE_TREE_ROOT_CELL)

# ============================================================================
# Lane outputs to the top's ports
# ============================================================================

# A lane's chain outputs leave on its north edge and run round the lane to
# the top's south pins, a load of about 21 fF on the lane's small output
# buffer. The lane's timing view then reads up to 4.6 ps later than the
# lane's netlist, and the top's model strays from flat timing by more than
# 2 ps, so each such net gets a buffer beside the lane's pin.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dcmp_lane"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set to_port [llength [$net getBTerms]]
    foreach load [loads_of $net] {
      if {[regexp {^output\d+$} [[$load getInst] getName]]} {
        set to_port 1
      }
    }
    if {!$to_port} {
      continue
    }
    lassign [pin_place $iterm] x y
    insert_buffer -buffer_cell $::env(PLACE_TREE_LANE_OUT_CELL) -net [$net getName] \
      -location [list $x [expr {$y + 1.0}]] -buffer_name lane_out_root -net_name lane_out_root
    dict incr tree_count lane_out
  }
}

# ============================================================================
# Scan enable
# ============================================================================

# scan_en is held in func and settles within the 10 ns shift period, so
# its tree is built for slew and load alone: a leaf buffer for each tile of
# PLACE_TREE_SCAN_TILE um, with at most PLACE_TREE_SCAN_FANOUT loads, and a second level
# of buffers, each for a group of PLACE_TREE_SCAN_FANOUT leaves, driven from the
# port's buffer.
set scan_net [[[$block findBTerm scan_en] getNet] getName]
set port_net [$block findNet $scan_net]
foreach iterm [loads_of $port_net] {
  if {[regexp {^input\d+$} [[$iterm getInst] getName]]} {
    set port_net [[[$iterm getInst] findITerm Y] getNet]
  }
}
proc tiles {iterms size} {
  set tiles [dict create]
  foreach iterm $iterms {
    lassign [pin_place $iterm] x y
    dict lappend tiles [list [expr {int($x / $size)}] [expr {int($y / $size)}]] $iterm
  }
  return $tiles
}
set leaves {}
set fanout $::env(PLACE_TREE_SCAN_FANOUT)
dict for {tile iterms} [tiles [loads_of $port_net] $::env(PLACE_TREE_SCAN_TILE)] {
  for {set first 0} {$first < [llength $iterms]} {incr first $fanout} {
    set part [lrange $iterms $first [expr {$first + $fanout - 1}]]
    set leaf [group_buffer scan_leaf $::env(PLACE_TREE_SCAN_LEAF_CELL) $part]
    lappend leaves $leaf
  }
}
set leaf_inputs [lmap leaf $leaves {[$block findInst [get_full_name $leaf]] findITerm A}]
dict for {tile iterms} [tiles $leaf_inputs [expr {$::env(PLACE_TREE_SCAN_TILE) * 4}]] {
  for {set first 0} {$first < [llength $iterms]} {incr first $fanout} {
    group_buffer scan_trunk $::env(PLACE_TREE_SCAN_TRUNK_CELL) [lrange $iterms $first [expr {$first + $fanout - 1}]]
  }
}

# Repair keeps to the fanout limit of the flow, which this tree passes by
# design, so its nets are left as they are
foreach inst [$block getInsts] {
  if {[string match scan_*_tree* [$inst getName]]} {
    set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
  }
}

dict for {kind count} $tree_count {
  puts "trees: $count $kind buffers"
}
