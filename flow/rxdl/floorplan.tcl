# ----------------------------------------------------------------------
# floorplan.tcl
# Top-level die, partition placement, fences and pins
# ----------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join [file dirname [file normalize [info script]]] .. common scan.tcl]

# ======================================================================
# Design
# ======================================================================

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(RXDL_SLICE_LEF)
read_lef $::env(RXDL_QUEUE_LEF)

read_verilog $::env(INPUT)
link_design rxdl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc to_dbu {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

# ======================================================================
# Partitions by master
# ======================================================================

set slices {}
set queue  {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    rxdl_slice { lappend slices $inst }
    rxdl_queue { lappend queue  $inst }
  }
}
set slices [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slices]
if {[llength $slices] != 4 || [llength $queue] != 1} {
  error "floorplan: expected 4 slices and 1 queue partition, found [llength $slices] and [llength $queue]"
}
set queue [lindex $queue 0]

set slice_master [[lindex $slices 0] getMaster]
set queue_master [$queue getMaster]
set slice_width  [expr {[$slice_master getWidth]  / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set queue_width  [expr {[$queue_master getWidth]  / double($dbu)}]
set queue_height [expr {[$queue_master getHeight] / double($dbu)}]

# ======================================================================
# Die from the partitions and the channels
# ======================================================================

# A queue partition wider than the slice tier opens the channels up to
# their limit. Beyond that the slice tier is centred under it and the
# columns take the rest.
set site $plan(site_width)
set row  $plan(row_height)
set channel [expr {max($plan(channel), ($queue_width - 4 * $slice_width) / 3.0)}]

# Partition origins lie on the M4 and M5 track grids of the top (48 nm)
# as well as on sites and rows, so that the partitions' pins, which sit
# on their own tracks, are on the top's tracks too
set origin_x_grid 0.432
set origin_y_grid 2.16

# The limit is lowered by one origin step, so that the slice origins,
# which are rounded up, never open a channel past it
set channel_max [expr {floor(($plan(channel_max) - $origin_x_grid) / $site + 1e-9) * $site}]
set channel [expr {min([snap_up $channel $site], $channel_max)}]
set slice_tier [expr {4 * $slice_width + 3 * $channel}]
set tier_width [expr {max($slice_tier, $queue_width)}]

set tier_x       [snap_up $plan(west_column) $site]
set slice_x0     [snap_up [expr {$tier_x + ($tier_width - $slice_tier) / 2.0}] $origin_x_grid]
set queue_x      [snap_up [expr {$tier_x + ($tier_width - $queue_width) / 2.0}] $origin_x_grid]
set east_x       [snap_up [expr {$tier_x + $tier_width}] $site]
set die_width    [snap_up [expr {$east_x + $plan(east_column)}] $site]

set slice_y      [snap_up $plan(margin) $origin_y_grid]
set row_y        [snap_up [expr {$slice_y + $slice_height}] $row]
set queue_y      [snap_up [expr {$row_y + $plan(station_row)}] $origin_y_grid]
set north_y      [snap_up [expr {$queue_y + $queue_height}] $row]
set die_height   [snap_up [expr {$north_y + $plan(margin)}] $row]

initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "0 0 $die_width $die_height" -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
read_constraints

# The rails of the first and last rows lie on the die edge, where no
# strap can take a via to them. Cells in those rows were fed along
# 0.018 um rails from far away and read 52 mV of drop (run top-3), so
# the two rows are left without sites.
set edge_rows 0
foreach site_row [$block getRows] {
  set site_row_y [lindex [$site_row getOrigin] 1]
  if {$site_row_y == 0 || $site_row_y == [to_dbu [expr {$die_height - $row}]]} {
    odb::dbRow_destroy $site_row
    incr edge_rows
  }
}
puts "floorplan: $edge_rows rows on the die edge removed"

puts [format "floorplan: die %.3f x %.3f um, aspect %.2f" $die_width $die_height [expr {$die_width / $die_height}]]
puts [format "floorplan: slice %.3f x %.3f, queue %.3f x %.3f, channel %.3f" \
  $slice_width $slice_height $queue_width $queue_height $channel]

# ======================================================================
# Partition placement
# ======================================================================

# Every partition is R0: its PCS pins face south, its bus pins face the
# station row and its test pins face east.
set index 0
foreach inst $slices {
  set x [snap_up [expr {$slice_x0 + $index * ($slice_width + $channel)}] $origin_x_grid]
  place_macro -macro_name [$inst getName] -location "$x $slice_y" -orientation R0 -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s at %.3f %.3f" [$inst getName] $x $slice_y]
  incr index
}
place_macro -macro_name [$queue getName] -location "$queue_x $queue_y" -orientation R0 -exact
$queue setPlacementStatus FIRM
puts [format "floorplan: %s at %.3f %.3f" [$queue getName] $queue_x $queue_y]

# ======================================================================
# Keep-outs and rows
# ======================================================================

set halo [to_dbu $plan(halo)]
foreach inst [concat $slices [list $queue]] {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# ======================================================================
# Scan flops
# ======================================================================

# The reset synchronizers have an asynchronous clear and stay plain
scan_swap scan_en {*reset_sync*}

# Every partition chain ends at a top flop in the east column, beside
# its scan_out pin, so that the port's functional path starts next to
# the pin and not up to 450 um away inside a slice. The flop has a true
# output, so the chain keeps the partition's polarity.
set retime_master [[ord::get_db] findMaster DFFHQx4_ASAP7_75t_R]
set clk_net [[$block findBTerm clk] getNet]
set retime_flops {}
foreach inst [concat $slices [list $queue]] {
  foreach iterm [$inst getITerms] {
    if {![string match {scan_out\[*} [[$iterm getMTerm] getName]]} { continue }
    set chain_net [$iterm getNet]
    set port [lindex [$chain_net getBTerms] 0]
    regexp {\[([0-9]+)\]} [$port getName] -> chain
    set flop [odb::dbInst_create $block $retime_master scan_retime_$chain]
    set output [odb::dbNet_create $block scan_retime_${chain}_q]
    $port disconnect
    $port connect $output
    # The net keeps the port's name otherwise, and a netlist then reads
    # the partition pin and the flop as two drivers of the port
    $chain_net rename scan_retime_${chain}_d
    [$flop findITerm D] connect $chain_net
    [$flop findITerm CLK] connect $clk_net
    [$flop findITerm Q] connect $output
    lappend retime_flops [list $flop $iterm]
  }
}
puts "floorplan: [llength $retime_flops] partition chains end at a top flop"

tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R \
  -halo_width_x $plan(halo) -halo_width_y $plan(halo)

# ======================================================================
# Fences for the top's own logic
# ======================================================================

set slice_top  [expr {$slice_y + $slice_height}]
set row_bottom [expr {$slice_top + $plan(halo)}]
set row_top    [expr {$queue_y - $plan(halo)}]

# Cells between a partition input pin and the flop that drives it
proc driver_cone {iterm depth} {
  set cone {}
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth == 0} { return $cone }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} { continue }
    set inst [$driver getInst]
    if {[$inst isBlock] || [[$inst getMaster] findMTerm CLK] ne "NULL"} { continue }
    lappend cone $inst
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend cone {*}[driver_cone $input [expr {$depth - 1}]]
      }
    }
  }
  return $cone
}

