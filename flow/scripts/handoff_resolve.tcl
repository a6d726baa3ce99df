# ============================================================================
# handoff_resolve.tcl : one mode's constraints resolved at one corner
# ============================================================================

# The committed SDC is read as sign-off reads it, on the handed-off netlist
# and SPEF, and written twice: as sign-off read it, with the reference pins
# that sign-off's run chose, and as a stand-alone file in which each port
# delay counts from the clock edge at the clock port.

# Fill, decap and tap cells have no timing view
suppress_msg 198
source $::env(FLOW_DIR)/check/load_timing.tcl

set out_sdc     $::env(HANDOFF_OUT_SDC)
set reading_sdc $::env(HANDOFF_READING_SDC)
set label       $::env(HANDOFF_LABEL)

# ============================================================================
# Reference pins of sign-off's run
# ============================================================================

# The sign-off procedure picks the register nearest the mean clock arrival,
# and among registers a few femtoseconds apart the pick differs between
# timers and libraries. Sign-off's own pick, from its timing facts, is the
# one that its slacks count from.
set chosen {}
set file [open $::env(HANDOFF_FACTS)]
foreach line [split [read $file] \n] {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "reference"} {
    lassign $fields -> clock pin arrival
    if {![llength [get_pins -quiet $pin]]} {
      error "handoff_resolve: sign-off's reference pin $pin of $clock is not in the netlist"
    }
    dict set chosen $clock [list $pin $arrival]
  }
}
close $file

# ============================================================================
# Internal paths
# ============================================================================

# The models' minimum period of each clock comes from paths inside the
# level. Whether the worst of them meets a bank is noted.
set banks {fakeram7_256x256 fakeregfile_128x64}
foreach clock [all_clocks] {
  set worst ""
  foreach end [find_timing_paths -path_delay max -to $clock -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
    if {![get_property [get_property $end startpoint] is_port] && ![get_property [$end pin] is_port]} {
      set worst $end
      break
    }
  }
  if {$worst eq ""} {
    puts "note internal [get_name $clock]: no register path among the 1000 worst ends"
    continue
  }
  set masters [lmap point [get_property $worst points] {
    set pin [$point pin]
    expr {[get_property $pin is_port] ? [continue] : [get_property [get_cells -of_objects $pin] ref_name]}
  }]
  set met [lsort -unique [lmap master $masters {expr {$master in $banks ? $master : [continue]}}]]
  puts [format "note internal %s: worst register path slack %.2f ps, banks on it: %s" \
    [get_name $clock] [expr {[$worst slack] * 1e12}] [expr {[llength $met] ? [join $met ,] : "none"}]]
}

# ============================================================================
# Reference pins resolved
# ============================================================================

# A port delay that counts from a reference pin starts from that pin's
# clock arrival, which sign-off's timer takes late for -max and early for
# -min, on outputs as on inputs. The common-path credit between the
# reference register and a port's own register is lost with the pin.
set written $out_sdc.written
write_sdc -digits 6 $written

set arrival_side {max late min early}
set reading {}
set lines {}
set resolved 0
set references {}
set file [open $written]
foreach line [split [read -nonewline $file] \n] {
  if {[string match "# *" $line]} continue
  if {![string match *-reference_pin* $line]} {
    lappend reading $line
    lappend lines $line
    continue
  }
  set pattern {^set_(input|output)_delay (\S+) (.*)-clock \[get_clocks \{([^\}]+)\}\](.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}
  if {![regexp $pattern $line -> kind delay before clock middle pin after]} {
    error "handoff_resolve: reference pin in an unparsed line: $line"
  }
  if {![dict exists $chosen $clock]} {
    error "handoff_resolve: sign-off's run records no reference pin of $clock"
  }
  set pin [lindex [dict get $chosen $clock] 0]
  lappend reading "set_${kind}_delay $delay $before-clock \[get_clocks {$clock}\]$middle -reference_pin \[get_pins {$pin}\] $after"

  set options "$before-clock \[get_clocks {$clock}\]$middle"
  set sides [regexp -all -inline -- {-(?:max|min)(?= |$)} $options]
  if {![llength $sides]} {
    set sides {-max -min}
  }
  regsub -all -- { -(max|min)(?= |$)} " $options" "" options
  foreach side $sides {
    set side [string range $side 1 end]
    set which [dict get $arrival_side $side]
    set arrival [get_property [get_pins $pin] arrival_${side}_rise]
    if {![string is double -strict $arrival]} {
      error "handoff_resolve: no clock arrival at reference pin $pin"
    }
    dict set references $pin $which $arrival
    set value [expr {$kind eq "input" ? $delay + $arrival : $delay - $arrival}]
    lappend lines [format "set_%s_delay %.6f%s -%s %s" $kind $value $options $side $after]
    incr resolved
  }
}
close $file
file delete $written
if {!$resolved} {
  error "handoff_resolve: no reference pin found in the written constraints"
}

# The arrivals taken here against the one that sign-off's run recorded
dict for {clock entry} $chosen {
  lassign $entry pin recorded
  if {[dict exists $references $pin]} {
    set arrivals [dict get $references $pin]
    puts [format "note reference %s %s: early %.3f, late %.3f, recorded by sign-off %.3f" $clock $pin \
      [dict get $arrivals early] [dict get $arrivals late] [expr {$recorded * 1000.0}]]
  }
}

# ============================================================================
# Files
# ============================================================================

set file [open $reading_sdc w]
puts $file "# $label: constraints as sign-off read them, with the reference pins of its run"
puts $file [join $reading \n]
close $file

set file [open $out_sdc w]
puts $file "# $::env(MEASURE_TOP), $label"
puts $file "# Port delays count from the clock edge at the clock port. The signed-off"
puts $file "# constraints counted them from the register clock pins below, whose"
puts $file "# propagated arrival at this corner, with this file's derates, is added"
puts $file "# here. The file holds for this corner only, with propagated clocks and"
puts $file "# on-chip variation analysis."
dict for {pin arrivals} $references {
  dict for {which arrival} $arrivals {
    puts $file [format "#   %-60s %-5s %9.4f ps" $pin $which $arrival]
  }
}
puts $file [join $lines \n]
puts $file "set_operating_conditions -analysis_type on_chip_variation"
close $file
puts "handoff_resolve: $out_sdc written, $resolved port delays resolved"
