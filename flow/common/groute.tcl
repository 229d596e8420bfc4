# ----------------------------------------------------------------------
# groute.tcl
# Partition global route and repair on its wires
# ----------------------------------------------------------------------

set timing_corners {slow fast}
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/clock.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl

read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
apply_wire_rc
apply_routing_layers
set_dont_use $dont_use_cells

# ======================================================================
# Global route
# ======================================================================

# The route stops here on overflow, with the congestion report left for
# reading, so that detailed routing never starts on a congested die
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose

# ======================================================================
# Repair on global routes
# ======================================================================

estimate_parasitics -global_routing
report_stage groute_before
global_route -start_incremental
repair_timing -setup -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
check_placement -verbose

# Detailed routing starts only from a die that nearly meets timing
estimate_parasitics -global_routing
write_stage
report_stage groute
report_hold_share $stage_dir/hold.rpt
if {[worst_slack -max] < -$route_slack_floor || [worst_slack -min] < -$route_slack_floor} {
  error "groute: slack [worst_slack -max] ps setup, [worst_slack -min] ps hold, beyond the floor of $route_slack_floor ps"
}
