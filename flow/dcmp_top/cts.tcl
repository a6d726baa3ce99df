# ============================================================================
# cts.tcl : top clock trunk, lane and bank branches, repair
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

set_wire_rc -clock -layers $::env(CTS_WIRE_LAYERS)
estimate_parasitics -placement

# Latencies are tuned at the slow corner, midway between early and late
# arrival, as the skew schedule defines them
set tune_scene [lindex [lmap scene [sta::scenes] {$scene name}] 0]
foreach scene [sta::scenes] {
  if {[$scene name] eq "slow"} {
    set tune_scene slow
  }
}

# ============================================================================
# Procedures
# ============================================================================

proc microns {value} {
  expr {$value / double($::dbu)}
}

proc add_buffer {name master x y input output} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

proc add_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
       [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc latency {pin} {
  with_output_to_variable text {report_arrival -scene $::tune_scene -digits 4 $pin}
  set head "(clk_core ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no clk_core arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

proc mean_latency {pins} {
  estimate_parasitics -placement
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [latency $pin]}]
  }
  expr {$sum / [llength $pins]}
}

# A delay buffer goes in ahead of the chain's first buffer, at its place,
# until the pins' mean latency is within half a step of the target. The
# chain's output net keeps its name and loads.
proc pad_chain {chain_name pins target} {
  upvar #0 chains chains
  set now  [mean_latency $pins]
  set step 20.0
  while {$target - $now > $step / 2.0} {
    set first [lindex [dict get $chains $chain_name] 0]
    set input [[$first findITerm A] getNet]
    set count [llength [dict get $chains $chain_name]]
    set net   [add_net clk_core_${chain_name}_pad$count]
    lassign [pin_centre [$first findITerm A]] x y
    set inst [add_buffer clk_core_${chain_name}_pad${count}_buf $::env(CTS_DELAY_BUFFER) $x $y $input $net]
    [$first findITerm A] connect $net
    dict set chains $chain_name [linsert [dict get $chains $chain_name] 0 $inst]
    set before $now
    set now  [mean_latency $pins]
    set step [expr {max(5.0, $now - $before)}]
  }
  puts [format "%-16s %2d buffers, mean latency %6.1f ps, target %6.1f ps" \
    $chain_name [llength [dict get $chains $chain_name]] $now $target]
  return $now
}

# ============================================================================
# Register trees
# ============================================================================

# Lanes and banks leave the core net while the builder balances the
# registers and clock gates, so that it puts neither on a macro tree of its
# own. Each gets a branch of the trunk below.
set core_net [[$block findBTerm clk_core] getNet]
set lane_pins {}
set bank_pins {}
foreach iterm [$core_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {![$master isBlock]} continue
  if {[$master getName] eq "dcmp_lane"} {
    lappend lane_pins $iterm
  } else {
    lappend bank_pins $iterm
  }
  $iterm disconnect
}
puts "clock tree: [llength $lane_pins] lane and [llength $bank_pins] bank clock pins off the core net"

clock_tree_synthesis -buf_list $::env(CTS_BUF_LIST) \
  -max_skew $::env(CTS_MAX_SKEW) -max_sink_slew $::env(CTS_MAX_SINK_SLEW)
report_cts -out_file $::env(REPORTS_DIR)/$::env(STAGE_NAME)_tree.rpt

# ============================================================================
# Trunk
# ============================================================================

# From the port at the south edge a trunk runs up the channel between
# u_lane1 and u_lane2 to the middle of the spine, one buffer each trunk step
set lane_top 0.0
set bank_bottom 1e9
foreach iterm $lane_pins {
  set lane_top [expr {max($lane_top, [microns [[[$iterm getInst] getBBox] yMax]])}]
}
foreach iterm $bank_pins {
  set bank_bottom [expr {min($bank_bottom, [microns [[[$iterm getInst] getBBox] yMin]])}]
}
set spine_middle [expr {($lane_top + $bank_bottom) / 2.0}]
set port_box [[$block findBTerm clk_core] getBBox]
set trunk_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]

