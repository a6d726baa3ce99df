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

set first_stage_pattern $::env(SCAN_FIRST_STAGE)
array set domain_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port eq ""} {
    error "scan: [$inst getName] has no clock from a port"
  }
  set box [$inst getBBox]
  lappend domain_flops($port) [list $inst \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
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
# east. A chain runs down the west half of its column and back up the east
# half (or the other way where its ports are on the south edge), so that both
# ends come back to the edge of the scan ports.
set chains {}
foreach domain [lsort [array names domain_flops]] {
  set flops [lsort -integer -index 1 $domain_flops($domain)]
  set count $chain_count($domain)
  set total [llength $flops]
  set ports [lsort -integer -index 1 $domain_ports($domain)]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last  [expr {($chain + 1) * $total / $count - 1}]
    set column [lrange $flops $first $last]
    set half [expr {[llength $column] / 2}]
    lappend chains [list $domain [lrange $column 0 [expr {$half - 1}]] \
      [lrange $column $half end] [lindex $ports $chain]]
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
foreach chain $chains {
  lassign $chain domain down up port
  lassign $port index
  set south_ports [expr {[lindex $port 2] < $die_middle_y}]
  set order [concat \
    [lsort -integer -index 2 [expr {$south_ports ? "-increasing" : "-decreasing"}] $down] \
    [lsort -integer -index 2 [expr {$south_ports ? "-decreasing" : "-increasing"}] $up]]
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
close $report
puts "scan: [llength $chains] chains stitched"
