# ============================================================================
# scan_stitch.tcl : scan chains stitched by placed location
# ============================================================================

set block [ord::get_db_block]
set die   [$block getDieArea]
set die_middle_y [expr {([$die yMin] + [$die yMax]) / 2}]

# ============================================================================
# Flops by clock domain
# ============================================================================

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return "NULL"
}

# A flop's domain is the clock port that its clock pin reaches back to,
# through clock gates, buffers and inverters.
proc clock_port {net} {
  global clock_port_of
  set path {}
  while {$net ne "NULL"} {
    set name [$net getName]
    if {[info exists clock_port_of($name)]} {
      set port $clock_port_of($name)
      break
    }
    lappend path $name
    set port ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    if {$port ne ""} break
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {CLK A} && [$iterm getIoType] eq "INPUT"} {
        set net [$iterm getNet]
      }
    }
  }
  foreach name $path {
    set clock_port_of($name) $port
  }
  return $port
}

# A flop's branch is the clock gate, or else the port, that drives its clock
# pin through buffers and inverters alone
proc clock_branch {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port:[$bterm getName]"
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set first_stage_pattern $::env(SCAN_FIRST_STAGE)
array set domain_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  set port [clock_port $clock_net]
  if {$port eq ""} {
    error "scan: [$inst getName] has no clock from a port"
  }
  set box [$inst getBBox]
  lappend domain_flops($port) [list $inst \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    [clock_branch $clock_net]]
}

# ============================================================================
# Free scan ports
# ============================================================================

# A scan input is free when it drives nothing yet, and a scan output when it
# still reaches back to a tie cell. Ports that the netlist already joins to
# a partition's chains are left as they are.
proc tied_off {net} {
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return 1
    }
    set master [[$driver getInst] getMaster]
    if {[string match TIE* [$master getName]]} {
      return 1
    }
    if {![string match BUF* [$master getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}

set free_ports {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
  set in_net [$bterm getNet]
  if {$in_net ne "NULL" && [llength [$in_net getITerms]]} continue
  set out_bterm [$block findBTerm "scan_out\[$index\]"]
  if {$out_bterm eq "NULL" || ![tied_off [$out_bterm getNet]]} continue
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  lappend free_ports [list $index [$pin_box xMin] [$pin_box yMin]]
}
set free_ports [lsort -integer -index 1 $free_ports]

# ============================================================================
# Chains per domain
# ============================================================================

# Where the settings give each scan port its domain (SCAN_PORT_DOMAINS, a
# list of port indices and clocks, as the constraints time them), a domain
# gets exactly those ports. Else each domain gets enough chains to stay
# within SCAN_MAX_CHAIN flops, and spare ports go to the domain whose chains
# are longest.
set limit $::env(SCAN_MAX_CHAIN)
array set chain_count {}
array set domain_ports {}
if {[info exists ::env(SCAN_PORT_DOMAINS)] && $::env(SCAN_PORT_DOMAINS) ne ""} {
  foreach port $free_ports {
    set index [lindex $port 0]
    if {![dict exists $::env(SCAN_PORT_DOMAINS) $index]} {
      error "scan: free port scan_in\[$index\] has no domain in SCAN_PORT_DOMAINS"
    }
    lappend domain_ports([dict get $::env(SCAN_PORT_DOMAINS) $index]) $port
  }
  foreach domain [array names domain_flops] {
    if {![info exists domain_ports($domain)]} {
      error "scan: no scan port is given to $domain"
    }
    set chain_count($domain) [llength $domain_ports($domain)]
  }
} else {
  set needed 0
  foreach domain [array names domain_flops] {
    set chain_count($domain) [expr {max(1, int(ceil([llength $domain_flops($domain)] / double($limit))))}]
    incr needed $chain_count($domain)
  }
  if {$needed > [llength $free_ports]} {
    error "scan: $needed chains needed, [llength $free_ports] free scan ports"
  }
  for {set spare [expr {[llength $free_ports] - $needed}]} {$spare > 0} {incr spare -1} {
    set longest ""
    set longest_length 0
    foreach domain [array names domain_flops] {
      set length [expr {double([llength $domain_flops($domain)]) / $chain_count($domain)}]
      if {$length > $longest_length} {
        set longest $domain
        set longest_length $length
      }
    }
    incr chain_count($longest)
  }
  set taken 0
  foreach domain [lsort [array names domain_flops]] {
    set domain_ports($domain) [lrange $free_ports $taken [expr {$taken + $chain_count($domain) - 1}]]
    incr taken $chain_count($domain)
  }
}
foreach domain [array names domain_flops] {
  set length [expr {int(ceil([llength $domain_flops($domain)] / double($chain_count($domain))))}]
  if {$length > $limit} {
    error "scan: $domain chains reach $length flops, above $limit"
  }
}

# Within a domain the flops are cut into columns of equal count from west to
# east, one chain each. A chain takes its column one clock branch at a time,
# because a link between two branches meets their skew at hold and got most
# of the hold buffers when chains followed position alone. The branches go
# from the port edge outward by mean height, and each is walked along y in
# the direction that starts nearer the end of the last.
set chains {}
foreach domain [lsort [array names domain_flops]] {
  set flops [lsort -integer -index 1 $domain_flops($domain)]
  set count $chain_count($domain)
  set total [llength $flops]
  set ports [lsort -integer -index 1 $domain_ports($domain)]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last  [expr {($chain + 1) * $total / $count - 1}]
    lappend chains [list $domain [lrange $flops $first $last] [lindex $ports $chain]]
  }
}

# ============================================================================
# Stitching
# ============================================================================

proc output_net {inst} {
  global block
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]__scan_out"]
    $qn connect $net
  }
  return $net
}

