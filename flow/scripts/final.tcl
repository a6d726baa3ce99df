# ============================================================================
# final.tcl : fill, final database, extraction and signed-off timing
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl

set block [ord::get_db_block]

# ============================================================================
# Fill
# ============================================================================

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The cells of the data inputs still stand beside their pins after the
# tree, the routes and any ECO
if {[info exists ::env(PLACE_INPUT_CELL_DISTANCE)]} {
  source $::env(FLOW_DIR)/scripts/check_input_cells.tcl
  check_input_cells
}

# ============================================================================
# Results
# ============================================================================

# The database and the DEF are written before extraction
source $::env(FLOW_DIR)/scripts/save.tcl

# ============================================================================
# Extraction and timing
# ============================================================================

# One set of rules serves every corner on this kit
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(STAGE_NAME).spef
read_spef $::env(RESULTS_DIR)/$::env(STAGE_NAME).spef

set report_parasitics extraction
set report_name $::env(STAGE_NAME)
source $::env(FLOW_DIR)/scripts/report_placed.tcl
