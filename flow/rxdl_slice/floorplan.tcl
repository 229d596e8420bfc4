# ----------------------------------------------------------------------
# floorplan.tcl
# Link slice outline, hold buffer row, pins, grid and scan
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/rxdl_slice/setup.tcl

read_technology
read_verilog $::env(INPUT)
link_design rxdl_slice
read_sdc $::env(SDC)
apply_wire_rc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ======================================================================
# Outline from the netlist area
# ======================================================================

lassign [netlist_areas] cell_area scan_extra macro_area

set macros [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq $macro_master ? [$inst getName] : [continue]}
}]]
set macro_master_db [[ord::get_db] findMaster $macro_master]
set macro_width  [expr {double([$macro_master_db getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master_db getHeight]) / $dbu}]

set site_width 0.054
set row_height 0.27
set core_area   [expr {($cell_area + $scan_extra + $macro_area) / $utilization}]
set core_height [expr {sqrt($core_area / $aspect)}]
set core_width  [expr {$core_height * $aspect}]

# Four facing pairs and one single macro across the row
set row_width [expr {[llength $macros] * $macro_width + 5 * $pin_channel + 4 * $back_gap}]
if {$core_width < $row_width} {
  puts "floorplan: core widened from [format %.1f $core_width] um to fit the macro row"
  set core_width  $row_width
  set core_height [expr {$core_area / $core_width}]
}
set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height / 2) * 2 * $row_height}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

puts [format "floorplan: cells %.1f um2, scan growth %.1f um2, macros %.1f um2 (%d)" \
  $cell_area $scan_extra $macro_area [llength $macros]]
puts [format "floorplan: core %.2f x %.2f um at %.0f%% utilization, die %.2f x %.2f um" \
  $core_width $core_height [expr {100 * $utilization}] $die_width $die_height]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
apply_routing_layers

# ======================================================================
# Hold buffer row
# ======================================================================

# Macro k holds bits 64k up of every entry, so the row runs in bit order
# from west to east above the PCS pins. Each pair is MY then R0, so that
# both pin edges face the channel between them. The last macro is MY,
# facing the logic east of the row.
set row_y [expr {$core_margin + $macro_row_share * $core_height - $macro_height / 2}]
# The register files' pins lie every third M4 track from the macro's
# origin, so the origin goes on the M4 track grid (0.048 um) and on a row
# boundary, both of which 2.16 um is. Off the grid, every pin is reached
# by a jog and the router leaves spacing faults at the pin edges.
set row_y [expr {round($row_y / $macro_y_grid) * $macro_y_grid}]
set spare [expr {$core_width - $row_width}]
set x [expr {$core_margin + $spare / 2}]
set index 0
foreach name $macros {
  set orientation [expr {$index % 2 == 0 ? "MY" : "R0"}]
  place_macro -macro_name $name -location [list [macro_track_x $x $macro_width $orientation] $row_y] \
    -orientation $orientation
  puts [format "floorplan: %s at %.2f %.2f %s" $name $x $row_y $orientation]
  set x [expr {$x + $macro_width + ($index % 2 == 0 ? $pin_channel : $back_gap)}]
  incr index
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# Keep-outs over the back-to-back gaps, which are too narrow for taps
set index 0
foreach name $macros {
  set box [[$block findInst $name] getBBox]
  if {$index % 2 == 1 && $index + 1 < [llength $macros]} {
    odb::dbBlockage_create $block [$box xMax] [expr {[$box yMin] - round($macro_halo * $dbu)}] \
      [expr {[$box xMax] + round(($back_gap) * $dbu)}] [expr {[$box yMax] + round($macro_halo * $dbu)}]
  }
  incr index
}

# Keep-outs over the middle of each pin channel. Logic placed there
# takes the vertical tracks that the pins need to leave the row, so only
# a strip beside each pin edge keeps cells (tie cells and hold buffers).
set keepout_bottom [expr {round($row_y * $dbu) - round($macro_halo * $dbu)}]
set keepout_top    [expr {round(($row_y + $macro_height) * $dbu) + round($macro_halo * $dbu)}]
set index 0
foreach name $macros {
  set box [[$block findInst $name] getBBox]
  if {$index % 2 == 0} {
    set left  [expr {[$box xMax] + round($pin_strip * $dbu)}]
    set right [expr {[$box xMax] + round(($pin_channel - $pin_strip) * $dbu)}]
    odb::dbBlockage_create $block $left $keepout_bottom $right $keepout_top
    puts [format "floorplan: channel keep-out %.2f to %.2f um" [expr {double($left) / $dbu}] [expr {double($right) / $dbu}]]
  }
  incr index
}

# ======================================================================
# Scan flops
# ======================================================================

scan_swap scan_en {}

# ======================================================================
# Taps and rows
# ======================================================================

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ======================================================================
# Power grid
# ======================================================================

# Register file straps
# The drop analysis takes each register file's power in at the middle of
# its M4 supply rails, which the regular straps cross up to 2.7 um away;
# the slice read 1.30% there (run signoff-3). A strap pair of the core
# grid therefore runs over the middle of every register file, VDD
# centred on it. Like every M5 strap it spans the slice and is a pin.
# pdngen draws no pair where a regular strap already lies there.
proc partition_straps {} {
  global macros block dbu core_margin
  foreach name $macros {
    set box [[$block findInst $name] getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 1000.0 \
      -offset [expr {$centre - 0.06 - $core_margin}] -starts_with POWER -number_of_straps 2 \
      -extend_to_boundary
  }
}

source $::env(FLOW_DIR)/common/grid.tcl

# ======================================================================
# Pins
# ======================================================================

# Lane k of both word buses (bits 64k up) sits over hold buffer macro k,
# the PCS bits on the south edge and the queue bus on the north edge
set index 0
foreach name $macros {
  set box   [[$block findInst $name] getBBox]
  set left  [expr {max(0.0, double([$box xMin]) / $dbu - $pin_channel / 2)}]
  set right [expr {min($die_width, double([$box xMax]) / $dbu + $pin_channel / 2)}]
  if {$index < 8} {
    set_io_pin_constraint -pin_names [lane_bits pcs_data $index] -region bottom:$left-$right
  }
  set_io_pin_constraint -pin_names [lane_bits sq_data $index] -region top:$left-$right
  incr index
}

# South: transmit interface at the west end
set tx_end [expr {$die_width * 0.12}]
set_io_pin_constraint -pin_names [port_names tx_*] -region bottom:0-$tx_end
set_io_pin_constraint -pin_names [port_names {pcs_valid pcs_kind*}] -region bottom:$tx_end-$die_width

# North: queue controls beside the clock tap
set_io_pin_constraint -pin_names [port_names {sq_valid sq_class* sq_slot_valid* sq_sop* sq_eop* sq_release*
  sq_request* sq_giveback* qs_*}] -region top:[expr {$die_width * 0.3}]-[expr {$die_width * 0.7}]

# East: scan, reset and events
set_io_pin_constraint -pin_names [port_names {scan_* rst evt_*}] -region right:*
set scan_pins {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_io_pin_constraint -group -order -pin_names $scan_pins

place_pin -pin_name clk -layer M5 -location [list [expr {$die_width / 2}] $die_height] -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 1 -min_distance_in_tracks

write_stage
report_stage floorplan
