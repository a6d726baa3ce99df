# ============================================================================
# floorplan.tcl : top outline, bank row, spine, lane row, grid and pins
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl
check_constrained

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  expr {double($value) / $dbu}
}

# Coordinates of banks and lanes are kept on a grid of 0.432 um, a whole
# number of sites (0.054 um) and of M4 and M5 tracks (0.048 um), so that the
# pins of every bank and lane lie on the top's tracks.
proc on_grid {value} {
  expr {floor($value / 0.432 + 1e-6) * 0.432}
}

# ============================================================================
# Macros by query
# ============================================================================

set banks {}
set lanes {}
foreach inst [$block getInsts] {
  switch -- [[$inst getMaster] getName] {
    fakeram7_256x256 { lappend banks $inst }
    dcmp_lane        { lappend lanes $inst }
  }
}
set by_name {apply {{a b} {string compare [$a getName] [$b getName]}}}
set banks [lsort -command $by_name $banks]
set lanes [lsort -command $by_name $lanes]
if {[llength $banks] != 8 || [llength $lanes] != 4} {
  error "floorplan: the top needs 8 banks and 4 lanes, found [llength $banks] and [llength $lanes]"
}

set lane_width  [microns [[[lindex $lanes 0] getMaster] getWidth]]
set lane_height [microns [[[lindex $lanes 0] getMaster] getHeight]]
set bank_width  [microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [microns [[[lindex $banks 0] getMaster] getHeight]]

# ============================================================================
# Outline
# ============================================================================

# From south to north: the lane row, the spine and the bank row, which
# stands on the core's north edge; from west to east: an edge strip, four
# lanes with channels between them and another edge strip. The lane pitch
# is rounded down to the grid, so no channel is wider than LANE_CHANNEL.
# The core's height is the outline's, and the spine takes what the lanes
# and banks leave.
set lane_pitch  [on_grid [expr {$lane_width + $::env(LANE_CHANNEL)}]]
set edge        [on_grid $::env(LANE_EDGE_STRIP)]
set core_width  [expr {2 * $edge + 3 * $lane_pitch + $lane_width}]

set margin $::env(CORE_MARGIN)
set lane_south $margin
set core_north [expr {$margin + $::env(CORE_HEIGHT)}]
set bank_south [expr {$margin + [on_grid [expr {$::env(CORE_HEIGHT) - $bank_height}]]}]
set bank_north [expr {$bank_south + $bank_height}]
set spine_south [expr {$lane_south + $lane_height}]
set spine       [expr {$bank_south - $spine_south}]
set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_north + $margin}]
if {$spine < $::env(SPINE_HEIGHT)} {
  error [format "floorplan: the spine is %.3f um, less than SPINE_HEIGHT %s" $spine $::env(SPINE_HEIGHT)]
}

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] $core_north]
source $::env(MAKE_TRACKS)
set_flow_layers

puts [format "outline: die %.2f x %.2f um, lane pitch %.3f um, channel %.3f um, spine %.3f um" \
  $die_width $die_height $lane_pitch [expr {$lane_pitch - $lane_width}] $spine]

# ============================================================================
# Lanes and banks
# ============================================================================

# The lanes stand portrait on the core's south edge, pins up to the spine.
set lane_west [list]
for {set k 0} {$k < 4} {incr k} {
  set x [expr {$margin + $edge + $k * $lane_pitch}]
  lappend lane_west $x
  place_macro -macro_name [[lindex $lanes $k] getName] -location [list $x $lane_south] \
    -orientation R0 -exact
}

