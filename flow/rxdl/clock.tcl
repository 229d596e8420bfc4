# ----------------------------------------------------------------------
# clock.tcl
# Scripted clock H-tree from the clk pin to the five taps
# ----------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join [file dirname [file normalize [info script]]] construct.tcl]
source [file join [file dirname [file normalize [info script]]] .. common eco.tcl]

read_db $::env(INPUT)
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

# ======================================================================
# Taps
# ======================================================================

set slices {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    rxdl_slice { lappend slices $inst }
    rxdl_queue { set queue $inst }
  }
}
set slices [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slices]

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set clk_port [$block findBTerm clk]
set clk_net  [$clk_port getNet]
lassign [pin_centre [lindex [$clk_port getBPins] 0]] pin_x pin_y
foreach inst $slices {
  set tap([$inst getName]) [pin_centre [$inst findITerm clk]]
}
set tap([$queue getName]) [pin_centre [$queue findITerm clk]]

# The root sits in the station row straight above the clock pin
set slice_top [[[lindex $slices 0] getBBox] yMax]
set queue_bottom [[$queue getBBox] yMin]
set row_y  [expr {($slice_top + $queue_bottom) / 2}]
set root_x $pin_x

# ======================================================================
# Elmore balance of the queue branch
# ======================================================================

# Wire values of M6 and M7 from the platform, in kohm and fF per um
set wire_r 0.0122
set wire_c 0.162
# Drive resistance of the tree buffer, a starting estimate in kohm; the
# timer below corrects the result
set drive_r 0.25
set buffer_cap 2.5
set tap_cap    2.0

# Elmore delay of one buffered stage driving a wire of length L into a
# load C, with a side load S on the same driver:
# R (c L + C + S) + r L (c L / 2 + C)
proc stage_delay {length load {side 0.0}} {
  global wire_r wire_c drive_r
  return [expr {$drive_r * ($wire_c * $length + $load + $side) \
    + $wire_r * $length * ($wire_c * $length / 2.0 + $load)}]
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# Slice branches: root to the branch buffer midway between two taps, and
# from there along the row and down to both partition clock pins
set west_x [expr {([lindex $tap(u_slice0) 0] + [lindex $tap(u_slice1) 0]) / 2}]
set east_x [expr {([lindex $tap(u_slice2) 0] + [lindex $tap(u_slice3) 0]) / 2}]
set branch_length [um [expr {$root_x - $west_x}]]
set leaf_length   [um [expr {([lindex $tap(u_slice1) 0] - [lindex $tap(u_slice0) 0]) / 2}]]
set drop_slice    [um [expr {$row_y - [lindex $tap(u_slice0) 1]}]]
set leaf_wire     [expr {$leaf_length + $drop_slice}]
set slice_delay [expr {[stage_delay $branch_length $buffer_cap] \
  + [stage_delay $leaf_wire $tap_cap [expr {$wire_c * $leaf_wire + $tap_cap}]]}]

# The queue tap lies next to the root. Its branch buffer is moved along
# the row by the distance that gives the same Elmore delay, so that the
# wire out and back adds the missing delay with the same stage count.
set queue_tap_x [lindex $tap(u_queue) 0]
set drop_queue  [um [expr {[lindex $tap(u_queue) 1] - $row_y}]]
set low 0.0
set high [expr {2.0 * ($branch_length + $leaf_length)}]
for {set step 0} {$step < 40} {incr step} {
  set offset [expr {($low + $high) / 2.0}]
  set back [expr {abs($offset - [um [expr {$queue_tap_x - $root_x}]])}]
  set queue_delay [expr {[stage_delay $offset $buffer_cap] \
    + [stage_delay [expr {$back + $drop_queue}] $tap_cap]}]
  if {$queue_delay < $slice_delay} { set low $offset } else { set high $offset }
}
puts [format "clock: Elmore slice branch %.2f ps, queue branch %.2f ps, offset %.2f um" \
  $slice_delay $queue_delay $offset]

# ======================================================================
# Buffers
# ======================================================================

set buffer_master [$db findMaster BUFx12f_ASAP7_75t_R]
set row_group [[$block findRegion station_row] getGroups]
set row_group [lindex $row_group 0]

# A buffer is made, wired from its input net to a new output net, and
# placed at a point in um; those in the station row join its fence
proc tree_buffer {name input x y {in_row 1} {master ""}} {
  global block buffer_master row_group
  set master [expr {$master eq "" ? $buffer_master : [[ord::get_db] findMaster $master]}]
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  if {$in_row} { $row_group addInst $inst }
  return $output
}

# Tap pins and the top's own registers leave the port net first
set top_sinks {}
foreach iterm [$clk_net getITerms] {
  if {[[$iterm getInst] isBlock]} {
    $iterm disconnect
  } else {
    lappend top_sinks $iterm
    $iterm disconnect
  }
}

set offset_dbu [expr {round($offset * $dbu)}]
set trunk  [tree_buffer clk_tree_pin  $clk_net $pin_x [expr {$pin_y + 2 * $dbu}] 0]
set root   [tree_buffer clk_tree_root $trunk   $root_x $row_y]
set west   [tree_buffer clk_tree_west $root    $west_x $row_y]
set east   [tree_buffer clk_tree_east $root    $east_x $row_y]
set branch [tree_buffer clk_tree_queue $root   [expr {$root_x + $offset_dbu}] $row_y]
foreach inst $slices {
  set name [$inst getName]
  [$inst findITerm clk] connect [expr {[lindex $tap($name) 0] < $root_x ? $west : $east}]
}
[$queue findITerm clk] connect $branch

# The top's registers lie along the station row and in the two columns.
# They are cut into clusters, spans of the row and of the east column
# and the west column whole. Each cluster gets a buffer at its centre,
# which drives leaf buffers of up to plan(leaf_sinks) registers each, in
# order along the cluster's longer side. The tree builder made these
# clusters five levels and 270 ps deep, and one tree over half the die
# ten levels and 400 ps.
set west_edge [expr {[[[lindex $slices 0] getBBox] xMin] - $plan(halo) * $dbu}]
set east_edge [expr {[[[lindex $slices 3] getBBox] xMax] + $plan(halo) * $dbu}]
set span [expr {$plan(cluster_span) * $dbu}]
set clusters [dict create]
foreach iterm $top_sinks {
  lassign [pin_centre $iterm] x y
  if {$x < $west_edge} {
    set cluster west_column
  } elseif {$x > $east_edge} {
    set cluster east_[expr {int($y / $span)}]
  } else {
    set cluster row_[expr {int(($x - $west_edge) / $span)}]
  }
  dict lappend clusters $cluster [list $iterm $x $y]
}

# Each side of the root has a buffer beside its branch buffer, which
# drives the cluster buffers of that side
set side_net(west) [tree_buffer clk_tree_top_west $west $west_x $row_y 1 $plan(cluster_buffer)]
set side_net(east) [tree_buffer clk_tree_top_east $east $east_x $row_y 1 $plan(cluster_buffer)]

proc centre {entries} {
  set sum_x 0.0
  set sum_y 0.0
  foreach entry $entries {
    lassign $entry - x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $entries]}] [expr {$sum_y / [llength $entries]}]]
}

