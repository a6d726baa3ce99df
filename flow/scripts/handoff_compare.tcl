# ============================================================================
# handoff_compare.tcl : port figures of the top, flat or by its model
# ============================================================================

# HANDOFF_VIEW flat times the routed top with the lanes' netlists and
# extractions; HANDOFF_VIEW model times the top's Liberty model alone. Both
# read the stand-alone SDC of one mode and corner.
set_thread_count $::env(NUM_CORES)
suppress_msg 1212

set view    $::env(HANDOFF_VIEW)
set work    $::env(HANDOFF_WORK)
set figures $::env(HANDOFF_FIGURES)
file mkdir $work

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}

# ============================================================================
# Design
# ============================================================================

if {$view eq "flat"} {
  foreach netlist $::env(HANDOFF_NETLISTS) {
    read_verilog $netlist
  }
  link_design dcmp_top

  # The top's nets first, so that each lane's port nodes join them
  foreach {instance spef} [concat [list "" $::env(HANDOFF_TOP_SPEF)] $::env(HANDOFF_BLOCK_SPEF)] {
    if {$instance eq ""} {
      set read [read_spef $spef]
    } else {
      set read [read_spef -path $instance $spef]
    }
    if {!$read} {
      error "handoff_compare: $spef was not read"
    }
  }
  set sdc $::env(HANDOFF_SDC)
} else {
  read_liberty $::env(HANDOFF_MODEL_LIB)

  # A wrapper holds one instance of the model, with the netlist's ports
  set file [open $::env(HANDOFF_TOP_NETLIST)]
  set netlist [read $file]
  close $file
  set declarations [regexp -all -inline -line {^\s*(?:input|output)\s+(?:\[\d+:\d+\]\s+)?[^;\s]+;} $netlist]
  if {![llength $declarations]} {
    error "handoff_compare: no port found in $::env(HANDOFF_TOP_NETLIST)"
  }
  set names [lmap line $declarations {string trimright [lindex $line end] ";"}]
  set wrapper $work/model_wrapper.v
  set file [open $wrapper w]
  puts $file "module handoff_model ([join $names {, }]);"
  foreach line $declarations {
    puts $file "  [string trim $line]"
  }
  puts $file "  dcmp_top u_model ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design handoff_model

  # The SDC names the top as its design, which here is the wrapper. Its
  # derates stay, because the model's delay arcs were written without them
  # and only its checks include them.
  set sdc $work/model.sdc
  set in [open $::env(HANDOFF_SDC)]
  set out [open $sdc w]
  foreach line [split [read $in] \n] {
    if {![string match current_design* $line]} {
      puts $out $line
    }
  }
  close $in
  close $out
}

read_sdc $sdc

# Figures leave the clock uncertainty out
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# ============================================================================
# Figures
# ============================================================================

# Each port gets a late figure from the worst setup path and an early one
# from the worst hold path, in ps. Input setup: the time before the
# capturing edge by which the input must have arrived at the port. Input
# hold: the time after the capturing edge for which it must stay. Both are
# the worse of the input's two edges. Output delay: the latest or earliest
# arrival at the port after the launching edge. Where the worst path runs
# from port to port, its delay alone is given. A path that ends on a
# set_max_delay or set_min_delay bound is named so and given no figure.
set banks {fakeram7_256x256 fakeregfile_128x64}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# Whether a bank lies in the port's register stage, on any path and not
# only the worst. The model cannot tell, so it gives -.
proc reaches_bank {port direction} {
  if {$::view ne "flat"} {
    return -
  }
  if {$direction eq "input"} {
    set pins [get_fanout -from $port -endpoints_only]
  } else {
    set pins [get_fanin -to $port -startpoints_only]
  }
  foreach pin $pins {
    if {[get_property $pin is_port]} continue
    if {[get_property [get_cells -of_objects $pin] ref_name] in $::banks} {
      return 1
    }
  }
  return 0
}

# Late and early sides
set sides {late max setup 1 early min hold -1}

set file [open $figures w]
foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} \
                [concat [all_inputs] [all_outputs]]] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  set direction [get_property $port direction]
  set bank [reaches_bank $port $direction]
  set ends_at [expr {$direction eq "input" ? "-from" : "-to"}]

  foreach {side delay check sign} $sides {
    set ends [find_timing_paths $ends_at $port -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      puts $file "$name $direction $side none - - $bank -"
      continue
    }
    set end [lindex $ends 0]
    set clock [expr {[$end target_clk] eq "NULL" ? "-" : [get_name [$end target_clk]]}]
    if {[$end is_path_delay] || [$end is_unconstrained]} {
      puts $file "$name $direction $side bound - $clock $bank -"
      continue
    }
    set start [expr {[[lindex [$end points] 0] arrival] * 1e12}]
    set arrival [expr {[$end data_arrival_time] * 1e12}]
    if {[get_property [$end startpoint] is_port] && [get_property [$end pin] is_port]} {
      set kind through
      set figure [expr {$arrival - $start}]
    } elseif {$direction eq "input"} {
      # A rising and a falling input can set the worst slack within a few
      # fs of each other while their driver delays differ by several ps, so
      # the figure is the larger of the two edges' requirements
      set kind $check
      set figure ""
      foreach edge {rise_from fall_from} {
        foreach path [find_timing_paths -$edge $port -path_delay $delay -group_path_count 1 -sort_by_slack] {
          if {[$path is_path_delay] || [$path is_unconstrained] || [get_property [$path pin] is_port]} continue
          set edge_start [expr {[[lindex [$path points] 0] arrival] * 1e12}]
          set edge_figure [expr {$sign * ([$path target_clk_time] * 1e12 - $edge_start) - [$path slack] * 1e12}]
          if {$figure eq "" || $edge_figure > $figure} {
            set figure $edge_figure
          }
        }
      }
      if {$figure eq ""} {
        error "handoff_compare: no $side register path from $name on either edge"
      }
    } else {
      set kind output
      set figure $arrival
    }
    puts $file [format "%s %s %s timed %.2f %s %s %s" $name $direction $side $figure $clock $bank $kind]
  }
}
close $file
puts "handoff_compare: $view figures in $figures"
