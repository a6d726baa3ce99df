# ============================================================================
# pdn.tcl : lane power grid, rails to M6 straps
# ============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Cell rows
# ----------------------------------------------------------------------------

# The M6 straps are the lane's supply pins, which the top joins from M7
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $::env(PDN_M5_PITCH) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(PDN_M6_PITCH) -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# History banks
# ----------------------------------------------------------------------------

# Each bank's supply pins are M4 bars across its full width, so M5 straps
# over the bank take them up to the M6 straps of the rows.
define_pdn_grid -name banks -macro -cells fakeregfile_128x64 -voltage_domains CORE \
  -halo $::env(PDN_MACRO_HALO)
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PDN_MACRO_M5_PITCH) \
  -offset 0.6
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen
