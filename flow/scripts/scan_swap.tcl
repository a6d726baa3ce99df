# ============================================================================
# scan_swap.tcl : plain flops replaced by scan flops
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

# Each DFFHQNxN becomes SDFHxN of the same threshold. Both give D (or, in
# shift, SI) on QN by their Liberty functions, so the swap keeps the logic.
# The scan flop has two more pins, which odb's swapMaster refuses, so each
# flop is made anew in place and takes over the old one's nets and name.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set scan_flop [odb::dbInst_create $block $scan_master "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isSpecial]} continue
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable

  # The new flop stays in the old one's placement region
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}

set plain 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr plain
  }
}
if {$plain} {
  error "scan: $plain flops have no scan twin"
}
puts "scan: $swapped flops swapped to scan flops"

foreach group [$block getGroups] {
  puts "scan: group [$group getName] holds [llength [$group getInsts]] cells"
}

global_connect

source $::env(FLOW_DIR)/scripts/save.tcl