# Leaf groups are cut across their longer side until each holds at most
# the leaf's registers, at the widest gap where one is wider than
# plan(leaf_gap) and in halves otherwise. Cut in one order along the
# cluster, a leaf had taken reset registers at the south edge with
# station registers 160 um away, and its slew reached 102 ps.
proc leaf_groups {entries limit gap} {
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $entries] <= $limit && max($width, $height) <= $gap} { return [list $entries] }
  set axis [expr {$width >= $height ? 1 : 2}]
  set entries [lsort -real -index $axis $entries]

  set widest 0
  set cut 0
  for {set index 1} {$index < [llength $entries]} {incr index} {
    set step [expr {[lindex $entries $index $axis] - [lindex $entries [expr {$index - 1}] $axis]}]
    if {$step > $widest} {
      set widest $step
      set cut $index
    }
  }
  if {$widest <= $gap} {
    if {[llength $entries] <= $limit} { return [list $entries] }
    set leaves [expr {([llength $entries] + $limit - 1) / $limit}]
    set cut [expr {($leaves + 1) / 2 * $limit}]
  }
  return [concat [leaf_groups [lrange $entries 0 [expr {$cut - 1}]] $limit $gap] \
    [leaf_groups [lrange $entries $cut end] $limit $gap]]
}

dict for {cluster entries} $clusters {
  lassign [centre $entries] x y
  set side [expr {$x < $root_x ? "west" : "east"}]
  set net [tree_buffer clk_tree_cluster_$cluster $side_net($side) $x $y 0 $plan(cluster_buffer)]

  set leaves 0
  foreach group [leaf_groups $entries $plan(leaf_sinks) [expr {$plan(leaf_gap) * $dbu}]] {
    lassign [centre $group] leaf_x leaf_y
    set leaf [tree_buffer clk_tree_leaf_${cluster}_$leaves $net $leaf_x $leaf_y 0]
    foreach entry $group {
      [lindex $entry 0] connect $leaf
    }
    incr leaves
  }
  puts [format "clock: cluster %-12s %5d registers on %2d leaves, buffer at %.1f %.1f um, %s side" \
    $cluster [llength $entries] $leaves [um $x] [um $y] $side]
}

join_fences
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clk_tree_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# ======================================================================
# Ring clock tree
# ======================================================================

clock_tree_synthesis -clk_nets ring_clk \
  -root_buf BUFx12f_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
detailed_placement

# ======================================================================
# Tap arrivals
# ======================================================================

set_propagated_clock [all_clocks]
estimate_parasitics -placement
speed_up_tree
set arrivals {}
foreach name [concat [lmap inst $slices {$inst getName}] [$queue getName]] {
  set arrival [get_property [get_pins $name/clk] arrival_max_rise]
  lappend arrivals $arrival
  puts [format "clock: tap %-8s arrival %7.2f ps" $name $arrival]
}
set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
puts [format "clock: tap spread %.2f ps" $spread]

# ======================================================================
# Top register delay
# ======================================================================

balance_register_clusters -placement

# ======================================================================
# Scan enable tree
# ======================================================================

rebuild_scan_enable
remove_dead_cells
join_fences
detailed_placement
estimate_parasitics -placement

report_clock_latency > $stage_dir/latency.rpt

write_stage
