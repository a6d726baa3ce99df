# ============================================================================
# picture.tcl : image of a saved layout stage
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE)
