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
  set block [ord::get_db_block]
  set padded 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set count 0
    foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      if {[get_property $pin slack_max] < $::hold_pad_setup} { continue }
      set location {}
      set iterm [$block findITerm [get_full_name $pin]]
      if {$iterm ne "NULL"} {
        lassign [$iterm getAvgXY] found x y
        set dbu [$block getDbUnitsPerMicron]
        if {$found} { set location [list -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]] }
      }
      insert_buffer -load_pins $pin -buffer_cell $buffer_cell {*}$location \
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

# Hold buffers between the PCS ports and the slices take the SLVT cell
# of the same size. Their slow-corner delay is 1.54 times the fast one,
# against 1.81 for RVT, so the same hold delay at the fast corner costs
# less setup at the slow one, where these inputs missed by up to 11.8 ps
# (run top-3).
proc swap_pcs_hold_chains {} {
  set block [ord::get_db_block]
  set swapped 0
  foreach port [$block getBTerms] {
    if {![string match pcs* [$port getName]]} { continue }
    set net [$port getNet]
    while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
      set inst [[lindex [$net getITerms] 0] getInst]
      if {[$inst isBlock]} { break }
      set name [[$inst getMaster] getName]
      if {[string match hold* [$inst getName]] && [string match *_ASAP7_75t_R $name]} {
        set master [[ord::get_db] findMaster [string map {_ASAP7_75t_R _ASAP7_75t_SL} $name]]
        if {$master ne "NULL"} {
          $inst swapMaster $master
          incr swapped
        }
      }
      set output [$inst findITerm Y]
      if {$output eq "NULL"} { break }
      set net [$output getNet]
    }
  }
  puts "eco: $swapped hold buffers of the PCS inputs swapped to SLVT"
}

# Cells on the paths that miss setup, or meet it by less than the
# margin, take the SLVT cell of the same size, which keeps footprint and
# pins. Sizing alone left the ring node's error counters 6.8 ps short at
# sign-off (run top-4), and the top holds 9% SLVT against its 35% limit.
# Hold buffers and the clock tree keep their cells.
proc swap_setup_paths {margin passes} {
  set block [ord::get_db_block]
  set total 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set cells [dict create]
    foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 5000 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} { continue }
        set iterm [$block findITerm [get_full_name $pin]]
        if {$iterm eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} { continue }
        set inst [$iterm getInst]
        if {[$inst isBlock] || [regexp {^(hold|clk_tree)} [$inst getName]]} { continue }
        dict set cells $inst 1
      }
    }
    set count 0
    foreach inst [dict keys $cells] {
      set name [[$inst getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_[RL]$} $name -> base]} { continue }
      set fast [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
      if {$fast eq "NULL"} { continue }
      $inst swapMaster $fast
      incr count
    }
    incr total $count
    if {$count == 0} { break }
  }
  puts "eco: $total cells on setup paths swapped to SLVT"
}

# Registers whose output slew exceeds the limit given, in ps, take the
# SLVT cell too. A station register with 195 ps on its output into 12 fF
# missed the queue's pin by 0.4 ps at sign-off (run top-5).
proc swap_slow_registers {slew} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(S?DF[A-Z]*x[0-9]+)_ASAP7_75t_[RL]$} $name -> base]} { continue }
    set output [$inst findITerm QN]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} { continue }
    if {[get_property [get_pins [$inst getName]/QN] slew_max] < $slew} { continue }
    set fast [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    if {$fast eq "NULL"} { continue }
    $inst swapMaster $fast
    incr count
  }
  puts "eco: $count registers with slow outputs swapped to SLVT"
}

