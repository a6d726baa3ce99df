# ============================================================================
# repair_census.tcl : placement repair buffers by limit and net class
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(SET_RC_TCL)

set block [ord::get_db_block]
set out   $::env(CENSUS_DIR)
file mkdir $out

# Names that placement's repairs give their buffers. The name tells no
# limit, since slew, capacitance and fanout repair rebuffer too.
set repair_pattern {^(rebuffer|split|load_slew|max_length|wire|fanout)(\d+)$}

# ============================================================================
# Database by cell type
# ============================================================================

proc cell_kind {inst} {
  global repair_pattern
  set name   [$inst getName]
  set master [$inst getMaster]
  set type   [$master getType]
  if {[$master isBlock]} {
    return "macro or block"
  }
  if {[string match TAPCELL* [$master getName]]} {
    return "tap"
  }
  if {[string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]} {
    return "fill"
  }
  if {[regexp $repair_pattern $name]} {
    return "repair buffer"
  }
  if {[regexp {^(input|output)\d+$} $name]} {
    return "port buffer"
  }
  if {[regexp {_tree\d*$|_root\d*$} $name]} {
    return "tree buffer"
  }
  if {[regexp {^(remap|clone|gate_clone)\d+} $name]} {
    return "repair logic"
  }
  if {[string match TIE* [$master getName]]} {
    return "tie cell"
  }
  return "synthesized"
}

set kinds       [dict create]
set repair_cells [dict create]
set tree_cells   [dict create]
set buffers     {}
foreach inst [$block getInsts] {
  set kind [cell_kind $inst]
  dict incr kinds $kind
  if {$kind eq "repair buffer"} {
    lappend buffers $inst
    dict incr repair_cells [[$inst getMaster] getName]
  }
  if {$kind eq "tree buffer"} {
    regexp {^(.*)_(tree|root)\d*$} [$inst getName] -> tree
    dict incr tree_cells $tree
  }
}
set database_total [llength [$block getInsts]]

# ============================================================================
# Trees: each repair buffer's root driver and its tree's loads
# ============================================================================

proc is_repair {inst} {
  global repair_pattern
  expr {$inst ne "NULL" && [regexp $repair_pattern [$inst getName]]}
}

# The buffer's input net and the driver of that net
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      return [list port [$bterm getName] ""]
    }
  }
  return [list none "" ""]
}

# Root of a buffer: the first driver up the chain that is no repair buffer
proc root_of {inst} {
  set net [input_net $inst]
  while {$net ne "NULL"} {
    lassign [net_driver $net] kind driver pin
    if {$kind eq "inst" && [is_repair $driver]} {
      set net [input_net $driver]
      continue
    }
    return [list $net $kind $driver $pin]
  }
  return [list NULL none "" ""]
}

# Loads of a tree below a net: pins of cells that are no repair buffer
proc tree_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repair $inst]} {
        set below [output_net $inst]
        if {$below ne "NULL"} {
          lappend nets $below
        }
      } else {
        lappend loads [list inst $inst [[$iterm getMTerm] getName]]
      }
    }
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] in {OUTPUT INOUT}} {
        lappend loads [list port [$bterm getName] ""]
      }
    }
  }
  return $loads
}

# Port behind a port buffer, for roots that are input buffers
proc port_behind {inst} {
  set net [input_net $inst]
  if {$net eq "NULL"} {
    return ""
  }
  lassign [net_driver $net] kind driver pin
  if {$kind eq "port"} {
    return $driver
  }
  return ""
}

# ============================================================================
# Net classes
# ============================================================================

# Unit of a hierarchical name, "" for a name that synthesis made up
proc unit_of {name} {
  set parts [split $name .]
  if {![string match u_* [lindex $parts 0]] || [llength $parts] < 2} {
    return ""
  }
  if {[lindex $parts 0] eq "u_reasm" && [llength $parts] > 2} {
    return [join [lrange $parts 0 1] .]
  }
  return [lindex $parts 0]
}

# A cell that synthesis named takes the unit that most of its tree's loads
# are in
proc logic_unit {root loads} {
  set unit [unit_of [$root getName]]
  if {$unit ne ""} {
    return $unit
  }
  # Through cells that synthesis named, forward to the first named ones
  set votes [dict create]
  set front {}
  foreach load $loads {
    lassign $load kind inst pin
    if {$kind eq "inst"} {
      lappend front $inst
    }
  }
  set seen [dict create]
  for {set depth 0} {$depth < 6 && ![dict size $votes] && [llength $front]} {incr depth} {
    set next {}
    foreach inst $front {
      if {[dict exists $seen $inst]} {
        continue
      }
      dict set seen $inst 1
      set load_unit [unit_of [$inst getName]]
      if {$load_unit ne ""} {
        dict incr votes $load_unit
        continue
      }
      set net [output_net $inst]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend next [$iterm getInst]
        }
      }
    }
    set front $next
  }
  if {![dict size $votes]} {
    return "no named unit"
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
}

