# ----------------------------------------------------------------------
# place.tcl
# Queue partition placement, scan stitching and repair
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/rxdl_queue/setup.tcl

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

global_placement -timing_driven -density $place_density
scan_stitch $scan_chains scan_in scan_out

# ======================================================================
# Port buffers and repair
# ======================================================================

buffer_ports -inputs -outputs
global_placement -incremental -timing_driven -density $place_density

estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100

# ======================================================================
# Legal placement
# ======================================================================

# The pin band's partial keep-out guides global placement only, since
# the taps and end caps lie under it
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
write_stage
report_stage place
