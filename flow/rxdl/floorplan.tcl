# ----------------------------------------------------------------------
# floorplan.tcl
# Top-level die, partition placement, fences and pins
# ----------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] setup.tcl]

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

# The limit is rounded down to whole sites, so that the slice origins,
# which are rounded up, never open a channel past it
set channel_max [expr {floor($plan(channel_max) / $site + 1e-9) * $site}]
set channel [expr {min([snap_up $channel $site], $channel_max)}]
set slice_tier [expr {4 * $slice_width + 3 * $channel}]
set tier_width [expr {max($slice_tier, $queue_width)}]

set tier_x       [snap_up $plan(west_column) $site]
set slice_x0     [snap_up [expr {$tier_x + ($tier_width - $slice_tier) / 2.0}] $site]
set queue_x      [snap_up [expr {$tier_x + ($tier_width - $queue_width) / 2.0}] $site]
set east_x       [snap_up [expr {$tier_x + $tier_width}] $site]
set die_width    [snap_up [expr {$east_x + $plan(east_column)}] $site]

set slice_y      [snap_up $plan(margin) $row]
set row_y        [snap_up [expr {$slice_y + $slice_height}] $row]
set queue_y      [snap_up [expr {$row_y + $plan(station_row)}] $row]
set north_y      [snap_up [expr {$queue_y + $queue_height}] $row]
set die_height   [snap_up [expr {$north_y + $plan(margin)}] $row]

initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "0 0 $die_width $die_height" -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
read_constraints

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
  set x [snap_up [expr {$slice_x0 + $index * ($slice_width + $channel)}] $site]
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

tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R \
  -halo_width_x $plan(halo) -halo_width_y $plan(halo)

# ======================================================================
# Fences for the top's own logic
# ======================================================================

set slice_top   [expr {$slice_y + $slice_height}]
set fence(station_row) [list $tier_x [expr {$slice_top + $plan(halo)}] \
  $east_x [expr {$queue_y - $plan(halo)}]]
set fence(west_column) [list 0 0 [expr {$slice_x0 - $plan(halo)}] $die_height]
set fence(east_column) [list [expr {$east_x + $plan(halo)}] 0 $die_width $die_height]

# Instance name patterns of the top's RTL
set members(station_row) {*u_sq_station* *u_qs_station*}
set members(west_column) {*u_tx_station*}
set members(east_column) {u_ring_node*}

foreach name {station_row west_column east_column} {
  set region [odb::dbRegion_create $block $name]
  lassign $fence($name) x1 y1 x2 y2
  odb::dbBox_create $region [to_dbu $x1] [to_dbu $y1] [to_dbu $x2] [to_dbu $y2]
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} { continue }
    foreach pattern $members($name) {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "floorplan: no instance matches $members($name) for $name"
  }
  puts [format "floorplan: %-12s %5d cells in %.2f %.2f %.2f %.2f" $name $count $x1 $y1 $x2 $y2]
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

set tx_pins {}
set east_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match tx* $name]} {
    lappend tx_pins $name
  } elseif {[regexp {^(ring_|scan_|test_mode|rst_n)} $name]} {
    lappend east_pins $name
  }
}
set_io_pin_constraint -pin_names $tx_pins   -region bottom:0-$tx_end
set_io_pin_constraint -pin_names $east_pins -region right:*
place_pins -hor_layers {M4 M6} -ver_layers {M3 M5} -min_distance 1 -min_distance_in_tracks
puts [format "floorplan: %d transmit pins below x = %.2f, %d east pins" \
  [llength $tx_pins] $tx_end [llength $east_pins]]

# ======================================================================
# Output
# ======================================================================

write_stage