# A buffer at the port carries both the register tree and the trunk, so
# that the port's own driver sees one short net. The register tree hangs on
# a chain of its own, which can be padded like the branches.
set chains {}
set foot_net [add_net clk_core_foot]
set register_net [add_net clk_core_registers]
foreach iterm [$core_net getITerms] {
  $iterm disconnect
  $iterm connect $register_net
}
set port_top [microns [$port_box yMax]]
add_buffer clk_core_foot_buf $::env(CTS_TRUNK_BUFFER) $trunk_x [expr {$port_top + 1.0}] $core_net $foot_net
dict lappend chains registers [add_buffer clk_core_registers_chain $::env(CTS_TRUNK_BUFFER) \
  [expr {$trunk_x + 2.0}] [expr {$port_top + 1.0}] $foot_net $register_net]

set steps [expr {max(1, int(ceil($spine_middle / $::env(CTS_TRUNK_STEP))))}]
set input $foot_net
for {set k 1} {$k <= $steps} {incr k} {
  set y [expr {$spine_middle * $k / double($steps)}]
  set net [add_net [expr {$k == $steps ? "clk_core_spine" : "clk_core_trunk$k"}]]
  add_buffer clk_core_trunk${k}_buf $::env(CTS_TRUNK_BUFFER) $trunk_x $y $input $net
  set input $net
}
set spine_net $input

# ============================================================================
# Branches
# ============================================================================

# A branch leaves the spine's middle through a chain of delay buffers, splits
# to a buffer over the west and one over the east half of its macros, and
# ends in a driver at each macro's clock pin. West and east halves mirror
# each other, so the macros see the same arrival.
proc add_branch {name pins chain_y} {
  upvar #0 chains chains
  set centre_x [expr {$::trunk_x + 2.0}]
  set net [add_net clk_core_${name}]
  dict lappend chains $name [add_buffer clk_core_${name}_chain $::env(CTS_TRUNK_BUFFER) \
    $centre_x $chain_y $::spine_net $net]
  set halves {west {} east {}}
  foreach iterm $pins {
    lassign [pin_centre $iterm] x y
    dict lappend halves [expr {$x < $::trunk_x ? "west" : "east"}] $iterm
  }
  dict for {half members} $halves {
    set xs [lmap iterm $members {lindex [pin_centre $iterm] 0}]
    set half_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set half_net [add_net clk_core_${name}_$half]
    add_buffer clk_core_${name}_${half}_buf $::env(CTS_TRUNK_BUFFER) $half_x $chain_y $net $half_net
    foreach iterm $members {
      set inst [$iterm getInst]
      lassign [pin_centre $iterm] x y
      set leaf [string map {. _} [$inst getName]]
      set leaf_net [add_net clk_core_$leaf]
      if {[[$inst getMaster] getName] eq "dcmp_lane"} {
        set y [expr {$y + 1.0}]
      } else {
        set x [expr {$x + ([$inst getOrient] eq "MY" ? 2.0 : -2.0)}]
      }
      add_buffer clk_core_${leaf}_drive $::env(CTS_LEAF_BUFFER) $x $y $half_net $leaf_net
      $iterm connect $leaf_net
    }
  }
}
add_branch lanes $lane_pins [expr {$lane_top + 2.0}]
add_branch banks $bank_pins [expr {$bank_bottom - 2.0}]
set_propagated_clock [all_clocks]

# ============================================================================
# Balance
# ============================================================================

# The top's registers are balanced to the lanes' mean internal arrival: the
# port arrival plus the lane's own mean latency at the slow corner, from its
# clock report. Whichever of the register tree and the lane branch is the
# earlier is padded to the other, and the banks then to their offset from
# the registers.
set report [open $::env(CTS_LANE_CLOCK_REPORT)]
set lane_text [read $report]
close $report
if {![regexp -line {^latency, mean\s+([0-9.]+) ps} $lane_text -> lane_latency]} {
  error "no mean latency in $::env(CTS_LANE_CLOCK_REPORT)"
}
if {![regexp -line {^sinks\s+([0-9]+)} $lane_text -> lane_sinks]} {
  error "no sink count in $::env(CTS_LANE_CLOCK_REPORT)"
}

