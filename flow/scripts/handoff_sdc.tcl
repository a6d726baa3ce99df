# ============================================================================
# handoff_sdc.tcl : ports whose register stage meets a bank or a lane
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl

read_spef $::env(STAGE_SPEF)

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

} else {
  error "handoff_sdc: unknown step $::env(HANDOFF_STEP)"
}
