# ============================================================================
# dcmp_top.targets.tcl : floorplan and scan targets of the top
# ============================================================================

# Outline: width over height, and cells, taps, banks and lanes over the core
dict set targets aspect           {1.5 1.7}
dict set targets aspect_axis      width
dict set targets utilization      {55 80}
dict set targets halo             1.0

# Banks west to east in mirrored pairs facing their pin channels, and the
# lanes portrait with their pins up to the spine
dict set targets macros fakeram7_256x256 {MY R0 MY R0 MY R0 MY R0}
dict set targets macros dcmp_lane        {R0 R0 R0 R0}
dict set targets macros_on_edge   {dcmp_lane south}

# Channels: between neighbouring lanes, and inside each bank pair
dict set targets channels {
  dcmp_lane        {0.0 12.0}
  fakeram7_256x256 {15.0 15.5}
}

# Pins by interface edge, clk_core within 2 um of the south edge's middle
dict set targets pins {
  fin_*  west
  cmd_*  north
  ahb_*  north
  hst_*  east
  clk_*  south
  rst_*  south
  scan_* south
}
dict set targets centred_pins     {clk_core south 2.0}

# The top's own chains; scan ports 0 to 47 belong to the lanes
dict set targets chain_ports      {48 71}
dict set targets block_chains     {dcmp_lane 12}
dict set targets chain_limit      600

# Layers
dict set targets signal_layers    {M2 M7}
dict set targets supply_top_layer M9

dict set targets settings {
  MIN_ROUTING_LAYER M2
  MAX_ROUTING_LAYER M7
  LANE_CHANNEL      12
  BANK_PIN_CHANNEL  15
  SPINE_HEIGHT      48
}
dict set targets setting_limits   {SCAN_MAX_CHAIN 600}