# The H-tree's root takes SLVT, which keeps footprint and wires: the
# latest register arrived 653.2 ps after the clock pin against 650 (run
# top-4). The branch buffer of the later slice pair takes whichever of
# its own, the LVT and the SLVT cell leaves the two pairs' taps closest.
# Routed, the west taps arrived about 10 ps after the east ones (run
# top-4), and with an SLVT west buffer 24 ps before them (run top-5).
proc slice_tap_gap {} {
  set arrivals {}
  foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
    lappend arrivals [get_property [get_pins $slice/clk] arrival_max_rise]
  }
  lassign $arrivals slice0 slice1 slice2 slice3
  return [expr {($slice0 + $slice1 - $slice2 - $slice3) / 2.0}]
}
proc speed_up_tree {} {
  set block [ord::get_db_block]
  set root [$block findInst clk_tree_root]
  $root swapMaster [[ord::get_db] findMaster [regsub {_ASAP7_75t_[RL]$} [[$root getMaster] getName] _ASAP7_75t_SL]]
  set gap [slice_tap_gap]
  set branch [$block findInst [expr {$gap > 0 ? "clk_tree_west" : "clk_tree_east"}]]
  set base [regsub {_ASAP7_75t_[A-Z]+$} [[$branch getMaster] getName] ""]
  set best [[$branch getMaster] getName]
  set best_gap $gap
  foreach flavor {L SL} {
    $branch swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_$flavor]
    set trial [slice_tap_gap]
    if {abs($trial) < abs($best_gap)} {
      set best ${base}_ASAP7_75t_$flavor
      set best_gap $trial
    }
  }
  $branch swapMaster [[ord::get_db] findMaster $best]
  puts [format "eco: west slice taps %+.1f ps after the east ones; %s takes %s, %+.1f ps" \
    $gap [$branch getName] $best $best_gap]
}

# Inverters and buffers that drive a signal pin over the slew limit are
# sized up within their family, with no new cells. Repair by buffering
# had touched 12,110 nets of the top and left 13,000 router violations
# (run top-3), and six pins stayed over the limit, the worst at 379 ps.
set upsize_steps {
  INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13
  BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx16f BUFx24
}
proc upsize_slow_drivers {passes {path_slew ""}} {
  set block [ord::get_db_block]
  set total 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set drivers [dict create]
    if {$path_slew eq ""} {
      set report $::stage_dir/slew_violators.rpt
      report_check_types -max_slew -max_capacitance -violators > $report
      set handle [open $report]
      while {[gets $handle line] >= 0} {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} { continue }
        set iterm [$block findITerm $pin_name]
        if {$iterm eq "NULL"} { continue }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { continue }
        dict set drivers [$driver getInst] 1
      }
      close $handle
    } else {
      # Drivers on setup misses whose output slew exceeds path_slew
      foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 5000 -endpoint_path_count 1] {
        foreach point [get_property $path points] {
          set pin [get_property $point pin]
          if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] < $path_slew} { continue }
          set iterm [$block findITerm [get_full_name $pin]]
          if {$iterm ne "NULL"} { dict set drivers [$iterm getInst] 1 }
        }
      }
    }
    set count 0
    foreach inst [dict keys $drivers] {
      set master [[$inst getMaster] getName]
      if {![regexp {^([A-Z]+x[0-9a-z]+)(_ASAP7_75t_.*)$} $master -> size flavor]} { continue }
      set index [lsearch -exact $::upsize_steps $size]
      if {$index < 0} { continue }
      set next [lindex $::upsize_steps [expr {$index + 1}]]
      if {$next eq "" || [string range $next 0 2] ne [string range $size 0 2]} { continue }
      set bigger [[ord::get_db] findMaster $next$flavor]
      if {$bigger eq "NULL"} { continue }
      $inst swapMaster $bigger
      incr count
    }
    incr total $count
    if {$count == 0} { break }
  }
  puts "eco: $total drivers of slew or load misses sized up"
}

# A buffer of the scan enable's tree beside a clock tree buffer, fed
# from the net given
proc enable_buffer {name input driver master} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  lassign [$driver getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $output
}

