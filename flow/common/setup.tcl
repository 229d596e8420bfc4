# ----------------------------------------------------------------------
# setup.tcl
# Platform, libraries and wire settings for every stage
# ----------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

set level        $::env(LEVEL)
set stage_dir    $::env(STAGE_DIR)
set corner       [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]

set_thread_count 4

# ======================================================================
# Liberty by corner
# ======================================================================

# A stage that repairs hold sets timing_corners to {slow fast} before it
# sources this file. LVT is read first, so the clock tree and the other
# clock cells take their flavor from it. The register files have a
# typical view only, which every corner reads.
if {![info exists timing_corners]} { set timing_corners [list $corner] }
set multi_corner [expr {[llength $timing_corners] > 1}]
if {$multi_corner} { define_corners {*}$timing_corners }
foreach timing_corner $timing_corners {
  set corner_code [dict get {slow SS typical TT fast FF} $timing_corner]
  set corner_option [expr {$multi_corner ? [list -corner $timing_corner] : {}}]
  foreach flavor {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty {*}$corner_option [glob $lib_dir/asap7sc7p5t_${group}_${flavor}_${corner_code}_nldm_*.lib.gz]
    }
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_SEQ_${flavor}_${corner_code}_nldm_220123.lib
  }
  foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
    read_liberty {*}$corner_option $lib_dir/$macro.lib
  }
}

# ======================================================================
# Cells kept out of repair
# ======================================================================

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* FAx1* DFFHQx4* DFFLQx4* SDF* ICG*}

# The tree builder may size clock gates in the RVT and LVT flavors
set clock_gate_dont_use {*x1p*_ASAP7* *xp*_ASAP7* FAx1* DFFHQx4* DFFLQx4* SDF* ICGx*DC* ICG*_SL}

# ======================================================================
# Register file grid
# ======================================================================

# Least common multiple of the row height and the M4 pitch
set macro_y_grid 2.16

# A register file's M4 pins are 24 nm wide at its pin edge, and the
# file's own wide M4 supply rails begin 24 nm inside. An M5 track over a
# pin invites a via there, whose pad the router stretches into the rails.
# The pin edge is therefore moved, by at most 24 nm, to the point midway
# between two M5 tracks (offset 12 nm, pitch 48 nm), so that every pin is
# reached by M4 from the channel.
proc macro_track_x {x width orientation} {
  set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
  set pitch [expr {round(0.048 * $dbu)}]
  set x_dbu [expr {round($x * $dbu)}]
  set w_dbu [expr {round($width * $dbu)}]
  if {$orientation eq "MY"} {
    set phase [expr {($x_dbu + $w_dbu) % $pitch}]
  } else {
    set phase [expr {($x_dbu - $pitch / 2) % $pitch}]
  }
  set shift [expr {-$phase}]
  if {$phase > $pitch / 2} { set shift [expr {$pitch - $phase}] }
  return [expr {double($x_dbu + $shift) / $dbu}]
}

# ======================================================================
# Clock tree cells
# ======================================================================

set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_pad_buffer  BUFx4_ASAP7_75t_L
set clock_macro_buffer BUFx12f_ASAP7_75t_L

# Both partitions are built to the queue partition's insertion delay,
# the slower of the two trees, so that the top sees one tap latency
set clock_insertion_target    320
set clock_insertion_tolerance 10

# ======================================================================
# Helpers
# ======================================================================

# Only the floorplan reads LEF; later stages take it from the database
proc read_technology {} {
  read_lef $::lef_dir/asap7_tech_1x_201209.lef
  foreach flavor {R L SL} {
    read_lef $::lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
    read_lef $::lef_dir/$macro.lef
  }
}

# Standard cell, scan growth and macro area of the netlist in um2. Scan
# flops replace the plain ones after the floorplan, so their extra area
# is counted with the cells.
proc netlist_areas {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set cells  0.0
  set scan   0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
      continue
    }
    set cells [expr {$cells + $area}]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive flavor]} {
      set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor]
      set scan [expr {$scan + double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu - $area}]
    }
  }
  return [list $cells $scan $macros]
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
  }
  return [lsort -dictionary -unique $names]
}

# Bits 64k up of a bus, the part of a word that lane k carries
proc lane_bits {bus lane} {
  set names {}
  for {set bit [expr {64 * $lane}]} {$bit < 64 * ($lane + 1)} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

proc apply_wire_rc {} {
  source $::platform_dir/setRC.tcl
  # Clock nets are routed on M5, whose resistance is far below the
  # platform's clock estimate
  set_wire_rc -clock -layer M5
}

# Extracted parasitics once the clock port's net has wires, estimates
# before detailed routing
proc apply_parasitics {} {
  set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
  if {[$clock_net getWire] ne "NULL"} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  } else {
    estimate_parasitics -placement
  }
}

proc write_stage {} {
  write_db  $::stage_dir/$::level.odb
  write_def $::stage_dir/$::level.def
}

proc report_stage {name} {
  set report $::stage_dir/timing.rpt
  report_worst_slack -max                                  > $report
  report_tns                                              >> $report
  report_checks -path_delay max -group_path_count 10 -format end >> $report
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} >> $report
  report_design_area                                      >> $report
  puts [format "%s: worst slack %.1f ps, total negative slack %.1f ps" \
    $name [worst_slack -max] [total_negative_slack -max]]
}
