# ============================================================================
# clock_tree.tcl : clock insertion, skew and scheduled offsets
# ============================================================================

source [file dirname [info script]]/load_timing.tcl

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
proc ps {value} {
  format %.1f $value
}

# The limits are stated at one corner, where a figure beyond one fails. At
# any other corner it is printed as beyond and the step goes on. A figure
# that cannot be measured fails at every corner.
set corner $::env(SIGNOFF_CORNER)
set judged [expr {$corner eq $::env(MEASURE_LIMIT_CORNER)}]
set beyond 0
proc judge {name measured within detail} {
  global judged beyond
  if {$judged || !$measured || $within} {
    verdict $name [expr {$measured && $within}] $detail
  } else {
    incr beyond
    puts "note beyond $name: $detail"
  }
}
if {!$judged} {
  puts "note corner $corner: limits hold at $::env(MEASURE_LIMIT_CORNER), so a figure beyond one is reported, not failed"
}

set core_clock      $::env(MEASURE_CORE_CLOCK)
set block           $::env(MEASURE_BLOCK)
set copies          $::env(MEASURE_COPIES)
set limit_insertion $::env(MEASURE_INSERTION_PS)
set limit_block     $::env(MEASURE_BLOCK_INSERTION_PS)
set limit_skew      $::env(MEASURE_SKEW_PS)
set limit_flat_skew $::env(MEASURE_FLAT_SKEW_PS)
set limit_offset    $::env(MEASURE_OFFSET_PS)
set tolerance       $::env(MEASURE_OFFSET_TOLERANCE_PS)

# ============================================================================
# Sinks
# ============================================================================

# Every flop's clock pin and every clock pin of a macro. Clock gates sit
# inside the tree and are not sinks.
set macro_cells {}
foreach master $::env(MEASURE_MACROS) {
  lappend macro_cells {*}[get_cells -quiet -hierarchical -filter "ref_name == $master"]
}
set macro_names [lmap cell $macro_cells {get_full_name $cell}]
set sink_pins {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {[get_full_name [get_cells -of_objects $pin]] ni $macro_names} {
    lappend sink_pins $pin
  }
}
foreach cell $macro_cells {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_clock]} {
      lappend sink_pins $pin
    }
  }
}

