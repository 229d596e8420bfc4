# ----------------------------------------------------------------------
# route.tcl
# Top detailed route up to M7
# ----------------------------------------------------------------------

set timing_corners {slow fast}
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join [file dirname [file normalize [info script]]] .. common router.tcl]

read_db $::env(INPUT)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ======================================================================
# Detailed route
# ======================================================================

# M1 is left to the cells' own pins. Jumpers that the router drew on M1
# across a cell broke V0.M1.AUX.3 beside the cell's V0 (run top-6).
set violations [route_until_clean M2 M7 $stage_dir/drc.rpt 16]

# Markers that the calls leave are mended by the router's own clean-up,
# and the report is written again from what is left
if {$violations > 0} {
  finish_route
  detailed_route -check_only -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $stage_dir/drc.rpt
  puts "route: [drc_count $stage_dir/drc.rpt] violations after the clean-up"
}

check_antennas -report_file $stage_dir/antenna.rpt

# ======================================================================
# Results
# ======================================================================

write_stage
extract_routed
report_stage route
report_checks -path_delay min -group_path_count 5 -format end >> $stage_dir/timing.rpt
