# ============================================================================
# handoff_sdc.tcl : one mode's constraints resolved at one corner
# ============================================================================

# HANDOFF_STEP write reads the level's SDC on the final database and writes
# it with every reference pin replaced by its clock arrival. HANDOFF_STEP
# check reads that file alone on the same database and holds each port's
# slack to the one the SDC gave.
source $::env(FLOW_DIR)/scripts/load.tcl

read_spef $::env(STAGE_SPEF)

set out_sdc    $::env(HANDOFF_OUT_SDC)
set slack_file $::env(HANDOFF_SLACKS)
set mode       $::env(HANDOFF_MODE)
set corner     $::env(CORNER)

# ============================================================================
# Port slacks
# ============================================================================

# Setup and hold slack of every port, with and without the credit for the
# clock path shared by launch and capture
proc port_slacks {} {
  set slacks {}
  foreach crpr {1 0} {
    set ::sta_crpr_enabled $crpr
    foreach port [concat [all_inputs] [all_outputs]] {
      set name [get_full_name $port]
      foreach side {max min} {
        set slack [get_property $port slack_$side]
        if {![string is double -strict $slack] || abs($slack) > 1e20} {
          set slack none
        }
        dict set slacks $crpr $side $name $slack
      }
    }
  }
  set ::sta_crpr_enabled 1
  return $slacks
}