# A sample of the registers stands for all of them
set register_pins {}
set register_count 0
foreach pin [all_registers -rise_clock clk_core -clock_pins -edge_triggered] {
  if {[[[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock]} continue
  if {[incr register_count] % 10 == 0} {
    lappend register_pins $pin
  }
}
set lane_sta_pins [lmap iterm $lane_pins {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
set bank_sta_pins [lmap iterm $bank_pins {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]

set register_mean [mean_latency $register_pins]
set lane_port     [mean_latency $lane_sta_pins]
if {$register_mean < $lane_port + $lane_latency} {
  set register_mean [pad_chain registers $register_pins [expr {$lane_port + $lane_latency}]]
} else {
  set lane_port [pad_chain lanes $lane_sta_pins [expr {$register_mean - $lane_latency}]]
}
set lane_target [expr {$register_mean - $lane_latency}]

# The schedule's offsets count from the mean over every sink of the
# hierarchy, where each lane weighs with its own sinks. After routing that
# mean has come out later, and the banks earlier, than this estimate on
# placement parasitics, so the banks aim later by CTS_BANK_ROUTE_ALLOWANCE.
set lane_count     [llength $lane_sta_pins]
set hierarchy_mean [expr {($register_mean * $register_count + ($lane_port + $lane_latency) * $lane_count * $lane_sinks) /
                          ($register_count + $lane_count * $lane_sinks)}]
set bank_target    [expr {$hierarchy_mean + $::env(CTS_BANK_OFFSET) + $::env(CTS_BANK_ROUTE_ALLOWANCE)}]
pad_chain banks $bank_sta_pins $bank_target

detailed_placement
estimate_parasitics -placement
set bank_mean      [mean_latency $bank_sta_pins]
set register_mean  [mean_latency $register_pins]
set lane_port      [mean_latency $lane_sta_pins]
set hierarchy_mean [expr {($register_mean * $register_count + ($lane_port + $lane_latency) * $lane_count * $lane_sinks) /
                          ($register_count + $lane_count * $lane_sinks)}]
set lines {}
lappend lines [format "%-34s %8.1f ps" "lane ports, mean" $lane_port]
foreach pin $lane_sta_pins {
  lappend lines [format "  %-32s %8.1f ps" [get_full_name $pin] [latency $pin]]
}
lappend lines [format "%-34s %8.1f ps" "lane latency, own report" $lane_latency]
lappend lines [format "%-34s %8.1f ps" "registers, mean of sample" $register_mean]
lappend lines [format "%-34s %8.1f ps" "lane ports, target" $lane_target]
lappend lines [format "%-34s %8.1f ps, %d top and %d x %d lane sinks" "hierarchy, mean" $hierarchy_mean \
  $register_count $lane_count $lane_sinks]
lappend lines [format "%-34s %8.1f ps, target %.1f ps" "banks, mean" $bank_mean $bank_target]
foreach pin $bank_sta_pins {
  lappend lines [format "  %-32s %8.1f ps, offset %6.1f ps" [get_full_name $pin] [latency $pin] \
    [expr {[latency $pin] - $hierarchy_mean}]]
}
set report [open $::env(REPORTS_DIR)/$::env(STAGE_NAME)_branches.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

# ============================================================================
# Timing repair
# ============================================================================

# Port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
set report_name $::env(STAGE_NAME)_before_repair
source $::env(FLOW_DIR)/scripts/report_placed.tcl

# The banks' write data and address are shared nets. Repair pads such a
# net once at its driver, where every bank input that it reaches misses,
# and the early bank clock leaves few of them short.
repair_setup $::env(SETUP_SLACK_MARGIN)
repair_hold $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose

# ============================================================================
# Supplies, reports and results
# ============================================================================

global_connect
check_constrained

set report_name $::env(STAGE_NAME)
source $::env(FLOW_DIR)/scripts/report_placed.tcl
source $::env(FLOW_DIR)/scripts/save.tcl
