# ============================================================================
# floorplan.tcl : lane outline, history banks, taps, grid and pins
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl
check_constrained

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Outline
# ============================================================================

# The core holds the cells and the four banks at CORE_UTILIZATION. Cell area
# counts each plain flop at the size of the scan flop that replaces it in the
# next stage. Width and height follow from area = W * H and H = aspect * W,
# so W = sqrt(area / aspect). At the plan's estimate (22,000 cells, about
# 2,900 um2 with scan, and 4 x 8.36 x 33.6 = 1,124 um2 of banks) the core is
# 7,450 um2, about 76 by 98 um, and the die 80 by 102 um with the margins.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set core_area   [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
set core_width  [expr {sqrt($core_area / $::env(CORE_ASPECT_RATIO))}]
set core_height [expr {$core_area / $core_width}]
set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]

# The margin is a whole number of rows and of M4 tracks (2.16 um), so that
# banks flush with the core's south edge have their M4 pins on track.
set margin $::env(CORE_MARGIN)
set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(MAKE_TRACKS)
set_flow_layers

puts [format "outline: cells %.1f um2, banks %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

# ============================================================================
# History banks
# ============================================================================

# Two mirrored pairs stand on the south edge of the core with the copier
# between them. Every bank turns its pin edge towards the lane's middle: the
# west pair is flipped (MY), the east pair is as drawn (R0). Within a pair a
# pin channel separates the outer bank's pins from the inner bank's back.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks $inst
  }
}
set banks [lsort -dictionary -command {apply {{a b} {
  string compare -nocase [$a getName] [$b getName]}}} $banks]
if {[llength $banks] != 4} {
  error "floorplan: the lane needs four history banks, found [llength $banks]"
}

set core       [$block getCoreArea]
set core_left  [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_south [expr {double([$core yMin]) / $dbu}]
set bank_width [expr {double([[[lindex $banks 0] getMaster] getWidth]) / $dbu}]
set channel    $::env(MACRO_PIN_CHANNEL)

proc on_site {x} {
  global core_left site_width
  expr {$core_left + floor(($x - $core_left) / $site_width + 1e-6) * $site_width}
}

set bank_places [list \
  [on_site $core_left]                                               MY \
  [on_site [expr {$core_left + $bank_width + $channel}]]             MY \
  [on_site [expr {$core_right - 2 * $bank_width - $channel}]]        R0 \
  [on_site [expr {$core_right - $bank_width}]]                       R0]
foreach bank $banks {x orient} $bank_places {
  place_macro -macro_name [$bank getName] -location [list $x $core_south] \
    -orientation $orient -exact
  $bank setPlacementStatus FIRM
}

source $::env(FLOW_DIR)/scripts/check_macros.tcl

# ============================================================================
# Keep-outs and taps
# ============================================================================

# Rows are cut back from every bank by the halo, so no cell sits against a
# bank's pins or its supply bars.
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# Some bank pins lie level with a supply bar one track inside the bank. A
# via dropped onto such a pin from M5 is enclosed into the bar, a short
# that the router could not clear, so M5 keeps off a strip over each pin
# edge and every pin is entered on M4 from outside.
set m5 [[$db getTech] findLayer M5]
set strip [expr {round($::env(MACRO_PIN_KEEPOUT) * $dbu)}]
foreach bank $banks {
  set box [$bank getBBox]
  foreach iterm [$bank getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin_x [[$iterm getBBox] xMin]
      break
    }
  }
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set left  [$box xMin]
    set right [expr {[$box xMin] + $strip}]
  } else {
    set left  [expr {[$box xMax] - $strip}]
    set right [$box xMax]
  }
  odb::dbObstruction_create $block $m5 $left [$box yMin] $right [$box yMax]
}

# ============================================================================
# Power grid
# ============================================================================

source $::env(FLOW_DIR)/dcmp_lane/pdn.tcl

# ============================================================================
# Pins
# ============================================================================

# Every pin is on the north edge, facing the top's spine. The read bus takes
# the west part, the lane output the east part towards the packer, and the
# clock sits at the centre with reset and scan beside it.
set centre [expr {$die_width / 2.0}]
set gap    $::env(PIN_CENTRE_HALF_WIDTH)
set north  $die_height

proc ports_like {patterns} {
  set found {}
  foreach pattern $patterns {
    lappend found {*}[get_ports $pattern]
  }
  return $found
}

place_pin -pin_name clk_core -layer $::env(PIN_LAYER) \
  -location [list $centre $north] -force_to_die_boundary
set_io_pin_constraint -region top:[expr {$centre - $gap}]-[expr {$centre - 0.3}] \
  -pin_names [ports_like {scan_en scan_in*}]
set_io_pin_constraint -region top:[expr {$centre + 0.3}]-[expr {$centre + $gap}] \
  -pin_names [ports_like {rst_core_n scan_out*}]
set_io_pin_constraint -region top:$::env(PIN_CORNER_AVOIDANCE)-[expr {$centre - $gap}] \
  -pin_names [ports_like rbus_*]
set_io_pin_constraint -region top:[expr {$centre + $gap}]-[expr {$die_width - $::env(PIN_CORNER_AVOIDANCE)}] \
  -pin_names [ports_like lout_*]
place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER) \
  -min_distance $::env(PIN_MIN_DISTANCE) -min_distance_in_tracks \
  -exclude left:* -exclude right:* -exclude bottom:*

# ============================================================================
# Results
# ============================================================================

source $::env(FLOW_DIR)/scripts/save.tcl
