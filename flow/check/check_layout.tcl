# ============================================================================
# check_layout.tcl : placed design and settings against floorplan targets
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

set targets {}
source $::env(TARGETS)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set passed 0
set failed 0
proc verdict {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}
proc microns {value} {
  global dbu
  expr {double($value) / $dbu}
}
proc within {value range} {
  expr {$value >= [lindex $range 0] && $value <= [lindex $range 1]}
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend macros [[$inst getMaster] getName] $inst
  }
}
proc west_to_east {insts} {
  lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $insts
}

# ============================================================================
# Outline and utilization
# ============================================================================

set width  [microns [$die dx]]
set height [microns [$die dy]]
set aspect [expr {[dict get $targets aspect_axis] eq "height" ? $height / $width : $width / $height}]
verdict aspect [within $aspect [dict get $targets aspect]] \
  [format "%.2f x %.2f um, %s over the other side %.3f, target %s" \
    $width $height [dict get $targets aspect_axis] $aspect [dict get $targets aspect]]

set used 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set used [expr {$used + double([$box getDX]) * [$box getDY]}]
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
verdict utilization [within $utilization [dict get $targets utilization]] \
  [format "%.1f%% of the core, target %s" $utilization [dict get $targets utilization]]

# ============================================================================
# Macros: keep-outs, orientation, edges and channels
# ============================================================================

set halo [expr {round([dict get $targets halo] * $dbu)}]
set intruders {}
dict for {master insts} $macros {
  foreach macro $insts {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} continue
      set cell [$inst getBBox]
      if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
        lappend intruders "[$inst getName] at [$macro getName]"
      }
    }
  }
}
verdict keep-outs [expr {![llength $intruders]}] \
  "[llength $intruders] cells within [dict get $targets halo] um of a macro [lrange $intruders 0 2]"

dict for {master expected} [dict get $targets macros] {
  if {![dict exists $macros $master]} {
    verdict "orientation $master" 0 "no instance"
    continue
  }
  set found [lmap inst [west_to_east [dict get $macros $master]] {$inst getOrient}]
  verdict "orientation $master" [expr {$found eq $expected}] \
    "west to east $found, target $expected"
}

foreach {master edge} [dict get $targets macros_on_edge] {
  set off {}
  foreach inst [dict get $macros $master] {
    set box [$inst getBBox]
    set gap [switch -- $edge {
      south { expr {[$box yMin] - [$core yMin]} }
      north { expr {[$core yMax] - [$box yMax]} }
      west  { expr {[$box xMin] - [$core xMin]} }
      east  { expr {[$core xMax] - [$box xMax]} }
    }]
    if {$gap != 0} {
      lappend off [$inst getName]
    }
  }
  verdict "edge $master" [expr {![llength $off]}] "on the core's $edge edge, off it: $off"
}

if {[dict exists $targets channels]} {
  dict for {master range} [dict get $targets channels] {
    set insts [west_to_east [dict get $macros $master]]
    set step [expr {$master eq "dcmp_lane" ? 1 : 2}]
    set gaps {}
    for {set k 0} {$k + 1 < [llength $insts]} {incr k $step} {
      set west [[lindex $insts $k] getBBox]
      set east [[lindex $insts [expr {$k + 1}]] getBBox]
      lappend gaps [format %.3f [microns [expr {[$east xMin] - [$west xMax]}]]]
    }
    set ok [expr {[llength $gaps] > 0}]
    foreach gap $gaps {
      set ok [expr {$ok && [within $gap $range]}]
    }
    verdict "channels $master" $ok "widths $gaps um, target $range"
  }
}

# ============================================================================
# Pins
# ============================================================================

proc pin_edge {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

set misplaced {}
set counted 0
set layer_faults {}
set lowest  [[[ord::get_db] getTech] findLayer [lindex [dict get $targets signal_layers] 0]]
set highest [[[ord::get_db] getTech] findLayer [lindex [dict get $targets signal_layers] 1]]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {![llength [$bterm getBPins]]} {
    lappend misplaced "$name unplaced"
    continue
  }
  foreach {pattern edge} [dict get $targets pins] {
    if {[string match $pattern $name]} {
      incr counted
      if {[pin_edge $bterm] ne $edge} {
        lappend misplaced "$name on [pin_edge $bterm]"
      }
      break
    }
  }
  set level [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getRoutingLevel]
  if {$level < [$lowest getRoutingLevel] || $level > [$highest getRoutingLevel]} {
    lappend layer_faults $name
  }
}
verdict "pin sides" [expr {$counted && ![llength $misplaced]}] \
  "$counted ports checked, [llength $misplaced] off their edge [lrange $misplaced 0 4]"

