# ----------------------------------------------------------------------
# final.tcl
# Partition fill and final database
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/common/setup.tcl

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
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/$level.spef
