# ----------------------------------------------------------------------
# final.tcl
# Top fill, netlist and parasitics for hand-off
# ----------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join [file dirname [file normalize [info script]]] .. common router.tcl]

read_db $::env(INPUT)
set ::clock_tree_built 1
read_constraints

# ======================================================================
# Fill
# ======================================================================

filler_placement {DECAPx*_ASAP7_75t_R FILLER*_ASAP7_75t_R}
global_connect
check_placement -verbose

# ======================================================================
# Hand-off files
# ======================================================================

write_stage
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $stage_dir/rxdl.v
extract_routed
write_spef $stage_dir/rxdl.spef