# A pair of banks stands above each lane, centred on it. The west bank is
# flipped (MY) and the east bank is as drawn (R0), so both pin edges face
# the pin channel between them, which opens south into the spine.
set pair_width [expr {2 * $bank_width + $::env(BANK_PIN_CHANNEL)}]
for {set pair 0} {$pair < 4} {incr pair} {
  set centre [expr {[lindex $lane_west $pair] + $lane_width / 2.0}]
  set west_x [on_grid [expr {$centre - $pair_width / 2.0}]]
  set east_x [expr {ceil(($west_x + $bank_width + $::env(BANK_PIN_CHANNEL)) / 0.432 - 1e-6) * 0.432}]
  place_macro -macro_name [[lindex $banks [expr {2 * $pair}]] getName] \
    -location [list $west_x $bank_south] -orientation MY -exact
  place_macro -macro_name [[lindex $banks [expr {2 * $pair + 1}]] getName] \
    -location [list $east_x $bank_south] -orientation R0 -exact
}
foreach inst [concat $lanes $banks] {
  $inst setPlacementStatus FIRM
}

source $::env(FLOW_DIR)/scripts/check_macros.tcl

# ============================================================================
# Keep-outs and taps
# ============================================================================

tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# The bank pin channels and the lane channels carry the banks' and lanes'
# wires. Soft blockages keep global placement out of them and leave room
# for the buffers that repair and the clock tree put there.
for {set pair 0} {$pair < 4} {incr pair} {
  set box [[lindex $banks [expr {2 * $pair}]] getBBox]
  set east_box [[lindex $banks [expr {2 * $pair + 1}]] getBBox]
  create_blockage -soft -region [list \
    [microns [$box xMax]] [microns [$box yMin]] [microns [$east_box xMin]] [microns [$box yMax]]]
}
for {set k 0} {$k < 3} {incr k} {
  set box [[lindex $lanes $k] getBBox]
  set east_box [[lindex $lanes [expr {$k + 1}]] getBBox]
  create_blockage -soft -region [list \
    [microns [$box xMax]] [microns [$box yMin]] [microns [$east_box xMin]] [microns [$box yMax]]]
}

# The columns between the bank pairs and at the row's ends carry the north
# ports' wires down to the spine. Left open, they drew the registers of the
# units that those ports feed, far from the rest of each unit, so they are
# closed to cells.
set column_edges [list [microns [[$block getCoreArea] xMin]]]
for {set pair 0} {$pair < 4} {incr pair} {
  lappend column_edges [microns [[[lindex $banks [expr {2 * $pair}]] getBBox] xMin]] \
                       [microns [[[lindex $banks [expr {2 * $pair + 1}]] getBBox] xMax]]
}
lappend column_edges [microns [[$block getCoreArea] xMax]]
set columns {}
foreach {west east} $column_edges {
  lappend columns [list $west $east]
}

# They form one exclusive region whose group holds only their taps, since
# placement keeps every other cell out of a region. The north ports'
# buffers may join it once they exist.
set column_region [odb::dbRegion_create $block columns]
$column_region setRegionType EXCLUSIVE
set column_group [odb::dbGroup_create $column_region columns]
set column_boxes {}
foreach column $columns {
  lassign $column west east
  set box [list [expr {round($west * $dbu)}] [expr {round(($bank_south - 0.5) * $dbu)}] \
                [expr {round($east * $dbu)}] [expr {round($core_north * $dbu)}]]
  odb::dbBox_create $column_region {*}$box
  lappend column_boxes $box
}
set column_taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach column $column_boxes {
    lassign $column x0 y0 x1 y1
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      $column_group addInst $inst
      incr column_taps
      break
    }
  }
}
puts "columns: [llength $columns] closed, $column_taps taps in them"

# The edge strips beside the outer lanes carry the side ports' and the south
# ports' wires up to the spine. Cells spread into them crowded the strips'
# mouths at the spine in global routing, so placement keeps out of them too.
set core_box [$block getCoreArea]
set west_box [[lindex $lanes 0] getBBox]
set east_box [[lindex $lanes 3] getBBox]
create_blockage -soft -region [list \
  [microns [$core_box xMin]] [microns [$west_box yMin]] [microns [$west_box xMin]] [microns [$west_box yMax]]]
create_blockage -soft -region [list \
  [microns [$east_box xMax]] [microns [$east_box yMin]] [microns [$core_box xMax]] [microns [$east_box yMax]]]