# Each sink's clock, its late arrival, its latency midway between the early
# and the late arrival and its early arrival, in ps from the clock's edge at
# the port
set sinks {}
set unclocked {}
foreach pin $sink_pins {
  set clocks [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
  set name [get_full_name $pin]
  if {[llength $clocks] != 1} {
    lappend unclocked "$name ([llength $clocks] clocks)"
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  dict set sinks $name [list [lindex $clocks 0] $late [expr {($early + $late) / 2.0}] $early]
}
verdict sinks [expr {[dict size $sinks] > 0 && ![llength $unclocked]}] \
  "[dict size $sinks] clock pins with one clock each, [llength $unclocked] with none or several [lrange $unclocked 0 3]"

# The block's instances in a flat run; the lane alone is its own one copy
set instances [lmap cell [get_cells -quiet -hierarchical -filter "ref_name == $block"] {get_full_name $cell}]
set flat [llength $instances]
if {!$flat} {
  set instances {""}
}
proc copy_of {name} {
  global instances flat
  if {!$flat} {
    return ""
  }
  foreach instance $instances {
    if {[string match $instance/* $name]} {
      return $instance
    }
  }
  return top
}

# ============================================================================
# Schedule
# ============================================================================

# The offsets table of the schedule document: pattern, offset in ps, reason
set schedule {}
set file [open $::env(MEASURE_SCHEDULE)]
set lines [split [read $file] \n]
close $file
set borders [lsearch -all -regexp $lines {^=+( +=+)+ *$}]
if {[llength $borders] != 3} {
  error "clock_tree: $::env(MEASURE_SCHEDULE) holds no table of offsets ([llength $borders] table borders)"
}
lassign $borders head_top head_bottom table_bottom
set header [regexp -all -inline {\S+(?: \S+)*} [lindex $lines [expr {$head_top + 1}]]]
if {$header ne {Pattern {Offset (ps)} Reason}} {
  error "clock_tree: the schedule's columns are '$header', not Pattern, Offset (ps), Reason"
}
set second_column [string first " =" [lindex $lines $head_top]]
foreach line [lrange $lines [expr {$head_bottom + 1}] [expr {$table_bottom - 1}]] {
  if {[string trim $line] eq ""} continue
  if {[string index $line 0] eq " "} continue
  set pattern [string trim [string range $line 0 $second_column]]
  set offset  [lindex [string range $line $second_column end] 0]
  if {![string is double -strict $offset]} {
    error "clock_tree: the schedule's row '$line' has no offset in ps"
  }
  lappend schedule $pattern $offset
}

# A lane's rows name its instances; the lane alone is matched under each
proc scheduled {name} {
  global schedule flat copies
  set names [expr {$flat ? [list $name] : [lmap copy $copies {string cat $copy / $name}]}]
  foreach {pattern offset} $schedule {
    foreach candidate $names {
      set instance [join [lrange [split $candidate /] 0 end-1] /]
      if {[string match $pattern $candidate] || [string match $pattern $instance]} {
        return [list $pattern $offset]
      }
    }
  }
  return {}
}

# ============================================================================
# Groups
# ============================================================================

# A group is a lane's clock_core sinks, or every sink of a clock across the
# hierarchy. Scheduled sinks are left out of the skew and the means.
set groups {}
set matched {}
dict for {name sink} $sinks {
  lassign $sink clock late latency
  set copy [copy_of $name]
  set row [scheduled $name]
  if {$clock eq $core_clock && $copy ne "top"} {
    dict lappend groups "lane $copy" $name
  }
  if {$flat} {
    dict lappend groups "clock $clock" $name
  }
  if {[llength $row]} {
    dict lappend matched [lindex $row 0] $name
  }
}
if {![dict exists $groups "lane [lindex $instances 0]"]} {
  error "clock_tree: no $core_clock sink found in the block"
}

# Count, least, greatest and mean latency of each group's unscheduled sinks
set spread {}
dict for {group names} $groups {
  set free {}
  foreach name $names {
    if {![llength [scheduled $name]]} {
      lappend free [lindex [dict get $sinks $name] 2]
    }
  }
  set free [lsort -real $free]
  set mean [expr {[llength $free] ? [tcl::mathop::+ {*}$free] / [llength $free] : 0.0}]
  dict set spread $group [list [llength $free] [lindex $free 0] [lindex $free end] $mean]
}

# ============================================================================
# Insertion
# ============================================================================

# Earliest arrival, mean latency and latest arrival of each clock over all
# of its sinks, scheduled ones included
set per_clock {}
dict for {name sink} $sinks {
  lassign $sink clock late latency early
  dict lappend per_clock $clock [list $early $latency $late]
}
foreach clock [lsort [dict keys $per_clock]] {
  set figures [dict get $per_clock $clock]
  set earliest [tcl::mathfunc::min {*}[lmap figure $figures {lindex $figure 0}]]
  set mean [expr {[tcl::mathop::+ {*}[lmap figure $figures {lindex $figure 1}]] / [llength $figures]}]
  set latest [tcl::mathfunc::max {*}[lmap figure $figures {lindex $figure 2}]]
  puts "note insertion $clock at $corner: earliest [ps $earliest] ps, mean [ps $mean] ps, latest [ps $latest] ps over [llength $figures] sinks"
}

# Latest arrival from the top's port to every sink of the core clock, and
# from each lane's own port to its sinks
if {$flat} {
  set latest 0.0
  set latest_pin ""
  dict for {name sink} $sinks {
    lassign $sink clock late
    if {$clock eq $core_clock && $late > $latest} {
      set latest $late
      set latest_pin $name
    }
  }
  judge "insertion top" [expr {$latest_pin ne ""}] [expr {$latest <= $limit_insertion}] \
    "[ps $latest] ps at $latest_pin, at most $limit_insertion ps"
}

# A lane's port is a hierarchical pin, which has no arrival of its own in a
# flat session, so there the lane's latency counts from its first clock load
foreach instance $instances {
  set start 0.0
  if {$flat} {
    set arrivals [lmap pin [leaf_pins [get_nets $instance/$core_clock]] {
      if {![string match $instance/* [get_full_name $pin]]} continue
      get_property $pin arrival_max_rise
    }]
    if {![llength $arrivals]} {
      error "clock_tree: $instance/$core_clock reaches no load inside $instance"
    }
    set start [tcl::mathfunc::min {*}$arrivals]
  }
  set latest 0.0
  set latest_pin ""
  foreach name [dict get $groups "lane $instance"] {
    set late [lindex [dict get $sinks $name] 1]
    if {$late - $start > $latest} {
      set latest [expr {$late - $start}]
      set latest_pin $name
    }
  }
  set label [expr {$flat ? "insertion $instance" : "insertion $block"}]
  judge $label [expr {$latest_pin ne ""}] [expr {$latest <= $limit_block}] \
    "[ps $latest] ps from its port to $latest_pin, at most $limit_block ps"
}

# ============================================================================
# Skew outside the schedule
# ============================================================================

dict for {group names} $groups {
  lassign $group kind which
  lassign [dict get $spread $group] count low high mean
  if {$kind eq "lane"} {
    set limit $limit_skew
    set label [expr {$flat ? "skew $which" : "skew $block"}]
  } elseif {$which eq $core_clock} {
    set limit $limit_flat_skew
    set label "skew $which across the hierarchy"
  } else {
    set limit $limit_skew
    set label "skew $which"
  }
  judge $label [expr {$count > 0}] [expr {$high - $low <= $limit}] \
    "[ps [expr {$high - $low}]] ps over $count sinks ([ps $low] to [ps $high] ps, mean [ps $mean]), at most $limit ps"
}

# ============================================================================
# Scheduled offsets
# ============================================================================

# Each sink's offset is its latency less the mean of the unscheduled sinks
# of its group: its own lane, or its clock across the hierarchy
set rows 0
foreach {pattern offset} $schedule {
  incr rows
  if {![dict exists $matched $pattern]} {
    if {$flat} {
      verdict "offset $pattern" 0 "the schedule's row matches no clock pin"
    } else {
      puts "note offset $pattern: no pin of the lane alone, judged in the flat run"
    }
    continue
  }
  set worst 0.0
  set worst_pin ""
  set built {}
  foreach name [dict get $matched $pattern] {
    lassign [dict get $sinks $name] clock late latency
    set copy [copy_of $name]
    set group [expr {$clock eq $core_clock && $copy ne "top" ? "lane $copy" : "clock $clock"}]
    set mean [lindex [dict get $spread $group] 3]
    set own [expr {$latency - $mean}]
    set difference [expr {$own - $offset}]
    lappend built $own
    puts "note offset $pattern at $name: built [ps $own] ps"
    if {abs($difference) >= abs($worst)} {
      set worst $difference
      set worst_pin $name
    }
  }
  set built [lsort -real $built]
  judge "offset $pattern" [expr {$worst_pin ne ""}] \
    [expr {abs($offset) <= $limit_offset && abs($worst) <= $tolerance}] \
    "scheduled $offset ps, built [ps [lindex $built 0]] to [ps [lindex $built end]] ps on [llength $built] pins, worst [ps $worst] ps off at $worst_pin; at most $limit_offset ps and within $tolerance ps"
}
if {!$rows} {
  verdict offsets 1 "no offset is scheduled"
}

if {$judged} {
  puts "clock tree at $corner: $passed passed, $failed failed"
} else {
  puts "clock tree at $corner: $passed passed, $failed failed, $beyond beyond a limit"
}
if {$failed} {
  error "clock tree check failed"
}
