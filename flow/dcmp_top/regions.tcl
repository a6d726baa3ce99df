# ============================================================================
# regions.tcl : placement regions of the top's units
# ============================================================================

# Each unit's cells are found by name, and the logic that synthesis named
# anew joins the unit whose registers alone it feeds. A region is sized for
# its cells at REGION_DENSITY and placed by its unit's data flow. Global
# placement keeps every other cell out of it.

set region_density $::env(REGION_DENSITY)

proc cell_area {inst} {
  global dbu
  set master [$inst getMaster]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# ============================================================================
# Members
# ============================================================================

set region_of [dict create]
foreach name $::env(REGION_NAMES) {
  set patterns $::env(REGION_[string toupper $name]_CELLS)
  set matched 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [dict exists $region_of $inst]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        dict set region_of $inst $name
        incr matched
        break
      }
    }
  }
  if {!$matched} {
    error "regions: $name matches no cell with '$patterns'"
  }
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Logic that synthesis named (_123_) joins a region when every named cell
# that it reaches within a few levels is in that region
set joined [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^_\d+_$} [$inst getName]]} {
    continue
  }
  set front [list $inst]
  set seen  [dict create]
  set found [dict create]
  set named 0
  for {set depth 0} {$depth < 4 && [llength $front]} {incr depth} {
    set next {}
    foreach cell $front {
      set net [output_net $cell]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[dict exists $seen $load]} {
          continue
        }
        dict set seen $load 1
        if {[regexp {^_\d+_$} [$load getName]]} {
          lappend next $load
        } else {
          incr named
          dict set found [expr {[dict exists $region_of $load] ? [dict get $region_of $load] : "-"}] 1
        }
      }
    }
    set front $next
  }
  if {$named && [dict size $found] == 1 && [lindex [dict keys $found] 0] ne "-"} {
    dict set joined $inst [lindex [dict keys $found] 0]
  }
}
set region_of [dict merge $region_of $joined]

set members [dict create]
set areas   [dict create]
dict for {inst name} $region_of {
  dict lappend members $name $inst
  dict set areas $name [expr {([dict exists $areas $name] ? [dict get $areas $name] : 0.0) + [cell_area $inst]}]
}

# ============================================================================
# Boxes
# ============================================================================

# Width from the unit's area at the region density and the region's height
proc region_width {name height} {
  global areas region_density
  expr {[dict get $areas $name] / $region_density / $height}
}

set core_west   $margin
set core_east   [expr {$margin + $core_width}]
set core_middle [expr {($core_west + $core_east) / 2.0}]
proc column_middle {column} {
  lassign $column west east
  expr {($west + $east) / 2.0}
}

# The regions below the bank row end where the columns' exclusive region
# begins, so that no tap or edge cell of a column stands in a unit's region
set region_north $bank_south
set column_boxes {}
foreach region [$block getRegions] {
  if {[$region getName] eq "columns"} {
    foreach region_box [$region getBoundaries] {
      lappend column_boxes [lmap value [list [$region_box xMin] [$region_box yMin] [$region_box xMax] [$region_box yMax]] \
        {expr {double($value) / $dbu}}]
      set region_north [expr {min($region_north, [microns [$region_box yMin]])}]
    }
  }
}

set boxes [dict create]
foreach name $::env(REGION_NAMES) {
  set height [expr {min($::env(REGION_[string toupper $name]_HEIGHT), $spine)}]
  set width  [region_width $name $height]
  switch -glob -- $name {
    ingress {
      set box [list $core_west $spine_south [expr {$core_west + $width}] [expr {$spine_south + $height}]]
    }
    packer {
      set box [list [expr {$core_east - $width}] $spine_south $core_east [expr {$spine_south + $height}]]
    }
    centre {
      set box [list [expr {$core_middle - $width / 2}] [expr {$region_north - $height}] \
                    [expr {$core_middle + $width / 2}] $region_north]
    }
    bus {
      set box [list [expr {$core_middle - $width / 2}] $spine_south \
                    [expr {$core_middle + $width / 2}] [expr {$spine_south + $height}]]
    }
    command - registers {
      set column [lindex $columns $::env(PIN_[string toupper [string trimright $name s]]_COLUMN)]
      set middle [column_middle $column]
      set box [list [expr {$middle - $width / 2}] [expr {$region_north - $height}] \
                    [expr {$middle + $width / 2}] $region_north]
    }
    pair* {
      # at the mouth of the pair's pin channel
      set pair [string range $name 4 end]
      set west [microns [[[lindex $banks [expr {2 * $pair}]] getBBox] xMax]]
      set east [microns [[[lindex $banks [expr {2 * $pair + 1}]] getBBox] xMin]]
      set middle [expr {($west + $east) / 2.0}]
      set box [list [expr {$middle - $width / 2}] [expr {$region_north - $height}] \
                    [expr {$middle + $width / 2}] $region_north]
    }
    default {
      error "regions: no place known for region $name"
    }
  }
  dict set boxes $name $box
}

# Boxes must not overlap, nor leave the spine
dict for {name box} $boxes {
  lassign $box x0 y0 x1 y1
  if {$x0 < $core_west - 1e-6 || $x1 > $core_east + 1e-6 || $y0 < $spine_south - 1e-6 || $y1 > $bank_south + 1e-6} {
    error [format "regions: %s (%.1f %.1f %.1f %.1f) leaves the spine" $name {*}$box]
  }
  foreach other_box $column_boxes {
    lassign $other_box u0 v0 u1 v1
    if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
      error "regions: $name overlaps the columns"
    }
  }
  dict for {other other_box} $boxes {
    if {$other eq $name} {
      continue
    }
    lassign $other_box u0 v0 u1 v1
    if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
      error "regions: $name and $other overlap"
    }
  }
}

# ============================================================================
# Regions and groups
# ============================================================================

foreach name $::env(REGION_NAMES) {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value [dict get $boxes $name] {expr {round($value * $dbu)}}]
  set group [odb::dbGroup_create $region $name]
  foreach inst [dict get $members $name] {
    $group addInst $inst
  }
  puts [format "region %-9s %5d cells (%4d joined by their loads), %7.1f um2, box %.1f %.1f %.1f %.1f" \
    $name [llength [dict get $members $name]] \
    [llength [lsearch -all [dict values $joined] $name]] [dict get $areas $name] {*}[dict get $boxes $name]]
}
