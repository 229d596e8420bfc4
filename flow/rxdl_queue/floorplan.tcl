# ----------------------------------------------------------------------
# floorplan.tcl
# Queue partition outline, lane columns, pins, grid and scan
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/rxdl_queue/setup.tcl

read_technology
read_verilog $::env(INPUT)
link_design rxdl_queue
read_sdc $::env(SDC)
apply_wire_rc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ======================================================================
# Outline from the netlist area
# ======================================================================

lassign [netlist_areas] cell_area scan_extra macro_area

set macro_master_db [[ord::get_db] findMaster $macro_master]
set macro_width  [expr {double([$macro_master_db getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master_db getHeight]) / $dbu}]

set site_width 0.054
set row_height 0.27
set core_area   [expr {($cell_area + $scan_extra + $macro_area) / $utilization}]
set core_height [expr {sqrt($core_area / $aspect)}]
set core_width  [expr {$core_height * $aspect}]

# Two facing pairs in every lane column
set group_width [expr {4 * $macro_width + 2 * $pin_channel + $back_gap}]
set lane_least  [expr {$group_width + $pin_channel}]
if {$core_width / $lanes < $lane_least} {
  puts "floorplan: core widened from [format %.1f $core_width] um to fit the lane columns"
  set core_width  [expr {$lanes * $lane_least}]
  set core_height [expr {$core_area / $core_width}]
}
if {$core_height < $macro_height + 8 * $macro_halo} {
  puts "floorplan: core raised from [format %.1f $core_height] um to fit the macros"
  set core_height [expr {$macro_height + 8 * $macro_halo}]
}
set core_width  [expr {ceil($core_width / $site_width / $lanes) * $lanes * $site_width}]
set core_height [expr {ceil($core_height / $row_height / 2) * 2 * $row_height}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]
set lane_width  [expr {$core_width / $lanes}]

puts [format "floorplan: cells %.1f um2, scan growth %.1f um2, macros %.1f um2" \
  $cell_area $scan_extra $macro_area]
puts [format "floorplan: core %.2f x %.2f um at %.0f%% utilization, die %.2f x %.2f um, lanes %.2f um" \
  $core_width $core_height [expr {100 * $utilization}] $die_width $die_height $lane_width]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
apply_routing_layers

# ======================================================================
# Lane columns
# ======================================================================

# Lane k holds bits 64k up of all four class queues, class c at place c
# from the west. Classes 0 and 1, and 2 and 3, are MY and R0 pairs whose
# pin edges face the channel between them.
set row_y [expr {$core_margin + $macro_row_share * $core_height - $macro_height / 2}]
# The register files' pins lie every third M4 track from the macro's
# origin, so the origin goes on the M4 track grid (0.048 um) and on a row
# boundary, both of which 2.16 um is. Off the grid, every pin is reached
# by a jog and the router leaves spacing faults at the pin edges.
set row_y [expr {round($row_y / $macro_y_grid) * $macro_y_grid}]
set offsets [list 0.0 \
  [expr {$macro_width + $pin_channel}] \
  [expr {2 * $macro_width + $pin_channel + $back_gap}] \
  [expr {3 * $macro_width + 2 * $pin_channel + $back_gap}]]
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  set name [$inst getName]
  set plain [string map {\\ {}} $name]
  if {![regexp $lane_pattern $plain -> lane] || ![regexp $class_pattern $plain -> class]} {
    error "floorplan: no lane or class in the macro name $name"
  }
  set lane_left [expr {$core_margin + $lane * $lane_width + ($lane_width - $group_width) / 2}]
  set x [expr {$lane_left + [lindex $offsets $class]}]
  set orientation [expr {$class % 2 == 0 ? "MY" : "R0"}]
  place_macro -macro_name $name -location [list [macro_track_x $x $macro_width $orientation] $row_y] \
    -orientation $orientation
  $inst setPlacementStatus FIRM
  incr placed
}
puts "floorplan: $placed macros in $lanes lanes, row at [format %.2f $row_y] um"

