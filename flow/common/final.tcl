# ----------------------------------------------------------------------
# final.tcl
# Partition fill, final database and hand-off files
# ----------------------------------------------------------------------

set timing_corners {slow fast}
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/router.tcl

read_db $::env(INPUT)

# ======================================================================
# Fill
# ======================================================================

# Each threshold flavor has its own implant, so every flavor of fill is
# offered and the placer matches it to the rows it lands in
filler_placement {DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*}
global_connect
check_placement -verbose

# Every supply shape must reach the grid; the check stops the stage if not
check_power_grid -net VDD
check_power_grid -net VSS

write_stage

# ======================================================================
# Hand-off files
# ======================================================================

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $stage_dir/$level.v
extract_handoff
write_spef $stage_dir/$level.spef

# ======================================================================
# Figures for the route check
# ======================================================================

# The kit has one set of extraction rules, so both corners read the same
# parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach timing_corner $timing_corners {
  read_spef -corner $timing_corner $stage_dir/$level.spef
}
# Fill adds no wires, so the router's last report stands
write_route_figures $stage_dir/figures.txt [file join [file dirname $::env(INPUT)] drc.rpt]