proc net_class {root_kind root root_pin loads} {
  # the port itself, or the port behind an input buffer
  set port ""
  if {$root_kind eq "port"} {
    set port $root
  } elseif {$root_kind eq "inst" && [regexp {^input\d+$} [$root getName]]} {
    set port [port_behind $root]
  }
  if {$port eq "scan_en"} {
    return "scan enable"
  }

  set scan_only 1
  set into_lane 0
  set read_bus 0
  set bank_write 0
  set bank_other 0
  set to_port 0
  foreach load $loads {
    lassign $load kind inst pin
    if {$kind eq "port"} {
      if {![string match scan_out* $inst]} {
        set scan_only 0
      }
      set to_port 1
      continue
    }
    set master [$inst getMaster]
    set master_name [$master getName]
    if {!(($pin eq "SI" && [string match SDF* $master_name]) || [string match scan_in* $pin])} {
      set scan_only 0
    }
    if {$master_name eq "dcmp_lane"} {
      set into_lane 1
      if {[string match rbus_* $pin]} {
        set read_bus 1
      }
    } elseif {$master_name eq "fakeram7_256x256"} {
      if {[string match wd_in* $pin]} {
        set bank_write 1
      } else {
        set bank_other 1
      }
    } elseif {[regexp {^output\d+$} [$inst getName]]} {
      set to_port 1
    }
  }
  if {$scan_only && [llength $loads]} {
    return "scan chain"
  }
  if {$bank_write} {
    return "bank write data"
  }
  if {$root_kind eq "inst" && ([[$root getMaster] getName] eq "fakeram7_256x256"
                               || [string match u_reasm.u_buf.u_pair* [$root getName]])} {
    return "bank read data"
  }
  if {$bank_other} {
    return "bank address and control"
  }
  if {$read_bus} {
    return "lane read bus"
  }
  if {$into_lane} {
    return "lane other inputs"
  }
  if {$root_kind eq "inst" && [[$root getMaster] getName] eq "dcmp_lane"} {
    return "lane outputs"
  }
  if {$port ne ""} {
    regexp {^[a-z]+} $port prefix
    if {$prefix in {rst}} {
      return "resets"
    }
    return "input ports ($prefix)"
  }
  if {$to_port} {
    return "output ports"
  }
  if {$root_kind ne "inst"} {
    return "undriven"
  }
  if {[string match u_reset.* [$root getName]]} {
    return "resets"
  }
  return "logic of [logic_unit $root $loads]"
}

set root_nets [dict create]
set rows      {}
foreach inst $buffers {
  lassign [root_of $inst] net root_kind root root_pin
  set key [expr {$net eq "NULL" ? "none" : [$net getName]}]
  if {![dict exists $root_nets $key]} {
    set loads [expr {$net eq "NULL" ? {} : [tree_loads $net]}]
    dict set root_nets $key [list [net_class $root_kind $root $root_pin $loads] [llength $loads]]
  }
  regexp $repair_pattern [$inst getName] -> prefix
  lappend rows [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] $key $prefix]
}

# ============================================================================
# Limits that each root net breaks without its buffers
# ============================================================================

# The buffers come out of a copy in memory only; nothing is saved.
set_max_fanout $::env(PLACE_MAX_FANOUT) [current_design]
set breaks [dict create]
remove_buffers {*}[lmap row $rows {lindex $row 0}]
estimate_parasitics -placement
set report $out/unbuffered_limits.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report

set section ""
set file [open $report]
while {[gets $file line] >= 0} {
  switch -regexp -- $line {
    {^max slew}        { set section slew }
    {^max capacitance} { set section capacitance }
    {^max fanout}      { set section fanout }
    {VIOLATED}         {
      set pin_name [lindex $line 0]
      set pin [get_pins -quiet $pin_name]
      if {![llength $pin]} {
        set pin [get_ports -quiet $pin_name]
      }
      if {![llength $pin]} {
        error "repair_census: unread pin '$pin_name' in $report"
      }
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net]} {
        dict set breaks [get_full_name $net] $section 1
      }
    }
  }
}
close $file

