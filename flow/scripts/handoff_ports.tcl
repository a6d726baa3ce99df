# ============================================================================
# handoff_ports.tcl : port slacks of one mode and corner, for the hand-off
# ============================================================================

# HANDOFF_READING signoff loads sign-off's own netlist and extraction and
# reads the committed constraints as sign-off does, through the project's
# timing loader. HANDOFF_READING handoff loads the handed-off netlist, SPEF
# and stand-alone SDC with the kit's and the macros' views, and nothing else.

set reading $::env(HANDOFF_READING)
set out     $::env(HANDOFF_PORTS)

# Fill, decap and tap cells have no timing view
suppress_msg 198

if {$reading eq "signoff"} {
  source $::env(FLOW_DIR)/check/load_timing.tcl
} else {
  suppress_msg 1212
  foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(HANDOFF_NETLIST)
  link_design $::env(HANDOFF_DESIGN)
  if {![read_spef $::env(HANDOFF_SPEF)]} {
    error "handoff_ports: $::env(HANDOFF_SPEF) was not read"
  }
  read_sdc $::env(HANDOFF_SDC)

  # The timer keeps the reduced model of a net that the SDC timed before
  # its port load was set, so the parasitics are read again after it
  read_spef $::env(HANDOFF_SPEF)

  with_output_to_variable annotation { report_parasitic_annotation }
  if {![regexp {Found (\d+) unannotated} $annotation -> unannotated]} {
    error "handoff_ports: the parasitic annotation report was not read"
  }
  puts "handoff_ports: $unannotated drivers without parasitics"
}

# Checks that sign-off's timer turns on beside the constraints
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# ============================================================================
# Slacks
# ============================================================================

# Each port's setup and hold slack, with and without the credit for the
# clock path that launch and capture share, and the worst slack of all
# endpoints with the credit, in ns whatever units the constraints set
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set file [open $out w]
foreach crpr {1 0} {
  set ::sta_crpr_enabled $crpr
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    foreach side {max min} {
      set slack [get_property $port slack_$side]
      if {![string is double -strict $slack] || abs($slack) > 1e20} {
        set slack none
      } else {
        set slack [format %.6f [expr {[sta::time_ui_sta $slack] * 1e9}]]
      }
      puts $file [join [list port $name $side $crpr $slack] \t]
    }
  }
}
set ::sta_crpr_enabled 1
foreach side {max min} {
  puts $file [join [list worst $side [format %.6f [expr {[sta::worst_slack_cmd $side] * 1e9}]]] \t]
}
close $file
puts "handoff_ports: $reading reading of $::env(HANDOFF_LABEL) in $out"
