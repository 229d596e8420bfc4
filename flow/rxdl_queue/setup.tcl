# ----------------------------------------------------------------------
# setup.tcl
# Queue partition floorplan and flow settings
# ----------------------------------------------------------------------

# ======================================================================
# Outline
# ======================================================================

set utilization     0.63
set aspect          [expr {462.0 / 58.0}]
set core_margin     1.08
set lanes           9

# ======================================================================
# Class queue macros
# ======================================================================

set macro_master    fakeregfile_128x64
# Lane and class of a macro, read from its instance name
set lane_pattern    {g_lane\[([0-9]+)\]}
set class_pattern   {g_class\[([0-9]+)\]}
set macro_row_share 0.5
set pin_channel     6.48
set back_gap        0.54
set macro_halo      0.54
# Cells stay in a strip this wide beside each pin edge, and the rest of
# the pin channel is kept for routing
set pin_strip       1.08

# ======================================================================
# Routing layers
# ======================================================================

# The partition keeps M6 and up free for the top's H-tree and buses
proc apply_routing_layers {} {
  set_routing_layers -signal M2-M5 -clock M4-M5
}

# ======================================================================
# Taps and grid
# ======================================================================

set tap_master      TAPCELL_ASAP7_75t_R
set tap_distance    25
# Half the slice's pitch, so that every 5.4 um row segment of a pin
# channel has a strap pair over it. At 5.4 um the rails of some channels
# met no strap and were cut off from the grid.
set strap_pitch     2.7

# ======================================================================
# Placement
# ======================================================================

set place_density   0.68
set scan_chains     8

# ======================================================================
# Clock tree
# ======================================================================

set clock_max_skew         30
set macro_clock_least_lead 10
set macro_clock_lead       30
set hold_margin            12

# ======================================================================
# Routing
# ======================================================================

# Worst slack, setup or hold, that detailed routing may start from: 5%
# of the period, which the repair on extracted parasitics after routing
# is left to close. Global-route estimates put the port registers' clocks
# late, so the last misses there are judged on extracted wires.
set route_slack_floor 35
