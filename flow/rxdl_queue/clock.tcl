# ----------------------------------------------------------------------
# clock.tcl
# Queue partition clock tree and post-tree repair
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/rxdl_queue/setup.tcl

read_db $::env(INPUT)
read_sdc $::env(SDC)
apply_wire_rc
apply_routing_layers
set_dont_use $dont_use_cells

# ======================================================================
# Tree
# ======================================================================

clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -sink_clustering_enable \
  -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

# Port budgets count from the mean arrival at the registers, which is
# known only now
set ::clock_tree_built 1
read_sdc $::env(SDC)

# ======================================================================
# Repair
# ======================================================================

estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
write_stage
report_stage clock
report_clock_skew > $stage_dir/skew.rpt