# Keep-outs over the back-to-back gaps, which are too narrow for taps
for {set lane 0} {$lane < $lanes} {incr lane} {
  set gap_left [expr {$core_margin + $lane * $lane_width + ($lane_width - $group_width) / 2 \
    + 2 * $macro_width + $pin_channel}]
  odb::dbBlockage_create $block \
    [expr {round($gap_left * $dbu)}] [expr {round(($row_y - $macro_halo) * $dbu)}] \
    [expr {round(($gap_left + $back_gap) * $dbu)}] [expr {round(($row_y + $macro_height + $macro_halo) * $dbu)}]
}

# Keep-outs over the middle of each pin channel. Logic placed there
# takes the vertical tracks that the pins need to leave the row, so only
# a strip beside each pin edge keeps cells (tie cells and hold buffers).
for {set lane 0} {$lane < $lanes} {incr lane} {
  set lane_left [expr {$core_margin + $lane * $lane_width + ($lane_width - $group_width) / 2}]
  foreach class {0 2} {
    set channel_left [expr {$lane_left + [lindex $offsets $class] + $macro_width}]
    odb::dbBlockage_create $block \
      [expr {round(($channel_left + $pin_strip) * $dbu)}] [expr {round(($row_y - $macro_halo) * $dbu)}] \
      [expr {round(($channel_left + $pin_channel - $pin_strip) * $dbu)}] \
      [expr {round(($row_y + $macro_height + $macro_halo) * $dbu)}]
  }
}

# Partial keep-out along the south pin band, where the input and hold
# buffers of the slice buses gather
set band_top [expr {round(($core_margin + 5.0) * $dbu)}]
set band [odb::dbBlockage_create $block [expr {round($core_margin * $dbu)}] [expr {round($core_margin * $dbu)}] \
  [expr {round(($die_width - $core_margin) * $dbu)}] $band_top]
$band setMaxDensity 60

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

source $::env(FLOW_DIR)/common/grid.tcl

# ======================================================================
# Pins
# ======================================================================

# Lane k of every word bus lies at lane k: the slice buses below it on
# the south edge and the class ports above it on the north edge, with
# the parity bits as lane 8
for {set lane 0} {$lane < $lanes} {incr lane} {
  set left  [expr {$core_margin + $lane * $lane_width}]
  set right [expr {$left + $lane_width}]
  set south {}
  set north {}
  for {set link 0} {$link < 4} {incr link} {
    lappend south {*}[lane_bits sq${link}_data $lane]
  }
  for {set class 0} {$class < 4} {incr class} {
    if {$lane < 8} {
      lappend north {*}[lane_bits fab${class}_data $lane]
    } else {
      lappend north {*}[port_names fab${class}_parity*]
    }
  }
  set_io_pin_constraint -pin_names $south -region bottom:$left-$right
  set_io_pin_constraint -pin_names $north -region top:$left-$right
}

# Controls of both sides meet class_ctrl and xbar_arbiter in the middle,
# spread over five lanes so that they find slots between the straps
set middle_left  [expr {$core_margin + 2 * $lane_width}]
set middle_right [expr {$core_margin + 7 * $lane_width}]
set_io_pin_constraint -pin_names [port_names {sq*_valid sq*_class* sq*_slot_valid* sq*_sop* sq*_eop*
  sq*_release* sq*_request* sq*_giveback* qs*}] -region bottom:$middle_left-$middle_right
set_io_pin_constraint -pin_names [port_names {fab*_valid fab*_slot_valid* fab*_sop* fab*_eop*
  fab*_link* fab*_ready fab*_credit}] -region top:$middle_left-$middle_right

# East: scan, reset and events
set_io_pin_constraint -pin_names [port_names {scan_* rst evt_*}] -region right:*
set scan_pins {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_io_pin_constraint -group -order -pin_names $scan_pins

# Pins keep three tracks apart, so that the 256 bus pins of a lane
# spread over its width. Packed at one track, they gathered in front of
# the channel mouths and the router left its last violations there.
place_pin -pin_name clk -layer M5 -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 3 -min_distance_in_tracks

write_stage
report_stage floorplan
