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
}

# Cells of no region that lie in a fence, repair buffers and the gates
# between the stations and the partition pins, join that fence. The
# legalizer would otherwise push them out of the station row into the
# channels and margins, far from their drivers.
proc join_fences {} {
  set block [ord::get_db_block]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst isBlock] || [$inst isFixed] || [$inst getGroup] ne "NULL"} { continue }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach region [$block getRegions] {
      foreach fence [$region getBoundaries] {
        if {$x >= [$fence xMin] && $x < [$fence xMax] && $y >= [$fence yMin] && $y < [$fence yMax]} {
          [lindex [$region getGroups] 0] addInst $inst
          incr joined
          break
        }
      }
      if {[$inst getGroup] ne "NULL"} { break }
    }
  }
  puts "fences: $joined cells joined the fence they lie in"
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
set plan(west_column)  12.0
set plan(east_column)  14.0
set plan(channel)      10.0
set plan(channel_max)  12.0
set plan(station_row)  12.0
set plan(qs_window)    10.8
set plan(margin)        6.0
set plan(halo)          1.08
set plan(site_width)    0.054
set plan(row_height)    0.270

# ======================================================================
# Repair and routing
# ======================================================================

# Hold margin of repair, for the 4 to 6 ps that flat timing reads worse
# than the views
set plan(hold_margin)       10

# Worst slack that detailed routing may start from. The top's registers
# are not yet balanced to the partitions' register arrivals, and it is
# routed far from closure so that sign-off and flat timing can judge the
# whole design, so the floor only stops a run that has lost its timing
# altogether.
set plan(route_slack_floor) 700
