# ============================================================================
# synth.tcl : gatesyn synthesis of one level at the slow corner
# ============================================================================
#
# gatesyn tools/synth.tcl -top NAME -out DIR -sdc FILE [-macro LIB]..
#         [-blackbox MODULE].. [-keep MODULE].. [-parameter NAME=VALUE]..
#         [-threads N] [-words FILE]
#         [-lib_dir DIR] FILE..

set top        ""
set out        ""
set sdc        ""
set threads    4
set lib_dir    /opt/orfs/flow/platforms/asap7/lib/NLDM
set macros     {}
set blackboxes {}
set keeps      {}
set parameters {}
set words      ""
set sources    {}
for {set i 0} {$i < [llength $argv]} {incr i} {
  set word [lindex $argv $i]
  switch -- $word {
    -top       { set top     [lindex $argv [incr i]] }
    -out       { set out     [lindex $argv [incr i]] }
    -sdc       { set sdc     [lindex $argv [incr i]] }
    -threads   { set threads [lindex $argv [incr i]] }
    -lib_dir   { set lib_dir [lindex $argv [incr i]] }
    -macro     { lappend macros     [lindex $argv [incr i]] }
    -blackbox  { lappend blackboxes [lindex $argv [incr i]] }
    -keep      { lappend keeps      [lindex $argv [incr i]] }
    -parameter { lappend parameters [lindex $argv [incr i]] }
    -words     { set words   [lindex $argv [incr i]] }
    default    { lappend sources $word }
  }
}
if {$top eq "" || $out eq "" || $sdc eq "" || ![llength $sources]} {
  error "synth.tcl: -top, -out, -sdc and at least one source are needed"
}
file mkdir $out
set_thread_count $threads

# ============================================================================
# Libraries
# ============================================================================

# Slow corner, three thresholds mixed; macros last
foreach vt {LVT RVT SLVT} {
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]]
  }
}
foreach lib $macros {
  read_liberty $lib
}

# Weak cells, as the platform bars them. Flops are DFFHQN only, which the
# layout swaps one for one to the scan flop SDFH (QN only, no asynchronous
# reset); DFFHQx4 has no scan twin.
set_dont_use [list \
  *x1p*_ASAP7* *xp*_ASAP7* \
  DFFHQx4_* DFFLQ* DFFASRHQN* SDF* \
  DHL* DLL*]

# ============================================================================
# Design
# ============================================================================

set rtl_options [list -top $top -ignore_assertions]
foreach module $blackboxes {
  lappend rtl_options -blackbox $module
}
foreach assignment $parameters {
  lappend rtl_options -parameter $assignment
}

# The word-level design, a reference whose registers carry the netlist's
# names, needs undefined values fixed as they are read. That changes the
# netlist too, so only a run that writes the reference sets it.
if {$words ne ""} {
  lappend rtl_options -undefined fixed
}

# A kept module holds its own cells, and no gate is shared across its border
if {[llength $keeps]} {
  set_keep_hierarchy {*}$keeps
}
read_rtl {*}$rtl_options {*}$sources

# Registers keep their names and stay, so that the sign-off RTL comparison
# can pair them, and no register holds the complement of its source.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the mean clock arrival at the registers, so the
# ports see no tree. A latency of zero keeps gatesyn from adding its tree
# estimate to every input and taking it off every output.
set_clock_latency 0 [all_clocks]

# ============================================================================
# Synthesis and results
# ============================================================================

set synth_options [list -stages $out/stages]
if {$words ne ""} {
  lappend synth_options -words $words
}
synthesize {*}$synth_options

# Flat, with the cells of a kept module named by its path (u_a.u_b._12_),
# because the layout tools would join a kept level with a slash
write_netlist -flat -paths $out/$top.v
report_results          > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage       > $out/cells.txt
report_checks -path_count 20 > $out/timing.txt
report_check_types      > $out/electrical.txt
write_register_record $out/registers.tsv
