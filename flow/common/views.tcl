# ----------------------------------------------------------------------
# views.tcl
# Abstract and timing views of a partition
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/common/setup.tcl

read_db $::env(INPUT)
read_sdc $::env(SDC)
apply_wire_rc
estimate_parasitics -placement

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/$level.lef
}
write_timing_model -library_name ${level}_$corner $stage_dir/${level}_$corner.lib