# Repeaters every enable_hop um on the way from one buffer to another,
# since the port's buffer at the east edge reached the side buffers in
# the middle of the die with 1.2 ns of slew
set enable_hop 80
proc enable_repeaters {name input from to} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [$from getLocation] x0 y0
  lassign [$to getLocation] x1 y1
  set hops [expr {int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / ($::enable_hop * $dbu)))}]
  set net $input
  for {set hop 1} {$hop < $hops} {incr hop} {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R] ${name}_hop_$hop]
    set output [odb::dbNet_create $block ${name}_hop_${hop}_net]
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    $inst setLocation [expr {round($x0 + ($x1 - $x0) * $hop / double($hops))}] \
      [expr {round($y0 + ($y1 - $y0) * $hop / double($hops))}]
    $inst setPlacementStatus PLACED
    set net $output
  }
  return $net
}

# The scan enable is buffered again along the register clock tree: a
# buffer beside each leaf drives that leaf's scan enable pins, one beside
# each cluster buffer drives its leaves' buffers, and one beside each
# side buffer drives its clusters. Repair had built a fanout tree whose
# nets each ran across the whole die, with 2.6 ns of slew at the station
# registers (run top-3). Ring clock registers get one buffer of their own.
proc rebuild_scan_enable {} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm scan_en] getNet]
  set root_inst "NULL"
  foreach iterm [$port_net getITerms] {
    if {[string match port_buffer* [[$iterm getInst] getName]]} { set root_inst [$iterm getInst] }
  }
  if {$root_inst eq "NULL"} { error "eco: scan_en has no port buffer" }
  $root_inst swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
  set root_net [[$root_inst findITerm Y] getNet]

  set leaves [dict create]
  set partition_pins {}
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
      lappend partition_pins [$inst findITerm scan_en]
      continue
    }
    set enable [$inst findITerm SE]
    if {$enable eq "NULL"} { continue }
    set leaf [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$leaf eq "NULL"} { error "eco: [$inst getName] has no clock driver" }
    dict lappend leaves [$leaf getInst] $enable
  }

  # Ring clock registers hang from a buffer at the port, each of their
  # leaves with a buffer of its own
  set ring_net [enable_buffer scan_en_ring $root_net $root_inst BUFx16f_ASAP7_75t_R]
  set side_nets [dict create]
  set cluster_nets [dict create]
  set count 1
  dict for {leaf enables} $leaves {
    if {![string match clk_tree_leaf_* [$leaf getName]]} {
      set parent $ring_net
      set place $leaf
    } else {
      set cluster [[[$leaf findITerm A] getNet] getFirstOutput]
      set cluster [$cluster getInst]
      if {![dict exists $cluster_nets $cluster]} {
        set side $cluster
        while {![string match clk_tree_top_* [$side getName]]} {
          set side [[[[$side findITerm A] getNet] getFirstOutput] getInst]
        }
        if {![dict exists $side_nets $side]} {
          set feed [enable_repeaters scan_en_[$side getName] $root_net $root_inst $side]
          dict set side_nets $side [enable_buffer scan_en_[$side getName] $feed $side BUFx16f_ASAP7_75t_R]
          incr count
        }
        # The east column's clusters lie beside the port, far from their
        # side buffer in the middle of the die
        set source [expr {[string match clk_tree_cluster_east_* [$cluster getName]] ? \
          $root_net : [dict get $side_nets $side]}]
        dict set cluster_nets $cluster [enable_buffer scan_en_[$cluster getName] \
          $source $cluster BUFx12f_ASAP7_75t_R]
        incr count
      }
      set parent [dict get $cluster_nets $cluster]
      set place $leaf
    }
    set net [enable_buffer scan_en_[$leaf getName] $parent $place BUFx4_ASAP7_75t_R]
    incr count
    foreach enable $enables {
      $enable disconnect
      $enable connect $net
    }
  }

  # Each partition's scan enable pin gets a buffer beside it, fed from
  # the nearest side buffer's net or the port's
  set sources [list [list $root_inst $root_net]]
  dict for {side net} $side_nets { lappend sources [list $side $net] }
  foreach pin $partition_pins {
    lassign [$pin getAvgXY] found x y
    set best {}
    set best_distance 1e12
    foreach source $sources {
      lassign [[lindex $source 0] getLocation] source_x source_y
      set distance [expr {abs($source_x - $x) + abs($source_y - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [lindex $source 1]
      }
    }
    set name scan_en_[[$pin getInst] getName]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] $name]
    set output [odb::dbNet_create $block ${name}_net]
    [$inst findITerm A] connect $best
    [$inst findITerm Y] connect $output
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    $pin disconnect
    $pin connect $output
    incr count
  }
  puts "eco: scan enable rebuilt with $count buffers for [dict size $leaves] leaves and\
    [llength $partition_pins] partitions"
}

