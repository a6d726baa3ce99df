# ============================================================================
# check_macros.tcl : placed macros lie in the core, apart, on grid
# ============================================================================

set macro_block [ord::get_db_block]
set macro_grid  [[[ord::get_db] getTech] getManufacturingGrid]
set macro_core  [$macro_block getCoreArea]
set macro_boxes {}
set macro_faults {}
foreach inst [$macro_block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box  [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend macro_faults "$name is not placed"
    continue
  }
  if {[$box xMin] < [$macro_core xMin] || [$box yMin] < [$macro_core yMin] ||
      [$box xMax] > [$macro_core xMax] || [$box yMax] > [$macro_core yMax]} {
    lappend macro_faults "$name leaves the core"
  }
  if {[$box xMin] % $macro_grid || [$box yMin] % $macro_grid} {
    lappend macro_faults "$name is off the manufacturing grid"
  }
  foreach {other other_box} $macro_boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      lappend macro_faults "$name overlaps $other"
    }
  }
  lappend macro_boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $macro_faults]} {
  error "illegal macro placement: [join $macro_faults {; }]"
}
puts "macros: [expr {[llength $macro_boxes] / 2}] placed legally"