foreach {name edge tolerance} [dict get $targets centred_pins] {
  set bterm [$block findBTerm $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set offset [microns [expr {([$box xMin] + [$box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2}]]
  verdict "centre $name" [expr {[pin_edge $bterm] eq $edge && abs($offset) <= $tolerance}] \
    [format "on the %s edge, %.3f um from its middle" [pin_edge $bterm] $offset]
}

# ============================================================================
# Scan chains
# ============================================================================

# Loads of a net, through buffers and inverters that repair may have added
proc loads_of {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {[$driver getIoType] ne "OUTPUT"} continue
      foreach input [[$driver getInst] getITerms] {
        if {[$input getIoType] eq "INPUT" && [[$input getMTerm] getName] in {CLK A}} {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

set first_stage $::env(SCAN_FIRST_STAGE)
set port_domains {}
if {[info exists ::env(SCAN_PORT_DOMAINS)]} {
  set port_domains $::env(SCAN_PORT_DOMAINS)
}
lassign [dict get $targets chain_ports] first_port last_port
set chained 0
set chain_faults {}
set lengths {}
for {set index $first_port} {$index <= $last_port} {incr index} {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$index\] drives nothing"
    continue
  }
  set net [$scan_in getNet]
  set flops {}
  set domains {}
  set ended 0
  while {1} {
    set next {}
    foreach load [loads_of $net] {
      if {[$load getName] eq "scan_out\[$index\]"} {
        set ended 1
      } elseif {[string match *ITerm* $load] && [[$load getMTerm] getName] eq "SI"} {
        lappend next [$load getInst]
      }
    }
    if {$ended || [llength $next] != 1 || [llength $flops] > 10000} break
    set flop [lindex $next 0]
    lappend flops $flop
    set domain [clock_port [$flop findITerm CLK]]
    if {$domain ni $domains} {
      lappend domains $domain
    }
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} break
  }
  lappend lengths [llength $flops]
  incr chained [llength $flops]
  if {!$ended} {
    lappend chain_faults "chain $index does not reach scan_out\[$index\]"
  }
  if {[llength $flops] > [dict get $targets chain_limit]} {
    lappend chain_faults "chain $index holds [llength $flops] flops"
  }
  if {[llength $domains] != 1} {
    lappend chain_faults "chain $index spans clocks $domains"
  } elseif {[dict exists $port_domains $index] && [dict get $port_domains $index] ne $domains} {
    lappend chain_faults "chain $index is on $domains, its port on [dict get $port_domains $index]"
  }
  if {[llength $flops] && [string match $first_stage [[lindex $flops end] getName]]} {
    lappend chain_faults "chain $index ends on a synchronizer's first stage"
  }
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$chained != $scan_flops} {
  lappend chain_faults "$chained of $scan_flops scan flops are on chains"
}
verdict chains [expr {![llength $chain_faults]}] \
  "[llength $lengths] chains of $lengths flops, one clock each; [lrange $chain_faults 0 3]"

# A partition's chains pass from the top's scan ports to its own, in order
if {[dict exists $targets block_chains]} {
  lassign [dict get $targets block_chains] master per_block
  set faults {}
  set blocks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [dict get $macros $master]]
  for {set index 0} {$index < $first_port} {incr index} {
    set block_inst [lindex $blocks [expr {$index / $per_block}]]
    set bit [expr {$index % $per_block}]
    set reached 0
    foreach load [loads_of [[$block findBTerm "scan_in\[$index\]"] getNet]] {
      if {[string match *ITerm* $load] && [$load getInst] eq $block_inst &&
          [[$load getMTerm] getName] eq "scan_in\[$bit\]"} {
        set reached 1
      }
    }
    set out_net [[$block_inst findITerm "scan_out\[$bit\]"] getNet]
    if {!$reached || $out_net eq "NULL" ||
        "scan_out\[$index\]" ni [lmap load [loads_of $out_net] {$load getName}]} {
      lappend faults $index
    }
  }
  verdict "partition chains" [expr {![llength $faults]}] \
    "$first_port scan ports joined to the $master chains, faults at $faults"
}

# ============================================================================
# Layers
# ============================================================================

verdict "pin layers" [expr {![llength $layer_faults]}] \
  "signal pins within [dict get $targets signal_layers], outside: [lrange $layer_faults 0 4]"

set top_level 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
}
set supply_top [[[ord::get_db] getTech] findLayer [dict get $targets supply_top_layer]]
verdict "supply layers" [expr {$top_level == [$supply_top getRoutingLevel]}] \
  "grid up to routing level $top_level, target [dict get $targets supply_top_layer]"

# ============================================================================
# Flow settings
# ============================================================================

dict for {name expected} [dict get $targets settings] {
  set value [expr {[info exists ::env($name)] ? [string trim $::env($name)] : "unset"}]
  if {[string is double -strict $expected] && [string is double -strict $value]} {
    set ok [expr {$value == $expected}]
  } else {
    set ok [expr {$value eq $expected}]
  }
  verdict "setting $name" $ok "$value, target $expected"
}
dict for {name limit} [dict get $targets setting_limits] {
  set value [expr {[info exists ::env($name)] ? $::env($name) : "unset"}]
  verdict "setting $name" [expr {[string is double -strict $value] && $value <= $limit}] \
    "$value, at most $limit"
}

puts "settings check: $passed passed, $failed failed"
if {$failed} {
  error "settings check failed"
}