# A tie cell and the port buffers behind a scan output are removed once the
# chain drives the port.
proc remove_tie {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads} return
    set driver [net_driver $net]
    odb::dbNet_destroy $net
    if {$driver eq "NULL"} return
    set inst [$driver getInst]
    set next "NULL"
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set next [[$inst findITerm A] getNet]
    }
    odb::dbInst_destroy $inst
    set net $next
  }
}

file mkdir $::env(REPORTS_DIR)
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-10s %6s  %-s" chain domain flops "first / last"]
set scan_length 0
set branch_links 0
foreach chain $chains {
  lassign $chain domain column port
  lassign $port index port_x port_y
  set south_ports [expr {$port_y < $die_middle_y}]

  set branches [dict create]
  foreach flop $column {
    dict lappend branches [lindex $flop 3] $flop
  }
  set heights {}
  dict for {branch members} $branches {
    set sum 0
    foreach flop $members {
      incr sum [lindex $flop 2]
    }
    lappend heights [list [expr {$sum / [llength $members]}] $members]
  }
  set heights [lsort -integer -index 0 [expr {$south_ports ? "-increasing" : "-decreasing"}] $heights]

  set order {}
  set end_x $port_x
  set end_y $port_y
  foreach item $heights {
    set members [lsort -integer -index 2 [lindex $item 1]]
    lassign [lindex $members 0] - low_x low_y
    lassign [lindex $members end] - high_x high_y
    if {abs($high_x - $end_x) + abs($high_y - $end_y) < abs($low_x - $end_x) + abs($low_y - $end_y)} {
      set members [lreverse $members]
    }
    foreach flop $members {
      lassign $flop - x y
      incr scan_length [expr {abs($x - $end_x) + abs($y - $end_y)}]
      set end_x $x
      set end_y $y
    }
    lappend order {*}$members
  }
  incr branch_links [expr {[llength $heights] - 1}]
  set order [lmap flop $order {lindex $flop 0}]

  # Never end on a synchronizer's first stage: move the last other flop to
  # the end.
  if {[string match $first_stage_pattern [[lindex $order end] getName]]} {
    for {set k [expr {[llength $order] - 2}]} {$k >= 0} {incr k -1} {
      if {![string match $first_stage_pattern [[lindex $order $k] getName]]} break
    }
    if {$k < 0} {
      error "scan: chain $index holds only synchronizer first stages"
    }
    set order [concat [lreplace $order $k $k] [list [lindex $order $k]]]
  }

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set net [output_net $flop]
  }
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  remove_tie $tied
  $scan_out connect $net

  puts $report [format "%-6d %-10s %6d  %s / %s" $index $domain [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
puts $report [format "links between clock branches %d, scan wire %.0f um from the port to the last flop" \
  $branch_links [expr {double($scan_length) / [$block getDbUnitsPerMicron]}]]
close $report
puts "scan: [llength $chains] chains stitched"
