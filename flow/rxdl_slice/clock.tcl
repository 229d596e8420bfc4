# ----------------------------------------------------------------------
# clock.tcl
# Link slice clock tree and post-tree repair
# ----------------------------------------------------------------------

set timing_corners {slow fast}
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/clock.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/rxdl_slice/setup.tcl

read_db $::env(INPUT)
read_sdc $::env(SDC)
apply_wire_rc
apply_routing_layers

# ======================================================================
# Tree
# ======================================================================

set macro_clock_pins [detach_macro_clocks]

# The gates may be sized, so that most of them drive their own registers
# and sit at the level of the leaf buffers
set_dont_use $clock_gate_dont_use
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -max_skew $clock_max_skew
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]

attach_macro_clocks $macro_clock_pins $macro_clock_least_lead $macro_clock_lead
pad_clock_root $clock_insertion_target $clock_insertion_tolerance

# Chains are stitched again in leaf order, so that shift paths stay on
# one leaf clock net
scan_stitch $scan_chains scan_in scan_out 1

# Port budgets count from the mean arrival at the registers, which is
# known only now
set ::clock_tree_built 1
read_sdc $::env(SDC)

# ======================================================================
# Repair
# ======================================================================

estimate_parasitics -placement
# Skipping the last gasp keeps repair from moving the clock tree
repair_timing -setup -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# ======================================================================
# Results
# ======================================================================

estimate_parasitics -placement
write_stage
report_stage clock
report_clock_figures $stage_dir/clock.rpt
report_hold_share $stage_dir/hold.rpt
report_clock_skew > $stage_dir/skew.rpt
