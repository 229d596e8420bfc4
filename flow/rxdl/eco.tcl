# ----------------------------------------------------------------------
# eco.tcl
# Top repair round on the routed database
# ----------------------------------------------------------------------

set timing_corners {slow fast}
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join [file dirname [file normalize [info script]]] .. common eco.tcl]

read_db $::env(INPUT)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Hold endpoints that the repair leaves, such as scan inputs straight
# from the top's ports, get one delay buffer at the endpoint in each
# pass, where their setup slack can take it
set hold_pad_buffer BUFx2_ASAP7_75t_R
set hold_pad_setup  30
proc pad_hold_endpoints {buffer_cell passes} {
  set padded 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set count 0
    foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      if {[get_property $pin slack_max] < $::hold_pad_setup} { continue }
      insert_buffer -load_pins $pin -buffer_cell $buffer_cell \
        -buffer_name hold_eco -net_name hold_eco_net
      incr count
    }
    incr padded $count
    if {$count == 0} { break }
  }
  puts "eco: $padded delay buffers at hold endpoints"
}

# Input nets of the register clusters' buffers and their delay buffers,
# which a removed delay buffer changes without moving a cell
proc cluster_input_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clk_tree_(cluster|delay)_} [$inst getName]]} {
      lappend nets [[$inst findITerm A] getNet]
    }
  }
  return $nets
}

# Hold buffers ahead of an end that misses setup are taken out, nearest
# the end first, while the end keeps the hold margin. The repair had put
# up to five buffers ahead of a PCS input that needed one, and the
# input then missed setup by 47 ps.
proc trim_hold_chains {margin} {
  set block [ord::get_db_block]
  set nets {}
  set trimmed 0
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 10000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    while {1} {
      set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
      if {$iterm eq "NULL"} { break }
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} { break }
      set buffer [$driver getInst]
      if {![string match hold* [$buffer getName]]} { break }
      set name [$buffer getName]
      set input  [get_pins $name/A]
      set output [get_pins $name/Y]
      set delay [expr {max([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise],
                           [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}]
      if {[get_property $pin slack_min] - $delay < $margin} { break }
      lappend nets [[[$buffer findITerm A] getNet] getName] [[[$buffer findITerm Y] getNet] getName]
      remove_buffers $name
      incr trimmed
    }
  }
  puts "eco: $trimmed hold buffers taken out ahead of setup misses"
  return [lmap name [lsort -unique $nets] {
    set net [$block findNet $name]
    expr {$net eq "NULL" ? [continue] : $net}
  }]
}

# ======================================================================
# Clock balance and hold repair on extracted parasitics
# ======================================================================

extract_routed
report_stage eco_before

# The register clusters are balanced once more on the extracted wires,
# on which the routed top had read its registers 46 ps ahead of the
# partitions' at the slow corner, and 80 ps at the fast one in flat
# timing
set snapshot [placement_snapshot]
global_route -start_incremental
set fed_nets [remove_dead_cells]
balance_register_clusters routed

# Hold alone is repaired. The partitions' round, with slew and setup
# repair, touched 12,110 of the top's nets and left 13,000 router
# violations in the crowded middle of the station row.
repair_timing -hold -hold_margin $plan(hold_margin) -max_buffer_percent $plan(hold_buffer_percent)
pad_hold_endpoints $hold_pad_buffer 6
lappend fed_nets {*}[trim_hold_chains $plan(hold_margin)]
join_fences
detailed_placement
check_placement -verbose

set nets [lsort -unique [concat [touched_nets $snapshot] [cluster_input_nets] $fed_nets]]
puts "eco: [llength $nets] nets of new, resized or moved cells"
if {[llength $nets]} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
  route_until_clean M1 M7 $stage_dir/drc.rpt 16
} else {
  global_route -end_incremental
  file copy -force [file join [file dirname $::env(INPUT)] drc.rpt] $stage_dir/drc.rpt
}

# ======================================================================
# Results
# ======================================================================

write_stage
extract_routed
report_stage eco
report_checks -path_delay min -group_path_count 5 -format end >> $stage_dir/timing.rpt
