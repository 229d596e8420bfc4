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

route_until_clean M1 M7 $stage_dir/drc.rpt 16

check_antennas -report_file $stage_dir/antenna.rpt

# ======================================================================
# Results
# ======================================================================

write_stage
extract_routed
report_stage route
report_checks -path_delay min -group_path_count 5 -format end >> $stage_dir/timing.rpt
