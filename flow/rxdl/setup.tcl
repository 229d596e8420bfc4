# ----------------------------------------------------------------------
# setup.tcl
# Top-level libraries, netlist and timing setup
# ----------------------------------------------------------------------

set platform_dir $::env(PLATFORM_DIR)
set stage_dir    $::env(STAGE_DIR)
file mkdir $stage_dir

set_thread_count 4

# ======================================================================
# Timing libraries
# ======================================================================

# The slow corner alone, unless a stage that repairs hold sets
# timing_corners to {slow fast} before it sources this file
if {![info exists timing_corners]} { set timing_corners {slow} }
set multi_corner [expr {[llength $timing_corners] > 1}]
if {$multi_corner} { define_corners {*}$timing_corners }
foreach timing_corner $timing_corners {
  set corner_code   [dict get {slow SS typical TT fast FF} $timing_corner]
  set corner_option [expr {$multi_corner ? [list -corner $timing_corner] : {}}]
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_code}_nldm_*.lib.gz] {
        read_liberty {*}$corner_option $lib
      }
    }
    read_liberty {*}$corner_option [glob $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner_code}_nldm_*.lib]
  }

  # Partition timing views of the same corner
  foreach view [list $::env(RXDL_SLICE_LIB) $::env(RXDL_QUEUE_LIB)] {
    read_liberty {*}$corner_option [string map [list _slow.lib _$timing_corner.lib] $view]
  }
}

# ======================================================================
# Constraints and parasitics
# ======================================================================

# Every stage calls this once its design is loaded
proc read_constraints {} {
  global platform_dir
  read_sdc $::env(RXDL_SDC)

  # Placement OCV, as the sign-off corner has it
  set_timing_derate -early 0.95
  set_timing_derate -late  1.05

  source $platform_dir/setRC.tcl

  # The top's nets are mostly the buses that cross the partitions on M6
  # and M7, so both signals and the H-tree are estimated on those layers
  # and not by the platform's mean of the lower ones
  set_wire_rc -signal -layers {M6 M7}
  set_wire_rc -clock  -layers {M6 M7}

  # M8 and M9 carry no resistance in the platform, which stops the drop
  # analysis. They are given a small one so that the grid can be solved.
  set_layer_rc -layer M8 -resistance 0.01 -capacitance 0.1
  set_layer_rc -layer M9 -resistance 0.01 -capacitance 0.1

  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
  set_routing_layers -signal M2-M7 -clock M4-M7
  relieve_pin_edges
}

# The links' buses cross the die on M6 over the strip of each partition
# next to the station row, where their own pins rise on M5. Global route
# filled those strips to 123% of what the router fills with ease, and
# the router left 690 to 918 violations there (run top-6 and its
# rebuild). Cut there, the capacity sends the crossings further over the
# partitions, and what passes 115% fell from 418 tracks to 16.
set plan(edge_strip_slice)  10.8
set plan(edge_strip_queue)  5.4
set plan(edge_strip_m6)     0.4
set plan(edge_strip_m7)     0.2
proc relieve_pin_edges {} {
  global plan
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {![$inst isBlock]} { continue }
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] / double($dbu)}]
    set x2 [expr {[$box xMax] / double($dbu)}]
    if {[[$inst getMaster] getName] eq "rxdl_queue"} {
      set y1 [expr {[$box yMin] / double($dbu)}]
      set y2 [expr {$y1 + $plan(edge_strip_queue)}]
    } else {
      set y2 [expr {[$box yMax] / double($dbu) + $plan(halo)}]
      set y1 [expr {$y2 - $plan(halo) - $plan(edge_strip_slice)}]
    }
    set_global_routing_region_adjustment [list $x1 $y1 $x2 $y2] -layer M6 -adjustment $plan(edge_strip_m6)
    set_global_routing_region_adjustment [list $x1 $y1 $x2 $y2] -layer M7 -adjustment $plan(edge_strip_m7)
  }
}