# ============================================================================
# Regions
# ============================================================================

source $::env(FLOW_DIR)/dcmp_top/regions.tcl

# ============================================================================
# Power grid
# ============================================================================

source $::env(FLOW_DIR)/dcmp_top/pdn.tcl

# ============================================================================
# Pins
# ============================================================================

# Pins by interface edge: flash ingress west at the spine, commands and
# registers north, host egress east at the spine, clocks, resets and scan
# south. The south edge is free only in the strips and channels beside the
# lanes: clk_core takes the centre channel, the flash clock, rst_flash_n
# and rst_core_n the west strip, the fabric clock and reset with scan_en
# and the top's own chains the east strip, and each lane's chains the gap
# west of it.
proc ports_like {patterns} {
  set found {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend found [get_full_name $port]
    }
  }
  return $found
}
proc gap_region {west east} {
  format "bottom:%.3f-%.3f" [expr {$west + 1.0}] [expr {$east - 1.0}]
}

set spine_middle [expr {($spine_south + $bank_south) / 2.0}]
set side_span    $::env(PIN_SIDE_SPAN)
set centre       [expr {$die_width / 2.0}]
set lane_east    [lmap x $lane_west {expr {$x + $lane_width}}]
set side_region  [format "%.3f-%.3f" [expr {$spine_middle - $side_span}] [expr {$spine_middle + $side_span}]]

# Commands and registers come in on the north edge, over the columns west
# and east of the middle one
proc column_region {column} {
  lassign $column west east
  format "top:%.3f-%.3f" [expr {$west + 1.0}] [expr {$east - 1.0}]
}
place_pin -pin_name clk_core -layer $::env(PIN_LAYER) \
  -location [list $centre 0] -force_to_die_boundary
set_io_pin_constraint -region left:$side_region  -pin_names [ports_like fin_*]
set_io_pin_constraint -region right:$side_region -pin_names [ports_like hst_*]
set_io_pin_constraint -region [column_region [lindex $columns $::env(PIN_COMMAND_COLUMN)]] \
  -pin_names [ports_like cmd_*]
set_io_pin_constraint -region [column_region [lindex $columns $::env(PIN_REGISTER_COLUMN)]] \
  -pin_names [ports_like ahb_*]
# rst_core_n feeds the clk_flash synchronizer beside the ingress FIFO under
# the 1 ns crossing bound, which counts the port's budget from the mean
# clk_core arrival. From the centre channel its wire to the west end took
# that bound and a repair of the whole top with it. The core reset
# pipeline, registered, reaches the centre from the west as easily.
set_io_pin_constraint -region [gap_region 0 [lindex $lane_west 0]] \
  -pin_names [ports_like {clk_flash rst_flash_n rst_core_n}]
set top_chains {}
for {set k 0} {$k < 4} {incr k} {
  set west [expr {$k ? [lindex $lane_east [expr {$k - 1}]] : 0}]
  set chain_ports {}
  for {set bit [expr {12 * $k}]} {$bit < 12 * $k + 12} {incr bit} {
    lappend chain_ports "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
  set_io_pin_constraint -region [gap_region $west [lindex $lane_west $k]] -pin_names $chain_ports
}
set scan_width [llength [get_ports scan_in*]]
for {set bit 48} {$bit < $scan_width} {incr bit} {
  lappend top_chains "scan_in\[$bit\]" "scan_out\[$bit\]"
}
set_io_pin_constraint -region [gap_region [lindex $lane_east 3] $die_width] \
  -pin_names [concat [ports_like {clk_fab rst_fab_n scan_en}] $top_chains]
place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER) \
  -min_distance $::env(PIN_MIN_DISTANCE) -min_distance_in_tracks \
  -corner_avoidance $::env(PIN_CORNER_AVOIDANCE)

# ============================================================================
# Results
# ============================================================================

source $::env(FLOW_DIR)/scripts/save.tcl