# Each link's qs station and the gates behind it get a window of the
# station row straight above the slice's grant and yield pins. The
# slice's own input path leaves about 200 ps for that hop, which a
# station placed between the queue partition and slice 3 missed by
# 20 ps in run place-1.
set windows {}
set index 0
foreach inst $slices {
  set pin_xs {}
  set cone {}
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![string match qs_* $pin_name]} { continue }
    lappend cone {*}[driver_cone $iterm 4]
    if {[regexp {^qs_(grant|yield)\[} $pin_name]} {
      set box [$iterm getBBox]
      lappend pin_xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  set centre [expr {([tcl::mathfunc::min {*}$pin_xs] + [tcl::mathfunc::max {*}$pin_xs]) / 2.0}]
  set x1 [snap_up [expr {$centre - $plan(qs_window) / 2.0}] $site]
  set x2 [expr {$x1 + $plan(qs_window)}]
  set name qs_station_$index
  set fence($name)   [list [list $x1 $row_bottom $x2 $row_top]]
  set members($name) [list "g_station*\\\[$index*\\\].u_qs_station*"]
  set cones($name)   [lsort -unique $cone]
  lappend windows $x1 $x2
  incr index
}

# The sq stations and the gates between them and the queue partition's
# pins take the rest of the row. Left out of it, those gates were placed
# in the north margin, 70 um beyond the pins that they drive. The row
# starts where the west column's fence ends, since a cell in the overlap
# of two fences lies in a region that is not its own.
set fence(station_row) {}
foreach {x1 x2} [concat [expr {$slice_x0 - $plan(halo)}] $windows $east_x] {
  lappend fence(station_row) [list $x1 $row_bottom $x2 $row_top]
}
set members(station_row) {*u_sq_station*}
set cone {}
foreach iterm [$queue getITerms] {
  if {[string match sq* [[$iterm getMTerm] getName]]} {
    lappend cone {*}[driver_cone $iterm 4]
  }
}
set cones(station_row) [lsort -unique $cone]

# The transmit registers stay above the south margin, which is left to
# the transmit pins and the inverters that drive them. Packed into the
# pins' own gcells, their nets detoured to 39 fF at global route.
set fence(west_column) [list [list 0 $slice_y [expr {$slice_x0 - $plan(halo)}] $die_height]]
set members(west_column) {*u_tx_station*}

set fence(east_column) [list [list [expr {$east_x + $plan(halo)}] 0 $die_width $die_height]]
set members(east_column) {u_ring_node* scan_retime_*}

# A cell joins the first region that claims it
set region_names {qs_station_0 qs_station_1 qs_station_2 qs_station_3
                  station_row west_column east_column}
foreach name $region_names {
  set region [odb::dbRegion_create $block $name]
  foreach box $fence($name) {
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [to_dbu $x1] [to_dbu $y1] [to_dbu $x2] [to_dbu $y2]
  }
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[$inst isBlock] || [$inst getGroup] ne "NULL"} { continue }
    foreach pattern $members($name) {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {[info exists cones($name)]} {
    foreach inst $cones($name) {
      if {[$inst getGroup] eq "NULL"} {
        $group addInst $inst
        incr count
      }
    }
  }
  if {$count == 0} {
    error "floorplan: no instance matches $members($name) for $name"
  }
  lassign [lindex $fence($name) 0] x1 y1
  lassign [lindex $fence($name) end] - - x2 y2
  puts [format "floorplan: %-12s %5d cells in %.2f %.2f %.2f %.2f, %d boxes" \
    $name $count $x1 $y1 $x2 $y2 [llength $fence($name)]]
}

# ======================================================================
# Pins facing the partitions
# ======================================================================

# A port wired straight to a partition pin on the die-facing edge is put
# right below or above that pin, on its layer when that layer is
# vertical. This keeps the PCS and fabric buses as straight stubs and
# carries the queue partition's lane order out to the north edge.
set die_top [to_dbu $die_height]
set facing {}
foreach inst $slices { lappend facing $inst south }
lappend facing $queue north

set straight 0
foreach {inst edge} $facing {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isSpecial]} { continue }
    set bterms [$net getBTerms]
    if {[llength $bterms] != 1} { continue }
    set mpin  [lindex [[$iterm getMTerm] getMPins] 0]
    set shape [lindex [$mpin getGeometry] 0]
    set pin_box [$iterm getBBox]
    if {$edge eq "south" && [$pin_box yMin] != [$box yMin]} { continue }
    if {$edge eq "north" && [$pin_box yMax] != [$box yMax]} { continue }
    set layer [[$shape getTechLayer] getName]
    if {[[$shape getTechLayer] getDirection] ne "VERTICAL"} { set layer M5 }
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set y [expr {$edge eq "south" ? 0.0 : $die_height}]
    place_pin -pin_name [[lindex $bterms 0] getName] -layer $layer \
      -location "$x $y" -force_to_die_boundary
    incr straight
  }
}
puts "floorplan: $straight pins placed at their partition pins"

