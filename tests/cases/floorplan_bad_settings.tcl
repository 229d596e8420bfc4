# ----------------------------------------------------------------------
# floorplan_bad_settings.tcl
# Routing setting above the top's layer limit
# ----------------------------------------------------------------------

set_routing_layers -signal M2-M8 -clock M4-M7
