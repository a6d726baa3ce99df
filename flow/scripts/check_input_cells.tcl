# ============================================================================
# check_input_cells.tcl : each data input's cells stand beside its pin
# ============================================================================

# Every cell that a data input drives must stand within
# PLACE_INPUT_CELL_DISTANCE um of the pin, centre to pin centre, by x plus y
# (see input_cells.tcl for the reason). Clock ports are left out, and a
# port that drives no cell has nothing to check. The stage fails otherwise,
# naming the farthest cells.

proc check_input_cells {} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set limit $::env(PLACE_INPUT_CELL_DISTANCE)
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set checked 0
  set far {}
  set worst 0.0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
      error "input cells: [$bterm getName] has no pin shape"
    }
    set box [[lindex $pins 0] getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set py [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set loaded 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loaded
      set inst [$iterm getInst]
      set cell [$inst getBBox]
      set distance [expr {abs(([$cell xMin] + [$cell xMax]) / 2.0 / $dbu - $px) \
                        + abs(([$cell yMin] + [$cell yMax]) / 2.0 / $dbu - $py)}]
      set worst [expr {max($worst, $distance)}]
      if {$distance > $limit} {
        lappend far [list $distance [$bterm getName] [$inst getName] [[$inst getMaster] getName]]
      }
    }
    if {$loaded} {
      incr checked
    }
  }
  if {!$checked} {
    error "input cells: no data input drives a cell"
  }
  if {[llength $far]} {
    foreach item [lrange [lsort -real -decreasing -index 0 $far] 0 9] {
      lassign $item distance port name master
      puts [format "input cells: %s drives %s (%s) %.1f um from its pin" $port $name $master $distance]
    }
    error [format "input cells: %d cells of data inputs stand more than %s um from their pin (farthest %.1f um)" \
             [llength $far] $limit $worst]
  }
  puts [format "input cells: the cells of %d data inputs stand within %.1f um of their pins (limit %s um)" \
          $checked $worst $limit]
}