# Ports with no buffer between them and a partition's pin or other logic
# get one beside the pin. Outputs that a partition drives through its
# own port buffer take an SLVT buffer, since an RVT BUFx4 there cost the
# fabric outputs 25 to 40 ps of their 319 ps and missed setup by up to
# 39.7 ps (run top-3). On the placement estimate an SLVT BUFx6f cost
# them at most 22.6 ps, and none fell below the worst fabric output,
# which sign-off read at +42.7 ps (run top-4).
proc buffer_bare_ports {buffer_cell partition_buffer_cell} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set count 0
  foreach port [$block getBTerms] {
    if {[$port getSigType] ne "SIGNAL" || [$port getName] in {clk ring_clk}} { continue }
    set net [$port getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} { continue }
    # A port is buffered when a buffer or inverter is its one load or
    # its driver. An inverter beside other loads leaves the port bare,
    # as ring_rst_n and test_mode were (run top-5).
    set cell $buffer_cell
    set loads {}
    set buffered 0
    foreach iterm [$net getITerms] {
      set buffer [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]
      if {[$iterm isOutputSignal]} {
        if {$buffer} { set buffered 1 }
        if {[[$iterm getInst] isBlock]} { set cell $partition_buffer_cell }
      } else {
        lappend loads $buffer
      }
    }
    if {$loads eq {1}} { set buffered 1 }
    if {$buffered} { continue }
    lassign [$port getFirstPinLocation] found x y
    insert_buffer -net [$net getName] -buffer_cell $cell \
      -buffer_name port_buffer -net_name port_buffer_net \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr count
  }
  puts "eco: $count bare ports given a buffer"
}

# ======================================================================
# Clock balance and hold repair on extracted parasitics
# ======================================================================

extract_routed
report_stage eco_before

# The SLVT swap keeps footprint and pins, so its wires stay as they are
swap_pcs_hold_chains

# Paths within 15 ps of setup take SLVT cells. This round's own
# extraction read the ring node's counter at -12.4 ps where sign-off
# read -6.8 ps (run top-4).
swap_setup_paths 15 3
swap_slow_registers 150
speed_up_tree
set snapshot [placement_snapshot]

# Drivers of setup misses are sized up while the extracted wires hold
upsize_slow_drivers 2 150

# The register clusters are balanced once more on the extracted wires,
# on which the routed top had read its registers 46 ps ahead of the
# partitions' at the slow corner, and 80 ps at the fast one in flat
# timing
global_route -start_incremental
set fed_nets [remove_dead_cells]
balance_register_clusters routed

# Hold alone is repaired. The partitions' round, with slew and setup
# repair, touched 12,110 of the top's nets and left 13,000 router
# violations in the crowded middle of the station row.
repair_timing -hold -hold_margin $plan(hold_margin) -max_buffer_percent $plan(hold_buffer_percent)
pad_hold_endpoints $hold_pad_buffer 6
lappend fed_nets {*}[trim_hold_chains $plan(hold_margin)]
buffer_bare_ports $plan(port_buffer) BUFx6f_ASAP7_75t_SL
rebuild_scan_enable
upsize_slow_drivers 3
lappend fed_nets {*}[remove_dead_cells]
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
