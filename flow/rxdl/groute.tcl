# ----------------------------------------------------------------------
# groute.tcl
# Top repair on the built tree and global route
# ----------------------------------------------------------------------

set timing_corners {slow fast}
source [file join [file dirname [file normalize [info script]]] setup.tcl]

read_db $::env(INPUT)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ======================================================================
# Repair on the tree
# ======================================================================

set_opt_config -area_per_period 10
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100 -skip_last_gasp
join_fences
detailed_placement
check_placement -verbose

# ======================================================================
# Global route
# ======================================================================

global_route -congestion_report_file $stage_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage groute_before

# Hold is repaired once, after the clusters are balanced on the routes.
# Repaired on placement estimates as well, it had padded 4,598 ends
# against a balance that the routes then moved.
global_route -start_incremental
balance_register_clusters -global_routing
repair_timing -setup -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin $plan(hold_margin) -max_buffer_percent $plan(hold_buffer_percent)
join_fences
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
check_placement -verbose

estimate_parasitics -global_routing
write_stage
report_stage groute
if {[worst_slack -max] < -$plan(route_slack_floor) || [worst_slack -min] < -$plan(route_slack_floor)} {
  error "groute: slack [worst_slack -max] ps setup, [worst_slack -min] ps hold, beyond the floor of $plan(route_slack_floor) ps"
}
