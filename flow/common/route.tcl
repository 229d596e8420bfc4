# ----------------------------------------------------------------------
# route.tcl
# Partition detailed route on M1 to M5 and antenna check
# ----------------------------------------------------------------------

set timing_corners {slow fast}
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/clock.tcl
source $::env(FLOW_DIR)/common/router.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl

read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
apply_wire_rc
apply_routing_layers

# ======================================================================
# Detailed route
# ======================================================================

# The partitions keep M1 for routing. With M2 as the lowest layer the
# queue's dense pin places had more nets than tracks and 2,986
# violations stayed after two calls (run top-7).
route_until_clean M1 M5 $stage_dir/drc.rpt 16

# ======================================================================
# Antennas
# ======================================================================

# The kit has no antenna rules, so the check is expected to find none
check_antennas -report_file $stage_dir/antenna.rpt

# ======================================================================
# Results
# ======================================================================

write_stage
extract_routed
report_stage route
report_clock_figures $stage_dir/clock.rpt
report_hold_share $stage_dir/hold.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $stage_dir/timing.rpt
puts [format "route: worst hold slack %.1f ps" [worst_slack -min]]
