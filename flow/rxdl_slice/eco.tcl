# ----------------------------------------------------------------------
# eco.tcl
# Link slice repair round on the routed database
# ----------------------------------------------------------------------

set timing_corners {slow fast}
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/clock.tcl
source $::env(FLOW_DIR)/common/eco.tcl
source $::env(FLOW_DIR)/rxdl_slice/setup.tcl

# The routed round reads the extracted wires, so its hold margin keeps
# only the 4 to 6 ps by which flat timing reads hold worse than the
# partition alone. At the margin of the earlier stages (12 ps), the
# queue's round put in 1,790 buffers to lift nine endpoints by 1.3 ps.
set hold_margin 8

# The slice's timing view takes its clock pin's minimum period from the
# flow's own reading of the slice's worst register path, which gave
# 709.19 ps against the 709 ps clock and failed the top's minimum period
# check (run top-7), so setup repair keeps 6 ps in hand.
set setup_margin 6

read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
apply_wire_rc
apply_routing_layers
set_dont_use $dont_use_cells

# ======================================================================
# Repair on extracted parasitics
# ======================================================================

eco_repair_round M5

# ======================================================================
# Results
# ======================================================================

write_stage
extract_routed
report_stage eco
report_clock_figures $stage_dir/clock.rpt
report_hold_share $stage_dir/hold.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $stage_dir/timing.rpt
