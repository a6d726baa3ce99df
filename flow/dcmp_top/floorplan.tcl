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

# From south to north: the lane row, the spine, the bank row and the north
# strip; from west to east: an edge strip, four lanes with channels between
# them and another edge strip. The lane pitch is rounded down to the grid,
# so no channel is wider than LANE_CHANNEL. At the plan's lane of 78 by
# 100 um this is 348 + 2 x 12 = 372 um by 100 + 25 + 84 + 24 = 233 um.
set lane_pitch  [on_grid [expr {$lane_width + $::env(LANE_CHANNEL)}]]
set edge        [on_grid $::env(LANE_EDGE_STRIP)]
set core_width  [expr {2 * $edge + 3 * $lane_pitch + $lane_width}]
set spine       $::env(SPINE_HEIGHT)
set north_strip $::env(NORTH_STRIP_HEIGHT)

set margin $::env(CORE_MARGIN)
set lane_south $margin
set bank_south [expr {$margin + [on_grid [expr {$lane_height + $spine}]]}]
set bank_north [expr {$bank_south + $bank_height}]
set core_north [expr {ceil(($bank_north + $north_strip) / 0.27) * 0.27}]
set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_north + $margin}]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] $core_north]
source $::env(MAKE_TRACKS)
set_flow_layers

puts [format "outline: die %.2f x %.2f um, lane pitch %.3f um, channel %.3f um" \
  $die_width $die_height $lane_pitch [expr {$lane_pitch - $lane_width}]]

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

# The clock gates of the ingress FIFO sit at the west end of the spine
# beside the flash pins, the packer's at the east end beside the host pins,
# and the register mirror's in the north strip. Each is an inclusive region:
# its cells stay inside, other cells may use the room left. The registers
# behind the gates place freely. Held in the regions as well, they took
# about 3,400 more buffers at placement, and the tree's skew among the
# registers grew from 22 to 53 ps.
set spine_south [expr {$lane_south + $lane_height}]
set core_east   [expr {$margin + $core_width}]
set region_boxes [list \
  ingress [list $margin $spine_south [expr {$margin + $::env(REGION_SPINE_END_WIDTH)}] $bank_south] \
          $::env(REGION_INGRESS_CELLS) \
  packer  [list [expr {$core_east - $::env(REGION_SPINE_END_WIDTH)}] $spine_south $core_east $bank_south] \
          $::env(REGION_PACKER_CELLS) \
  north   [list $margin $bank_north $core_east $core_north] \
          $::env(REGION_NORTH_CELLS)]
foreach {name box patterns} $region_boxes {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach pattern $patterns {
    set matched 0
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr matched
      }
    }
    if {!$matched} {
      error "floorplan: region $name pattern '$pattern' matches no cell"
    }
    incr members $matched
  }
  puts "region $name: $members cells"
}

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

place_pin -pin_name clk_core -layer $::env(PIN_LAYER) \
  -location [list $centre 0] -force_to_die_boundary
set_io_pin_constraint -region left:$side_region  -pin_names [ports_like fin_*]
set_io_pin_constraint -region right:$side_region -pin_names [ports_like hst_*]
set_io_pin_constraint -region top:[format "%.3f-%.3f" [expr {0.1 * $die_width}] [expr {0.45 * $die_width}]] \
  -pin_names [ports_like cmd_*]
set_io_pin_constraint -region top:[format "%.3f-%.3f" [expr {0.55 * $die_width}] [expr {0.9 * $die_width}]] \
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
