# ----------------------------------------------------------------------
# views.tcl
# Abstract and timing views of a partition
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/router.tcl

read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
apply_wire_rc
if {[[[[ord::get_db_block] findBTerm clk] getNet] getWire] ne "NULL"} {
  extract_routed
} else {
  estimate_parasitics -placement
}

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/$level.lef
}
write_timing_model -library_name ${level}_$corner $stage_dir/${level}_$corner.lib