# ======================================================================
# Clock pin
# ======================================================================

# Centre of the channel between slices 1 and 2, where the H-tree trunk
# runs north on M7
set trunk_x [expr {([[[lindex $slices 1] getBBox] xMax] + [[[lindex $slices 2] getBBox] xMin]) / 2.0 / $dbu}]
place_pin -pin_name clk -layer M7 -location "$trunk_x 0" -force_to_die_boundary

# ======================================================================
# Transmit and east-edge pins
# ======================================================================

# The transmit pins take the south edge from the west corner up to the
# first PCS pin of slice 0
set tx_end [[[lindex $slices 0] getBBox] xMax]
foreach iterm [[lindex $slices 0] getITerms] {
  if {[string match pcs_* [[$iterm getMTerm] getName]]} {
    set tx_end [expr {min($tx_end, [[$iterm getBBox] xMin])}]
  }
}
set tx_end [expr {$tx_end / double($dbu) - 1.0}]

# The top's own chains run mostly through the station row, so their
# ports sit at the east end of the row
set chain_pins {}
for {set chain 40} {$chain < 45} {incr chain} {
  lappend chain_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}

set tx_pins {}
set east_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match tx* $name]} {
    lappend tx_pins $name
  } elseif {$name in $chain_pins} {
    continue
  } elseif {[regexp {^(ring_|scan_|test_mode|rst_n)} $name]} {
    lappend east_pins $name
  }
}

