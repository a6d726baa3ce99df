# ============================================================================
# dcmp_lane.targets.tcl : floorplan and scan targets of the lane
# ============================================================================

# Outline: height over width, and cells, taps and banks over the core
dict set targets aspect           {1.2 1.4}
dict set targets aspect_axis      height
dict set targets utilization      {50 65}
dict set targets halo             1.0

# Banks west to east: pin edges towards the copier in the middle
dict set targets macros fakeregfile_128x64 {MY MY R0 R0}
dict set targets macros_on_edge   {fakeregfile_128x64 south}

# Every port on the north edge, the clock within 2 um of its middle
dict set targets pins             {* north}
dict set targets centred_pins     {clk_core north 2.0}

# Chains on all twelve scan ports
dict set targets chain_ports      {0 11}
dict set targets chain_limit      600

# Layers
dict set targets signal_layers    {M2 M5}
dict set targets supply_top_layer M6

# Flow settings that the floorplan and scan stages read
dict set targets settings {
  CORE_UTILIZATION  54
  CORE_ASPECT_RATIO 1.3
  MIN_ROUTING_LAYER M2
  MAX_ROUTING_LAYER M5
  PIN_LAYER         M5
}
dict set targets setting_limits   {SCAN_MAX_CHAIN 600}
