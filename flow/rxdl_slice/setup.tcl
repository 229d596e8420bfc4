# ----------------------------------------------------------------------
# setup.tcl
# Link slice floorplan and flow settings
# ----------------------------------------------------------------------

# ======================================================================
# Outline
# ======================================================================

set utilization     0.63
set aspect          [expr {108.0 / 150.0}]
# Two rows of margin keep the die inside the outline's 18,400 um2 at 63%
set core_margin     0.54

# ======================================================================
# Hold buffer row
# ======================================================================

set macro_master    fakeregfile_64x64
# Centre of the macro row, as a share of the core height from the south
set macro_row_share 0.42
# Pin channel between the two macros of a pair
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
set strap_pitch     5.4

# ======================================================================
# Placement
# ======================================================================

# At 0.70 one netlist of run top-10 read 3,630 tracks over 115% at
# global route and kept 333 router violations, and at 0.68 1,487 tracks
# and none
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
