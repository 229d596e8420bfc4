# ----------------------------------------------------------------------
# place.tcl
# Link slice placement, scan stitching and repair
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/rxdl_slice/setup.tcl

read_db $::env(INPUT)
read_sdc $::env(SDC)
apply_wire_rc
apply_routing_layers
set_dont_use $dont_use_cells

# Repair may spend area for slack, since the outline is set
set_opt_config -area_per_period 10

# ======================================================================
# First placement and scan chains
# ======================================================================

# The class output queues and the word sender feed the north pins
# through wide multiplexers, and the router could not close the pin
# band above them. Their registers keep a free site on each side.
set padded {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(g_queue|u_word_sender)} [$inst getName]]} {
    lappend padded [$inst getName]
  }
}
set_placement_padding -instances [get_cells $padded] -left 1 -right 1

global_placement -timing_driven -routability_driven -routability_target_rc_metric 1.1 -density $place_density
scan_stitch $scan_chains scan_in scan_out

# ======================================================================
# Port buffers and repair
# ======================================================================

buffer_ports -inputs -outputs
global_placement -incremental -timing_driven -routability_driven -routability_target_rc_metric 1.1 -density $place_density

estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100

# ======================================================================
# Legal placement
# ======================================================================

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
write_stage
report_stage place
