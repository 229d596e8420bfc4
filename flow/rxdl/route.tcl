# ----------------------------------------------------------------------
# route.tcl
# Top detailed route up to M7
# ----------------------------------------------------------------------

set timing_corners {slow fast}
source [file join [file dirname [file normalize [info script]]] setup.tcl]

read_db $::env(INPUT)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ======================================================================
# Detailed route
# ======================================================================

detailed_route \
  -bottom_routing_layer M1 \
  -top_routing_layer M7 \
  -output_drc $stage_dir/drc.rpt

check_antennas -report_file $stage_dir/antenna.rpt

# ======================================================================
# Results
# ======================================================================

write_stage
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_stage route
report_checks -path_delay min -group_path_count 5 -format end >> $stage_dir/timing.rpt
