# ----------------------------------------------------------------------
# final.tcl
# Partition fill and final database
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/router.tcl

read_db $::env(INPUT)

# ======================================================================
# Fill
# ======================================================================

filler_placement {DECAPx*_ASAP7_75t_R FILLER*_ASAP7_75t_R}
global_connect
check_placement -verbose

write_stage

# ======================================================================
# Hand-off files
# ======================================================================

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $stage_dir/$level.v
extract_routed
write_spef $stage_dir/$level.spef
