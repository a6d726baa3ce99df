# ============================================================================
# save.tcl : database, DEF and netlist of the finished stage
# ============================================================================

set stage_path $::env(RESULTS_DIR)/$::env(STAGE_NAME)
write_db  $stage_path.odb
write_def $stage_path.def
write_verilog $stage_path.v
