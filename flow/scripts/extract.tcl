# ============================================================================
# extract.tcl : extraction of a final layout for sign-off and hand-off
# ============================================================================

# The final DEF is extracted with the kit's rules and the platform's layer
# and via resistances, and written as one SPEF for each corner. The kit has
# one set of extraction rules, so the corners' files hold the same
# parasitics; each corner still gets its own file, named for it, so that a
# reader takes the file of its corner.
#
# RCX_DEF        final DEF of the level
# RCX_SPEF_DIR   folder of the SPEF files, final_<corner>.spef
# RCX_CORNERS    corners written
# RCX_RULES      extraction rules of the kit
# TECH_LEF, SC_LEF, ADDITIONAL_LEFS, SLOW_LIB_FILES, SET_RC_TCL as in the flow

set_thread_count $::env(NUM_CORES)

# Liberty sets the units in which the parasitics are written
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RCX_DEF)

# The platform's resistances of layers and vias (V1 to V8). V9, which the
# platform leaves at the technology's value, carries no signal: the signal
# routes of both levels stay at or below M7.
source $::env(SET_RC_TCL)

extract_parasitics -ext_model_file $::env(RCX_RULES)

set nets [llength [[ord::get_db_block] getNets]]
foreach corner $::env(RCX_CORNERS) {
  set spef $::env(RCX_SPEF_DIR)/final_$corner.spef
  write_spef $spef
  if {![file exists $spef] || [file size $spef] == 0} {
    error "extract: $spef was not written"
  }
}
puts "extract: $nets nets of [file tail $::env(RCX_DEF)] extracted, written for $::env(RCX_CORNERS)"