# Cells of no region that lie in a fence, repair buffers and the gates
# between the stations and the partition pins, join that fence. The
# legalizer would otherwise push them out of the station row into the
# channels and margins, far from their drivers. A cell joins by its
# centre and is moved wholly inside, since the legalizer left one across
# the west column's edge.
proc join_fences {} {
  set block [ord::get_db_block]
  set joined 0
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst isBlock] || [$inst isFixed]} { continue }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set group [$inst getGroup]
    set regions [expr {$group eq "NULL" ? [$block getRegions] : [list [$group getRegion]]}]
    foreach region $regions {
      foreach fence [$region getBoundaries] {
        if {$x < [$fence xMin] || $x >= [$fence xMax] || $y < [$fence yMin] || $y >= [$fence yMax]} { continue }
        if {$group eq "NULL"} {
          set group [lindex [$region getGroups] 0]
          $group addInst $inst
          incr joined
        }
        lassign [$inst getLocation] left bottom
        set inside_left   [expr {min(max($left, [$fence xMin]), [$fence xMax] - [$box dx])}]
        set inside_bottom [expr {min(max($bottom, [$fence yMin]), [$fence yMax] - [$box dy])}]
        if {$inside_left != $left || $inside_bottom != $bottom} {
          $inst setLocation $inside_left $inside_bottom
          incr moved
        }
        break
      }
      if {$group ne "NULL"} { break }
    }
  }
  puts "fences: $joined cells joined the fence they lie in, $moved moved wholly inside"
}

# ======================================================================
# Top register clusters
# ======================================================================

# The partitions' registers lie their own insertion target behind the
# taps. Delay buffers go in ahead of each register cluster's buffer,
# which keeps driving its leaves, until the cluster's register mean
# reaches that arrival less half a buffer, or come out until it falls to
# that arrival and half a buffer, so that the stations launch and
# capture with the partitions' registers. The clock stage balances on
# placement estimates, the global-route stage on the routes, which put
# the taps and the clusters about 70 ps later, and the change-order
# stage on the extracted wires ("routed", which keeps the annotation).
proc cluster_clock_pins {cluster} {
  set pins {}
  foreach iterm [[[$cluster findITerm Y] getNet] getITerms] {
    set leaf [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match clk_tree_leaf_* [$leaf getName]]} { continue }
    foreach sink [[[$leaf findITerm Y] getNet] getITerms] {
      if {[$sink isInputSignal]} {
        lappend pins [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]]
      }
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc refresh_parasitics {parasitics} {
  if {$parasitics ne "routed"} { estimate_parasitics $parasitics }
}

proc balance_register_clusters {parasitics} {
  global plan
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  refresh_parasitics $parasitics
  set taps [get_pins {u_slice*/clk u_queue/clk}]
  set target [expr {[mean_arrival $taps] + $plan(partition_insertion)}]
  set clusters [lmap inst [$block getInsts] {
    expr {[string match clk_tree_cluster_* [$inst getName]] ? $inst : [continue]}
  }]
  foreach cluster $clusters {
    set name [$cluster getName]
    set pins [cluster_clock_pins $cluster]
    lassign [$cluster getLocation] x y
    set added 0
    set removed 0
    for {set step 0} {$step < $plan(delay_limit)} {incr step} {
      set mean [mean_arrival $pins]
      set input [$cluster findITerm A]
      set driver [[[$input getNet] getFirstOutput] getInst]
      if {$mean < $target - $plan(delay_step) / 2.0 && !$removed} {
        insert_buffer -load_pins [get_pins $name/A] -buffer_cell $plan(delay_buffer) \
          -buffer_name clk_tree_delay_[string range $name 17 end] \
          -net_name clk_tree_delay_[string range $name 17 end]_net \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 0.27 * ($step % 4)}]]
        incr added
      } elseif {$mean > $target + $plan(delay_step) / 2.0 && !$added && [string match clk_tree_delay_* [$driver getName]]} {
        remove_buffers [$driver getName]
        incr removed
      } else {
        break
      }
      refresh_parasitics $parasitics
    }
    puts [format "clock: %-28s %2d delay buffers in, %2d out, register mean %.1f ps against %.1f ps" \
      $name $added $removed $mean $target]
  }
  join_fences
  detailed_placement
  refresh_parasitics $parasitics
}

