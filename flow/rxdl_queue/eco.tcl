# ----------------------------------------------------------------------
# eco.tcl
# Queue partition repair round on the routed database
# ----------------------------------------------------------------------

set timing_corners {slow fast}
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/clock.tcl
source $::env(FLOW_DIR)/common/eco.tcl
source $::env(FLOW_DIR)/rxdl_queue/setup.tcl

# The routed round reads the extracted wires, so its hold margin keeps
# only the 4 to 6 ps by which flat timing reads hold worse than the
# partition alone. At the margin of the earlier stages (12 ps), the
# queue's round put in 1,790 buffers to lift nine endpoints by 1.3 ps.
set hold_margin 8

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

# A scan output that shares its net with another load gets a buffer of
# its own. The timing view gave fab3_parity[46], whose register ends
# chain 6 and fed scan_out[6] through the same port buffer, a second
# clock arc of 743 ps beside its 445 ps one (run top-10).
set snapshot [placement_snapshot]
global_route -start_incremental
set split_nets {}
foreach port [get_ports scan_out*] {
  set net [get_nets -of_objects $port]
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} continue
  lappend split_nets [[ord::get_db_block] findNet [get_full_name $net]]
  insert_buffer -net $net -load_pins $port -buffer_cell BUFx4_ASAP7_75t_R \
    -buffer_name scan_out_buffer -net_name scan_out_net
  puts "eco: [get_full_name $port] given a buffer of its own"
}
if {[llength $split_nets]} {
  detailed_placement
  check_placement -verbose
  foreach net [lsort -unique [concat [touched_nets $snapshot] $split_nets]] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  route_until_clean M1 M5 $stage_dir/drc.rpt 4
} else {
  global_route -end_incremental
}

# A short between two signal nets at one of the queue's dense pin places
# outlasted three calls of the round (run top-7). The nets of any marker
# left lose their wires and are routed again from new guides.
set report $stage_dir/drc.rpt
if {[file exists $report] && [drc_count $report] > 0} {
  set channel [open $report]
  set names [lsort -unique [regexp -all -inline {net:[^ \n]+} [read $channel]]]
  close $channel
  global_route -start_incremental
  foreach name $names {
    set net [[ord::get_db_block] findNet [string range $name 4 end]]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  route_until_clean M1 M5 $report 4
}

# ======================================================================
# Results
# ======================================================================

write_stage
extract_routed
report_stage eco
report_clock_figures $stage_dir/clock.rpt
report_hold_share $stage_dir/hold.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $stage_dir/timing.rpt
