# ----------------------------------------------------------------------
# drop_estimate.tcl
# Drop estimate of a top grid variant, in OpenROAD
# ----------------------------------------------------------------------

# Runs in the OpenROAD of the sign-off command, on the database that a
# sign-off run wrote (build/signoff/rxdl/layout/final.odb). On the grid
# of run top-4 it gives sign-off's own figure, which the layout tool's
# analysis does not (run drop-1).
proc setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

read_db $::env(INPUT)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# Layer and cut resistances
# The kit's extraction values, in ohm per square and per cut. RESISTANCE
# overrides some, as layer and value pairs.
set resistances {V0 0.0 M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
                 M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401}
foreach {layer ohms} [concat $resistances [setting RESISTANCE {}]] {
  [$tech findLayer $layer] setResistance $ohms
}

# Grid variant
# With M8_PITCH set, the top's grid and bumps are drawn again: M8 straps
# at that pitch, M9 straps at the offsets M9_SHIFTS under each bump
# column, the bump rows moved by BUMP_SHIFT um. SLICE_STRAP_SHIFTS adds a
# copy of every slice power pin at each offset given, in um.
if {[info exists ::env(M8_PITCH)]} {
  foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
    foreach bterm [$net getBTerms] { foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin } }
  }
  set m5 [$tech findLayer M5]
  set slice [[ord::get_db] findMaster rxdl_slice]
  foreach mterm [$slice getMTerms] {
    if {[$mterm getName] ni {VDD VSS}} { continue }
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $m5} { lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
      }
    }
    foreach shift [setting SLICE_STRAP_SHIFTS {}] {
      set step [expr {round($shift * $dbu)}]
      foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$x2 + $step > [$slice getWidth]} { continue }
        odb::dbBox_create [odb::dbMPin_create $mterm] $m5 [expr {$x1 + $step}] $y1 [expr {$x2 + $step}] $y2
      }
    }
  }

  set_voltage_domain -name CORE -power VDD -ground VSS
  set bump_pitch 20.0
  set pad_size   16.0
  set die        [$block getDieArea]
  set die_width  [expr {[$die xMax] / double($dbu)}]
  set die_height [expr {[$die yMax] / double($dbu)}]
  set reach_x    [expr {int(floor(($die_width / 2.0 - $pad_size / 2.0) / $bump_pitch))}]
  set centre_x   [expr {round($die_width / 2.0 / 0.08) * 0.08}]
  set centre_y   [expr {round($die_height / 2.0 / 0.08) * 0.08 + [setting BUMP_SHIFT 0.0]}]
  set low_y      [expr {-int(floor(($centre_y - $pad_size / 2.0) / $bump_pitch))}]
  set high_y     [expr {int(floor(($die_height - $centre_y - $pad_size / 2.0) / $bump_pitch))}]
  set west_x     [expr {$centre_x - $reach_x * $bump_pitch}]
  set starts_with [expr {$reach_x % 2 == 0 ? "POWER" : "GROUND"}]

  define_pdn_grid -name top -voltage_domains CORE
  add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
  set m8_pitch $::env(M8_PITCH)
  add_pdn_stripe -grid top -layer M8 -width 0.544 -pitch $m8_pitch -spacing [expr {$m8_pitch / 2.0 - 0.544}] \
    -offset [setting M8_OFFSET 1.0] -extend_to_boundary
  foreach shift [setting M9_SHIFTS {-5.04 0.0 5.04}] {
    add_pdn_stripe -grid top -layer M9 -width 2.0 -pitch 40.0 -spacing 18.0 \
      -offset [expr {$west_x + $shift}] -starts_with $starts_with -extend_to_boundary
  }
  add_pdn_connect -grid top -layers {M1 M2}
  add_pdn_connect -grid top -layers {M2 M5}
  add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078
  add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114
  define_pdn_grid -name partitions -macro -cells {rxdl_slice rxdl_queue} \
    -halo {1.08 1.08 1.08 1.08} -voltage_domains CORE
  add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch 0.078
  pdngen

  # Bump pins over the M9 straps under each pad
  set m9 [$tech findLayer M9]
  set half [expr {round($pad_size / 2.0 * $dbu)}]
  foreach supply {VDD VSS} {
    set straps($supply) {}
    foreach wire [[$block findNet $supply] getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $m9} { lappend straps($supply) [list [$box xMin] [$box xMax]] }
      }
    }
  }
  for {set i -$reach_x} {$i <= $reach_x} {incr i} {
    for {set j $low_y} {$j <= $high_y} {incr j} {
      if {($i % 2 == 0) != ($j % 2 == 0)} { continue }
      set supply [expr {$i % 2 == 0 ? "VDD" : "VSS"}]
      set bterm [$block findBTerm $supply]
      if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create [$block findNet $supply] $supply]
        $bterm setSigType [expr {$supply eq "VDD" ? "POWER" : "GROUND"}]
      }
      set x [expr {round(($centre_x + $i * $bump_pitch) * $dbu)}]
      set y [expr {round(($centre_y + $j * $bump_pitch) * $dbu)}]
      foreach strap $straps($supply) {
        lassign $strap left right
        if {$right < $x - $half || $left > $x + $half} { continue }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $m9 $left [expr {$y - $half}] $right [expr {$y + $half}]
        $bpin setPlacementStatus FIRM
      }
    }
  }
}

# Instance power
# Cells take the sign-off power report's figures, and the partitions
# their own runs' totals, as NAME=WATTS pairs in BLOCK_POWER.
set powers [dict create]
set report [open $::env(POWER_REPORT)]
gets $report
while {[gets $report line] >= 0} {
  set fields [split $line \t]
  dict set powers [lindex $fields 0] [lindex $fields end]
}
close $report
foreach pair $::env(BLOCK_POWER) {
  lassign [split $pair =] name watts
  dict set powers $name $watts
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $powers $name]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $powers $name]
  }
}

set supply $::env(SUPPLY)
analyze_power_grid -net $supply -voltage_file $::env(OUTPUT).$supply.voltage.csv \
  -enable_em -em_outfile $::env(OUTPUT).$supply.current.csv
