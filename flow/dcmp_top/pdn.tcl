# ============================================================================
# pdn.tcl : top power grid, rails to M9, banks and lanes
# ============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Cell rows
# ----------------------------------------------------------------------------

# M8 and M9 carry the supply across the block and are its pins. M5 to M7
# straps bring it down to the rails; the vias between M6 and M7 and between
# M8 and M9 are spaced by -cut_pitch, as the kit's spacing rules for those
# cuts need more room than the default arrays leave. M8 and M9 are about
# as dense as their wide-metal spacing allows, because M9's sheet
# resistance and the bumps' spacing set most of the drop.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $::env(PDN_M5_PITCH) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(PDN_M6_PITCH) -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch $::env(PDN_M7_PITCH) -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $::env(PDN_UPPER_WIDTH) -spacing $::env(PDN_UPPER_SPACING) \
  -pitch $::env(PDN_M8_PITCH) -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $::env(PDN_UPPER_WIDTH) -spacing $::env(PDN_UPPER_SPACING) \
  -pitch $::env(PDN_M9_PITCH) -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Reassembly banks
# ----------------------------------------------------------------------------

# M5 straps over each bank cross its M4 supply bars
define_pdn_grid -name banks -macro -cells fakeram7_256x256 -voltage_domains CORE \
  -halo $::env(PDN_MACRO_HALO)
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PDN_MACRO_M5_PITCH) \
  -offset 0.6
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------

# A lane's supply pins are its M6 straps. The core grid's M7 straps cross
# them over the lane and are joined to them here.
define_pdn_grid -name lanes -macro -cells dcmp_lane -voltage_domains CORE -halo $::env(PDN_MACRO_HALO)
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

pdngen