if {$::env(HANDOFF_STEP) eq "banks"} {

  # ==========================================================================
  # Ports whose register stage meets a bank or a lane
  # ==========================================================================

  # Every path counts, not only the worst, with scan_en free as in the
  # timing models. The banks have a typical view only, and a lane is a
  # timing model here, so such ports are listed.
  set ::clock_tree_built 1
  set ::env(STAGE_SDC) $::env(SDC_FILE)
  read_constraints

  set banks {fakeram7_256x256 fakeregfile_128x64}
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set reach {bank {} lane {} none {}}
  set ports 0
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    incr ports
    if {[get_property $port direction] eq "input"} {
      set pins [get_fanout -from $port -endpoints_only]
    } else {
      set pins [get_fanin -to $port -startpoints_only]
    }
    set masters {}
    foreach pin $pins {
      if {![get_property $pin is_port]} {
        lappend masters [get_property [get_cells -of_objects $pin] ref_name]
      }
    }
    set kinds {}
    foreach master [lsort -unique $masters] {
      if {$master in $banks} {
        lappend kinds bank
      } elseif {$master eq "dcmp_lane"} {
        lappend kinds lane
      }
    }
    foreach kind [expr {[llength $kinds] ? [lsort -unique $kinds] : "none"}] {
      dict lappend reach $kind $name
    }
  }
  set file [open $::env(HANDOFF_BANKS) w]
  puts $file "ports $ports"
  dict for {kind names} $reach {
    puts $file "$kind [llength $names] [lsort -dictionary $names]"
  }
  close $file
  puts "handoff_sdc: $ports ports, [llength [dict get $reach bank]] reach a bank, [llength [dict get $reach lane]] a lane"

} elseif {$::env(HANDOFF_STEP) eq "write"} {

  # ==========================================================================
  # Constraints as sign-off reads them
  # ==========================================================================

  foreach {name value} $::env(HANDOFF_MODE_VARS) {
    set ::env($name) $value
  }
  set ::env(SIGNOFF_MODE)   $mode
  set ::env(SIGNOFF_CORNER) $::env(HANDOFF_CORNER_NAME)
  set ::clock_tree_built 1
  set ::env(STAGE_SDC) $::env(SDC_FILE)
  read_constraints

  set file [open $slack_file w]
  puts $file [port_slacks]
  close $file

  # The models' minimum period of each clock comes from paths inside the
  # level. Whether the worst of them meets a bank is noted.
  set banks {fakeram7_256x256 fakeregfile_128x64}
  foreach clock [all_clocks] {
    set worst ""
    foreach end [find_timing_paths -path_delay max -to $clock -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
      if {![get_property [$end startpoint] is_port] && ![get_property [$end pin] is_port]} {
        set worst $end
        break
      }
    }
    if {$worst eq ""} {
      puts "note internal [get_name $clock]: no register path among the 1000 worst ends"
      continue
    }
    set masters [lmap pin [[$worst path] pins] {
      expr {[get_property $pin is_port] ? [continue] : [get_property [get_cells -of_objects $pin] ref_name]}
    }]
    set met [lsort -unique [lmap master $masters {expr {$master in $banks ? $master : [continue]}}]]
    puts [format "note internal %s: worst register path slack %.2f ps, banks on it: %s" \
      [get_name $clock] [expr {[$worst slack] * 1e12}] [expr {[llength $met] ? [join $met ,] : "none"}]]
  }

  # ==========================================================================
  # Reference pins resolved
  # ==========================================================================

  # A port delay that counts from a reference pin starts from that pin's
  # clock arrival: the late one for input -max and output -min, the early
  # one for input -min and output -max. The common-path credit between the
  # reference register and a port's own register is lost with the pin.
  set written $out_sdc.written
  write_sdc -digits 4 $written

  set arrival_side {input,max late input,min early output,max early output,min late}
  set lines {}
  set resolved 0
  set references {}
  set file [open $written]
  foreach line [split [read -nonewline $file] \n] {
    if {![string match *-reference_pin* $line]} {
      lappend lines $line
      continue
    }
    set pattern {^set_(input|output)_delay (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}
    if {![regexp $pattern $line -> kind delay before pin after]} {
      error "handoff_sdc: reference pin in an unparsed line: $line"
    }
    set sides [regexp -all -inline -- {-(?:max|min)(?= |$)} "$before $after"]
    if {![llength $sides]} {
      set sides {-max -min}
    }
    regsub -all -- { -(max|min)(?= |$)} " $before" "" options
    foreach side $sides {
      set side [string range $side 1 end]
      set which [dict get $arrival_side $kind,$side]
      set arrival [get_property [get_pins $pin] arrival_[expr {$which eq "late" ? "max" : "min"}]_rise]
      if {![string is double -strict $arrival]} {
        error "handoff_sdc: no clock arrival at reference pin $pin"
      }
      dict set references $pin $which $arrival
      set value [expr {$kind eq "input" ? $delay + $arrival : $delay - $arrival}]
      lappend lines [format "set_%s_delay %.4f%s -%s %s" $kind $value $options $side $after]
      incr resolved
    }
  }
  close $file
  file delete $written
  if {!$resolved} {
    error "handoff_sdc: no reference pin found in the written constraints"
  }

  # ==========================================================================
  # Stand-alone file
  # ==========================================================================

  set file [open $out_sdc w]
  puts $file "# $::env(DESIGN_NAME), mode $mode, corner $corner ($::env(HANDOFF_CORNER_NAME)), from [file tail $::env(SDC_FILE)]"
  puts $file "# Port delays count from the clock edge at the clock port. The signed-off"
  puts $file "# constraints counted them from the register clock pins below, whose"
  puts $file "# propagated arrival at this corner, with this file's derates, is added"
  puts $file "# here. The file holds for this corner only, with propagated clocks."
  dict for {pin arrivals} $references {
    dict for {which arrival} $arrivals {
      puts $file [format "#   %-60s %-5s %9.4f ps" $pin $which $arrival]
    }
  }
  foreach line $lines {
    if {[string match "# generated-by*" $line] || [string match "# libraries*" $line]} continue
    puts $file $line
  }
  close $file
  puts "handoff_sdc: $out_sdc written, $resolved port delays resolved"

} else {

  # ==========================================================================
  # Stand-alone file against the signed-off reading
  # ==========================================================================

  foreach name {SIGNOFF_MODE SIGNOFF_CORNER SCAN_EN_CASE} {
    unset -nocomplain ::env($name)
  }
  unset -nocomplain ::clock_tree_built
  set ::env(STAGE_SDC) $out_sdc
  read_constraints

  set file [open $slack_file]
  set signed [read $file]
  close $file
  set alone [port_slacks]

  # The file must name no tool path, variable or sign-off procedure
  set failed 0
  set file [open $out_sdc]
  set number 0
  foreach line [split [read $file] \n] {
    incr number
    if {[regexp {^\s*#} $line]} continue
    if {[regexp {(/opt/|::env|\$env|\msource\M|reference_pin|at_mean_arrival|clock_tree_built)} $line found]} {
      puts "FAIL line $number of the file holds '$found'"
      incr failed
    }
  }
  close $file

  # Without the common-path credit both readings must agree to the written
  # digits at every port. With it, the file may only be more pessimistic.
  set timed 0
  set ports [dict size [dict get $signed 0 max]]
  foreach side {max min} {
    set credit 0.0
    set credit_port ""
    dict for {port slack} [dict get $signed 0 $side] {
      if {![dict exists $alone 0 $side $port]} {
        puts "FAIL $side $port: missing from the stand-alone reading"
        incr failed
        continue
      }
      set other [dict get $alone 0 $side $port]
      if {$slack eq "none" || $other eq "none"} {
        if {$slack ne $other} {
          puts "FAIL $side $port: slack $slack signed off, $other stand-alone"
          incr failed
        }
        continue
      }
      incr timed
      if {abs($slack - $other) > 0.001} {
        puts [format "FAIL %s %s: slack %.4f signed off, %.4f stand-alone" $side $port $slack $other]
        incr failed
      }
      set with_credit [dict get $signed 1 $side $port]
      set without [dict get $alone 1 $side $port]
      if {$without > $with_credit + 0.001} {
        puts [format "FAIL %s %s: stand-alone slack %.4f above the signed-off %.4f" $side $port $without $with_credit]
        incr failed
      }
      if {$with_credit - $without > $credit} {
        set credit [expr {$with_credit - $without}]
        set credit_port $port
      }
    }
    puts [format "note %s: common-path credit lost at most %.2f ps (%s)" \
      [dict get {max setup min hold} $side] $credit [expr {$credit_port eq "" ? "none" : $credit_port}]]
    foreach {reading slacks} [list signed-off [dict get $signed 1 $side] stand-alone [dict get $alone 1 $side]] {
      set timed_slacks [lsearch -all -inline -not -exact [dict values $slacks] none]
      if {[llength $timed_slacks]} {
        puts [format "note %s: worst port slack %.2f ps in the %s reading" \
          [dict get {max setup min hold} $side] [tcl::mathfunc::min {*}$timed_slacks] $reading]
      }
    }
  }
  if {!$timed} {
    puts "FAIL no port is timed"
    incr failed
  }
  set label "$::env(DESIGN_NAME) $mode $corner"
  if {$failed} {
    puts "FAIL $label: $failed faults"
    error "handoff_sdc: check failed"
  }
  puts "PASS $label: $timed setup and hold slacks of $ports ports agree without the common-path credit"
}
