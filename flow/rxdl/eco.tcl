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

# Hold buffers ahead of an end that misses setup or meets it by less
# than the target are taken out, nearest the end first, while the end
# keeps the hold margin. The repair had put
# up to five buffers ahead of a PCS input that needed one, and the
# input then missed setup by 47 ps.
proc trim_hold_chains {margin setup_target} {
  set block [ord::get_db_block]
  set nets {}
  set trimmed 0
  foreach path [find_timing_paths -path_delay max -slack_max $setup_target -group_path_count 10000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    # An output port's path ends at the port, and its chain may lie ahead
    # of the port's own buffer, which the walk passes
    set iterm [$block findITerm [get_full_name $pin]]
    set port  [$block findBTerm [get_full_name $pin]]
    set net [expr {$iterm ne "NULL" ? [$iterm getNet] : ($port ne "NULL" ? [$port getNet] : "NULL")}]
    set steps 0
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} { break }
      set buffer [$driver getInst]
      set name [$buffer getName]
      if {[string match port_buffer* $name]} {
        set net [[$buffer findITerm A] getNet]
        continue
      }
      # Inverters and buffers on the way are passed too, on nets with
      # one load only
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
      }
      if {$loads != 1} { break }
      if {![string match hold* $name]} {
        if {![regexp {^(BUF|INV)} [[$buffer getMaster] getName]] || [incr steps] > 20} { break }
        set net [[$buffer findITerm A] getNet]
        continue
      }
      set input  [get_pins $name/A]
      set output [get_pins $name/Y]
      set delay [expr {max([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise],
                           [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}]
      if {[get_property $pin slack_min] - $delay < $margin} { break }
      set upstream [[$buffer findITerm A] getNet]
      lappend nets [$upstream getName] [[[$buffer findITerm Y] getNet] getName]
      remove_buffers $name
      incr trimmed
      # The buffer's output net is merged into its input net or kept, so
      # the walk goes on from whichever is left
      set net [$block findNet [$upstream getName]]
      if {[incr steps] > 20} { break }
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
      if {[$inst isDoNotTouch]} { continue }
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

# Inverters and buffers that drive a signal pin over the slew limit are
# sized up within their family, with no new cells. Repair by buffering
# had touched 12,110 nets of the top and left 13,000 router violations
# (run top-3), and six pins stayed over the limit, the worst at 379 ps.
set upsize_steps {
  INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13
  BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx16f BUFx24
}
set partition_pin_buffer BUFx6f_ASAP7_75t_SL

# The point, in database units, just outside the halo of the partition
# whose pin is given, across the partition's edge nearest the pin
proc pin_outside_halo {iterm} {
  global plan
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  set box [[$iterm getInst] getBBox]
  set reach [expr {round(($plan(halo) + 2 * $plan(row_height)) * $dbu)}]
  set edges [list \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $reach}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $reach}] $y] \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $reach}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $reach}]]]
  return [lrange [lindex [lsort -integer -index 0 $edges] 0] 1 2]
}
# The timing pin of a database pin
proc get_full_name_of_iterm {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A point in database units, moved out of any partition and its halo to
# the nearest edge beyond it
proc point_outside_halos {x y} {
  global plan
  set block [ord::get_db_block]
  set reach [expr {round(($plan(halo) + 2 * $plan(row_height)) * [$block getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    if {![$inst isBlock]} { continue }
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - $reach}]
    set x2 [expr {[$box xMax] + $reach}]
    set y1 [expr {[$box yMin] - $reach}]
    set y2 [expr {[$box yMax] + $reach}]
    if {$x <= $x1 || $x >= $x2 || $y <= $y1 || $y >= $y2} { continue }
    set moves [list [list [expr {$x - $x1}] $x1 $y] [list [expr {$x2 - $x}] $x2 $y] \
      [list [expr {$y - $y1}] $x $y1] [list [expr {$y2 - $y}] $x $y2]]
    lassign [lrange [lindex [lsort -integer -index 0 $moves] 0] 1 2] x y
  }
  return [list $x $y]
}
set wire_repeater BUFx12f_ASAP7_75t_SL

proc upsize_slow_drivers {passes {path_slew ""} {window 0}} {
  set block [ord::get_db_block]
  set total 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set drivers [dict create]
    set partition_nets [dict create]
    set wire_loads [dict create]
    if {$path_slew eq ""} {
      set report $::stage_dir/slew_violators.rpt
      report_check_types -max_slew -max_capacitance -violators > $report
      set handle [open $report]
      while {[gets $handle line] >= 0} {
        if {![regexp {^(\S+)\s+(\S+)\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name limit]} { continue }
        set iterm [$block findITerm $pin_name]
        if {$iterm eq "NULL"} { continue }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { continue }
        if {[[$driver getInst] isBlock]} {
          dict set partition_nets [$net getName] $driver
        } elseif {[$iterm isInputSignal] && [get_property [get_pins [get_full_name_of_iterm $driver]] slew_max] < $limit} {
          dict lappend wire_loads [$net getName] $iterm
        } else {
          dict set drivers [$driver getInst] 1
        }
      }
      close $handle
    } else {
      # Drivers on paths within the window of setup whose output slew
      # exceeds path_slew
      foreach path [find_timing_paths -path_delay max -slack_max $window -group_path_count 5000 -endpoint_path_count 1] {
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
      if {[$inst isDoNotTouch]} { continue }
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
    # A partition's own output buffer cannot be sized from here, so its
    # net gets a buffer just outside the partition's halo, across the
    # edge nearest the pin. Put at the pin, inside the halo, the
    # legalizer had moved one 10 um along the edge into a channel, and
    # its input stayed over the limit (run top-7).
    set dbu [$block getDbUnitsPerMicron]
    dict for {name driver} $partition_nets {
      lassign [pin_outside_halo $driver] x y
      insert_buffer -net $name -buffer_cell $::partition_pin_buffer \
        -buffer_name slew_buffer -net_name slew_buffer_net \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      incr count
    }
    # A load over the limit behind a driver within it lies at the end of
    # a long wire, which no larger driver mends (a BUFx24 on 234 um left
    # 355 ps, run top-10). The wire takes a repeater halfway to its
    # farthest such load.
    dict for {name loads} $wire_loads {
      set driver [[$block findNet $name] getFirstOutput]
      lassign [$driver getAvgXY] found x0 y0
      set far 0
      foreach load $loads {
        lassign [$load getAvgXY] found x y
        set reach [expr {abs($x - $x0) + abs($y - $y0)}]
        if {$reach >= $far} { lassign [list $reach $x $y] far x1 y1 }
      }
      lassign [point_outside_halos [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] x y
      insert_buffer -load_pins [lmap load $loads { get_pins [get_full_name_of_iterm $load] }] \
        -buffer_cell $::wire_repeater -buffer_name slew_repeater -net_name slew_repeater_net \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      incr count
    }
    incr total $count
    if {$count == 0} { break }
  }
  puts "eco: $total drivers of slew or load misses sized up, buffered or repeated"
}

# The hand-off views time each output from the early arrival, at the
# slow corner, of the register nearest that corner's mean arrival, with
# no credit for the tree that the register shares with the path
# (integration notes 9.1 and 9.2). The functional constraints count from
# a register chosen over both corners and credit the shared tree, which
# read the fabric outputs 21 ps better than the hand-off views (run
# top-10). The round's setup passes, hold trimming included, time the
# outputs as the hand-off views do, and the functional budgets are set
# again after them.
proc set_handoff_output_budgets {} {
  set arrivals [dict get [::clock_arrival::sinks clk] slow]
  set mean [::clock_arrival::mean $arrivals]
  set reference ""
  set gap 1e30
  dict for {pin arrival} $arrivals {
    if {abs($arrival - $mean) < $gap} {
      set gap [expr {abs($arrival - $mean)}]
      set reference $pin
    }
  }
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $reference]
  if {![regexp {\(clk \^\) r ([-0-9.]+):} $text -> early]} {
    error "eco: no slow arrival at [get_full_name $reference]"
  }
  set_output_delay -clock clk -max [expr {320 - $early}] $::tx_outputs
  set_output_delay -clock clk -max [expr {390 - $early}] $::fabric_outputs
  puts [format "eco: outputs timed from %s at %.1f ps" [get_full_name $reference] $early]
}

proc set_functional_output_budgets {} {
  set_output_delay {*}$::core -max 320 $::tx_outputs
  set_output_delay {*}$::core -max 390 $::fabric_outputs
}

# ======================================================================
# Clock balance and hold repair on extracted parasitics
# ======================================================================

extract_routed
report_stage eco_before

# The SLVT swap keeps footprint and pins, so its wires stay as they are
swap_pcs_hold_chains
set_handoff_output_budgets

# Paths within 30 ps of setup take SLVT cells, and their slow drivers
# are sized up while the extracted wires hold. This round's extraction
# read a station's path into the queue at +23.0 ps where sign-off read
# -0.2 ps, 17 ps of it in the clock tree's long wires (run top-8).
set setup_window 30
swap_setup_paths $setup_window 3
swap_slow_registers 150
set snapshot [placement_snapshot]
upsize_slow_drivers 2 150 $setup_window

# The register clusters are balanced once more on the extracted wires,
# on which the routed top had read its registers 46 ps ahead of the
# partitions' at the slow corner, and 80 ps at the fast one in flat
# timing
global_route -start_incremental
set fed_nets [remove_dead_cells]
balance_register_clusters routed
# The balance moves the registers' arrivals, and the outputs' reference
# with them
set_handoff_output_budgets

# Flat timing reads the scan outputs against the mean register arrival
# of the whole design, which at FF lies 26 ps after the top's own
# reference (run top-9: scan_out[42] +25.3 ps here, -0.3 ps flat). Their
# hold is repaired with that much more here, and the constraint is put
# back after the repair.
set scan_outputs {}
for {set chain 0} {$chain < 44} {incr chain} {
  lappend scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_output_delay {*}$::core -min $plan(scan_output_hold) $scan_outputs

# Hold alone is repaired. The partitions' round, with slew and setup
# repair, touched 12,110 of the top's nets and left 13,000 router
# violations in the crowded middle of the station row.
repair_timing -hold -hold_margin $plan(hold_margin) -max_buffer_percent $plan(hold_buffer_percent)
pad_hold_endpoints $hold_pad_buffer 6
# Ends within the window lose hold buffers too. A station's path into
# the queue, with 345 ps of hold, had kept one (run top-8). The drivers
# that take the buffers' loads are sized up again.
lappend fed_nets {*}[trim_hold_chains $plan(hold_margin) $setup_window]
upsize_slow_drivers 2 150 $setup_window
# The longest hops, from slice 3 to the queue's west lanes, kept
# repeaters of 65 to 120 ps of slew that the pass above leaves, and
# missed by up to 44.7 ps (run top-10), so failing paths size up from
# 60 ps
upsize_slow_drivers 3 60 0
# Sign-off's extraction read the slew of long nets up to a seventh above
# this round's, and four pins over the limit that the round had passed
# (run top-6), so the last passes work to 0.28 ns
set_max_transition 280 [current_design]
upsize_slow_drivers 3
set_output_delay {*}$::core -min 0 $scan_outputs
set_functional_output_budgets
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
  route_until_clean M2 M7 $stage_dir/drc.rpt 16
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