# The pin placer sees each retiming flop beside its partition's scan
# pin, so that the scan_out port comes to the same height
foreach entry $retime_flops {
  lassign $entry flop iterm
  $flop setLocation [to_dbu [expr {$east_x + $plan(halo)}]] [[$iterm getBBox] yMin]
  $flop setPlacementStatus PLACED
}

set_io_pin_constraint -pin_names $tx_pins    -region bottom:0-$tx_end

# The transmit pins keep off the top's M5 strap pairs, whose via stacks
# to the bottom rail shorted eight of them (run top-2)
set strap_exclusions {}
set pair_width [expr {2 * $plan(strap_width) + $plan(strap_spacing)}]
for {set x $plan(strap_offset)} {$x < $tx_end} {set x [expr {$x + $plan(strap_pitch)}]} {
  lappend strap_exclusions -exclude [format "bottom:%.3f-%.3f" [expr {max(0.0, $x - 0.15)}] \
    [expr {$x + $pair_width + 0.15}]]
}
set_io_pin_constraint -pin_names $east_pins  -region right:*
set_io_pin_constraint -pin_names $chain_pins -region right:$row_bottom-$row_top
# The 388 transmit pins share 24 um of the south edge, so M7 takes a
# third of them; on M3 and M5 alone their wires overflowed the gcells
# along the edge
place_pins -hor_layers {M4 M6} -ver_layers {M3 M5 M7} -min_distance 1 -min_distance_in_tracks \
  {*}$strap_exclusions
puts [format "floorplan: %d transmit pins below x = %.2f, %d east pins" \
  [llength $tx_pins] $tx_end [expr {[llength $east_pins] + [llength $chain_pins]}]]

# The flops go back to unplaced, since the grid check counts a placed
# cell off its rails as unconnected
foreach entry $retime_flops {
  [lindex $entry 0] setPlacementStatus NONE
}

# ======================================================================
# Output
# ======================================================================

write_stage