proc report_stage {name} {
  set report $::stage_dir/timing.rpt
  report_worst_slack -max                                         > $report
  report_tns                                                     >> $report
  report_checks -path_delay max -group_path_count 10 -format end >> $report
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} >> $report
  report_design_area                                             >> $report
  puts [format "%s: worst slack %.1f ps, total negative slack %.1f ps, worst hold slack %.1f ps" \
    $name [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
}

# Every stage ends with its database and a DEF for sign-off and pictures
proc write_stage {} {
  write_db  $::stage_dir/rxdl.odb
  write_def $::stage_dir/rxdl.def
}

# ======================================================================
# Floorplan plan
# ======================================================================

# Channel widths in um, as derived in the floorplan document
set plan(west_column)  24.0
set plan(east_column)  14.0
set plan(channel)      10.0
set plan(channel_max)  12.0
set plan(station_row)  14.0
set plan(qs_window)    10.8
set plan(margin)        6.0
set plan(halo)          1.08
set plan(site_width)    0.054
set plan(row_height)    0.270

# ======================================================================
# Power grid
# ======================================================================

# M5 straps of the top's own rows, a VDD and VSS pair in each pitch.
# At 5.4 um their rail stacks held 615 of the 918 router violations in
# the station row (run top-6). At 10.8 um a rail of the top's rows drops
# under 0.2 mV between two stacks.
set plan(strap_width)   0.12
set plan(strap_spacing) 0.072
set plan(strap_pitch)   10.8
set plan(strap_offset)  0.3

# ======================================================================
# Ports
# ======================================================================

set plan(port_buffer)     BUFx4_ASAP7_75t_R

# Inputs with no path timed at the clock, whose port buffers repair
# leaves alone: the two resets, which enter reset synchronizers, and
# the test mode, a constant in every mode
set plan(static_ports)    {rst_n ring_rst_n test_mode}

# ======================================================================
# Scan
# ======================================================================

# Longest scan hop in um that a flop drives itself, and the buffer that
# takes a longer one
set plan(scan_hop)        40
set plan(scan_hop_buffer) BUFx4_ASAP7_75t_R

# ======================================================================
# Clock tree
# ======================================================================

# Register mean behind the clock pin of every partition, the insertion
# target of their clock stage
set plan(partition_insertion) 320
# Delay buffers at the root of each register cluster's tree, and the
# delay of one at the slow corner in ps
set plan(delay_buffer)        BUFx4_ASAP7_75t_R
set plan(delay_step)          24
set plan(delay_limit)         24
# Register clusters of the top: spans of the station row and of the east
# column, the buffer that drives each, and the registers of one leaf
set plan(cluster_span)        80
set plan(cluster_buffer)      BUFx16f_ASAP7_75t_R
set plan(leaf_sinks)          16
set plan(leaf_gap)            20

# ======================================================================
# Repair and routing
# ======================================================================

# Hold margin of repair, for the 4 to 6 ps that flat timing reads worse
# than the views
set plan(hold_margin)       10
# Hold of the scan outputs in the repair, see eco.tcl
set plan(scan_output_hold)  26
# Cap of hold buffers against the top's own instances, in percent. The
# top has few cells of its own against the 2,048 PCS inputs of the
# slices that need hold at the fast corner, and the default cap of a
# fifth stopped repair at 5,402 buffers with 2,224 ends still short.
set plan(hold_buffer_percent) 60

# Worst slack that detailed routing may start from. The top's registers
# are not yet balanced to the partitions' register arrivals, and it is
# routed far from closure so that sign-off and flat timing can judge the
# whole design, so the floor only stops a run that has lost its timing
# altogether.
set plan(route_slack_floor) 700