# Longest wire that repair leaves unbuffered, and each net's longest reach
# from its driver to a load
set max_wire [rsz::find_max_wire_length]
dict for {net_name class} $root_nets {
  set net [get_nets -quiet $net_name]
  if {[llength $net] && [rsz::max_load_manhatten_distance $net] > $max_wire} {
    dict set breaks $net_name "wire length" 1
  }
}

# A buffer is put down to the first limit that its net breaks unbuffered.
# Nets that break none were buffered for setup, or by slew repair for the
# margin that it keeps against routing.
proc limit_of {net_name prefix} {
  global breaks
  foreach limit {fanout capacitance slew "wire length"} {
    if {[dict exists $breaks $net_name $limit]} {
      return $limit
    }
  }
  if {$prefix eq "load_slew"} {
    return "slew margin"
  }
  return "setup"
}

# ============================================================================
# Report
# ============================================================================

set table  [dict create]
set limits [dict create]
set tsv [open $out/repair_buffers.tsv w]
puts $tsv "name\tmaster\tx_um\ty_um\tclass\tlimit\troot_net"
set dbu [$block getDbUnitsPerMicron]
foreach row $rows {
  lassign $row name master location key prefix
  lassign [dict get $root_nets $key] class load_count
  set limit [limit_of $key $prefix]
  dict incr table "$class\t$limit"
  dict incr limits $limit
  lassign $location x y
  puts $tsv [format "%s\t%s\t%.3f\t%.3f\t%s\t%s\t%s" $name $master \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $class $limit $key]
}
close $tsv

set classes [dict create]
dict for {key count} $table {
  dict incr classes [lindex [split $key \t] 0] $count
}
set limit_names [lsort [dict keys $limits]]

set rpt [open $out/repair_census.rpt w]
puts $rpt "Cells of the database by kind"
set sum 0
foreach kind [lsort [dict keys $kinds]] {
  puts $rpt [format "  %-24s %8d" $kind [dict get $kinds $kind]]
  incr sum [dict get $kinds $kind]
}
puts $rpt [format "  %-24s %8d (database %d)" total $sum $database_total]
puts $rpt ""
puts $rpt "Repair buffers by cell type"
set sum 0
foreach master [lsort [dict keys $repair_cells]] {
  puts $rpt [format "  %-24s %8d" $master [dict get $repair_cells $master]]
  incr sum [dict get $repair_cells $master]
}
puts $rpt [format "  %-24s %8d" total $sum]
puts $rpt ""
puts $rpt "Buffers of the level's own trees, laid before repair"
set sum 0
foreach tree [lsort [dict keys $tree_cells]] {
  puts $rpt [format "  %-24s %8d" $tree [dict get $tree_cells $tree]]
  incr sum [dict get $tree_cells $tree]
}
puts $rpt [format "  %-24s %8d" total $sum]
puts $rpt ""
puts $rpt "Repair buffers by net class and limit"
puts $rpt [format "  %-34s %8s  %s" class total [join [lmap limit $limit_names {format %13s $limit}] ""]]
set sum 0
foreach class [lsort [dict keys $classes]] {
  set cells {}
  foreach limit $limit_names {
    lappend cells [format %13d [expr {[dict exists $table "$class\t$limit"] ? [dict get $table "$class\t$limit"] : 0}]]
  }
  puts $rpt [format "  %-34s %8d  %s" $class [dict get $classes $class] [join $cells ""]]
  incr sum [dict get $classes $class]
}
puts $rpt [format "  %-34s %8d  %s" total $sum \
  [join [lmap limit $limit_names {format %13d [dict get $limits $limit]}] ""]]
close $rpt

if {$sum != [dict get $kinds "repair buffer"] || $sum != [llength $buffers]} {
  error "repair_census: $sum buffers classed, [llength $buffers] found"
}
puts "repair census: [llength $buffers] repair buffers in [dict size $classes] classes, report $out/repair_census.rpt"
# The bound counts the buffers that placement adds: repair's and those of
# the level's own trees, which take the place of repair's
set tree_total [expr {[dict exists $kinds "tree buffer"] ? [dict get $kinds "tree buffer"] : 0}]
set placement_buffers [expr {[llength $buffers] + $tree_total}]
puts "repair census: $placement_buffers placement buffers ([llength $buffers] repair, $tree_total own tree)"
if {[info exists ::env(CENSUS_MAX_REPAIR)] && $::env(CENSUS_MAX_REPAIR) ne ""} {
  if {$placement_buffers > $::env(CENSUS_MAX_REPAIR)} {
    error "repair census: $placement_buffers placement buffers, more than the $::env(CENSUS_MAX_REPAIR) allowed"
  }
  puts "repair census: within the $::env(CENSUS_MAX_REPAIR) allowed"
}
