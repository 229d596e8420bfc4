# ----------------------------------------------------------------------
# drop_estimate.tcl
# Drop estimate of a top grid variant, in OpenROAD
# ----------------------------------------------------------------------

# Runs in the OpenROAD of the sign-off command, on the database that a
# sign-off run wrote (build/signoff/rxdl/layout/final.odb). On the grid
# of run top-4 it gives sign-off's own figure, which the layout tool's
# analysis does not (run drop-1). The edits below the redraw work on the
# grid as built (run drop-2).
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

# Bump lattice
# As built, VDD takes the even columns of the even rows and VSS the odd
# columns of the odd rows. BUMP_ROWS=shared puts the VSS bumps on the
# even rows too, so each rail keeps its 40 um grid.
proc skip_bump {column row} {
  if {[setting BUMP_ROWS checker] eq "shared"} { return [expr {$row % 2 != 0}] }
  expr {($column % 2 == 0) != ($row % 2 == 0)}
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
      if {[skip_bump $i $j]} { continue }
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

# Bumps on the grid as built
# With BUMP_ROWS or BUMP_SHIFT and no redraw, only the bump pins move.
# The M9 straps stay as built.
if {![info exists ::env(M8_PITCH)] && ([info exists ::env(BUMP_ROWS)] || [info exists ::env(BUMP_SHIFT)])} {
  set m9 [$tech findLayer M9]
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
  set half [expr {round($pad_size / 2.0 * $dbu)}]
  foreach supply {VDD VSS} {
    set bterm($supply) [$block findBTerm $supply]
    foreach bpin [$bterm($supply) getBPins] { odb::dbBPin_destroy $bpin }
    set m9_straps($supply) {}
    foreach wire [[$block findNet $supply] getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $m9 && [$box getDY] > 100 * $dbu} {
          lappend m9_straps($supply) [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  for {set i -$reach_x} {$i <= $reach_x} {incr i} {
    for {set j $low_y} {$j <= $high_y} {incr j} {
      if {[skip_bump $i $j]} { continue }
      set supply [expr {$i % 2 == 0 ? "VDD" : "VSS"}]
      set x [expr {round(($centre_x + $i * $bump_pitch) * $dbu)}]
      set y [expr {round(($centre_y + $j * $bump_pitch) * $dbu)}]
      foreach strap $m9_straps($supply) {
        lassign $strap left right
        if {$right < $x - $half || $left > $x + $half} { continue }
        set bpin [odb::dbBPin_create $bterm($supply)]
        odb::dbBox_create $bpin $m9 $left [expr {$y - $half}] $right [expr {$y + $half}]
        $bpin setPlacementStatus FIRM
      }
    }
  }
}

# Vias for the edits
# Cut arrays as the top's stacks draw them (V5 24 x 32 nm, V6 and V7
# 32 nm, all at 78 nm, V8 40 nm at 114 nm), with COLUMNS cuts across
# the partition strap and ROWS along it.
proc stack_via {cut rows columns} {
  global block tech
  set name edit_${cut}_${rows}_${columns}
  set via [$block findVia $name]
  if {$via ne "NULL"} { return $via }
  switch $cut {
    V5 { lassign {24 32 78 M5 48 11 M6 11 11} cut_x cut_y pitch lower lower_x lower_y upper upper_x upper_y }
    V6 { lassign {32 32 78 M6 11 0 M7 0 11} cut_x cut_y pitch lower lower_x lower_y upper upper_x upper_y }
    V7 { lassign {32 32 78 M7 0 0 M8 11 22} cut_x cut_y pitch lower lower_x lower_y upper upper_x upper_y }
    V8 { lassign {40 40 114 M8 0 24 M9 11 20} cut_x cut_y pitch lower lower_x lower_y upper upper_x upper_y }
  }
  set half_x [expr {(($columns - 1) * $pitch + $cut_x) / 2}]
  set half_y [expr {(($rows - 1) * $pitch + $cut_y) / 2}]
  set via [odb::dbVia_create $block $name]
  odb::dbBox_create $via [$tech findLayer $lower] [expr {-$half_x - $lower_x}] [expr {-$half_y - $lower_y}] \
    [expr {$half_x + $lower_x}] [expr {$half_y + $lower_y}]
  odb::dbBox_create $via [$tech findLayer $upper] [expr {-$half_x - $upper_x}] [expr {-$half_y - $upper_y}] \
    [expr {$half_x + $upper_x}] [expr {$half_y + $upper_y}]
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set x [expr {-$half_x + $column * $pitch}]
      set y [expr {-$half_y + $row * $pitch}]
      odb::dbBox_create $via [$tech findLayer $cut] $x $y [expr {$x + $cut_x}] [expr {$y + $cut_y}]
    }
  }
  return $via
}

# M5 power pin boxes of the partitions, in the top's coordinates
proc partition_straps {supply masters} {
  global block tech
  set m5 [$tech findLayer M5]
  set straps {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $masters} { continue }
    if {[$inst getOrient] ne "R0"} { error "drop estimate: [$inst getName] is not placed R0" }
    lassign [$inst getOrigin] origin_x origin_y
    foreach mpin [[[$inst getMaster] findMTerm $supply] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $m5 || [$box getDY] < 1000} { continue }
        lappend straps [list $inst [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] \
          [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}]]
      }
    }
  }
  return $straps
}

proc edit_wire {supply} {
  global block edit_wires
  if {![info exists edit_wires($supply)]} {
    set edit_wires($supply) [odb::dbSWire_create [$block findNet $supply] ROUTED]
  }
  return $edit_wires($supply)
}

# Entry rows
# ENTRY_ROWS replaces the mesh at each y given, in um, by a VSS strap
# below and a VDD strap above it, 0.496 um wide and 0.04 um apart. M8
# straps of 0.5 um and wider need 0.5 um to a parallel neighbour, so the
# pair stays under that width and the mesh straps within 0.5 um of it go.
set entry_rows  [setting ENTRY_ROWS {}]
set columns     [setting STACK_COLUMNS 1]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set die [$block getDieArea]
if {[llength $entry_rows]} {
  set pair_width [expr {round(0.496 * $dbu)}]
  set pair_gap   [expr {round(0.04 * $dbu)}]
  set clearance  [expr {round(0.5 * $dbu)}]
  set stack_layers [list [$tech findLayer M5] [$tech findLayer M6] [$tech findLayer M7] $m8]
  foreach row $entry_rows {
    set middle [expr {round($row * $dbu)}]
    set low  [expr {$middle - $pair_gap / 2 - $pair_width - $clearance}]
    set high [expr {$middle + $pair_gap / 2 + $pair_width + $clearance}]

    # Mesh straps in the way, with their stacks and M9 vias
    foreach supply {VDD VSS} {
      set doomed {}
      foreach wire [[$block findNet $supply] getSWires] {
        foreach box [$wire getWires] {
          if {[$box isVia]} {
            set y [lindex [$box getViaXY] 1]
            set layer [[$box getBlockVia] getBottomLayer]
          } else {
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set layer [$box getTechLayer]
            if {$layer eq $m8 && [$box yMin] < $high && [$box yMax] > $low} { lappend doomed $box }
            if {$layer eq $m8 || $layer eq $m9} { continue }
          }
          if {$layer in $stack_layers && $y > $low && $y < $high} { lappend doomed $box }
        }
      }
      foreach box $doomed { odb::dbSBox_destroy $box }
      foreach bpin [[$block findBTerm $supply] getBPins] {
        foreach box [$bpin getBoxes] {
          if {[$box getTechLayer] eq $m8 && [$box yMin] < $high && [$box yMax] > $low} {
            odb::dbBPin_destroy $bpin
            break
          }
        }
      }
    }

    # The pair, its stacks onto the partitions' straps and its M9 vias
    foreach supply {VSS VDD} side {-1 1} {
      set y1 [expr {$side < 0 ? $middle - $pair_gap / 2 - $pair_width : $middle + $pair_gap / 2}]
      set y2 [expr {$y1 + $pair_width}]
      set centre [expr {($y1 + $y2) / 2}]
      set wire [edit_wire $supply]
      odb::dbSBox_create $wire $m8 [$die xMin] $y1 [$die xMax] $y2 STRIPE
      foreach strap [partition_straps $supply {rxdl_slice rxdl_queue}] {
        lassign $strap inst x1 strap_y1 x2 strap_y2
        if {$strap_y1 > $y1 || $strap_y2 < $y2} { continue }
        set x [expr {($x1 + $x2) / 2}]
        odb::dbSBox_create $wire [stack_via V5 6 1] $x $centre STRIPE
        odb::dbSBox_create $wire [stack_via V6 6 $columns] $x $centre STRIPE
        odb::dbSBox_create $wire [stack_via V7 6 $columns] $x $centre STRIPE
      }
      foreach other [[$block findNet $supply] getSWires] {
        foreach shape [$other getWires] {
          if {[$shape isVia] || [$shape getTechLayer] ne $m9 || [$shape getDY] < 100 * $dbu} { continue }
          set cuts [expr {([$shape getDX] - 62) / 114 + 1}]
          odb::dbSBox_create $wire [stack_via V8 4 $cuts] [expr {([$shape xMin] + [$shape xMax]) / 2}] $centre STRIPE
        }
      }
    }
  }
}

# Stack columns and partition pads
# STACK_COLUMNS sets the V6 and V7 columns of every stack onto a slice
# strap. SLICE_PAD_WIDTH widens a slice strap, away from its partner of
# the other net, to that width in um under each stack within
# SLICE_PAD_BAND um of the rows SLICE_PAD_ROWS (slice y, default the
# centre row), as a pin box of its own with V5 columns to fill it.
# SLICE_PAD_PIN=0 draws the pads as the top's metal instead, which
# separates the pads' cuts from the current nodes that their pin boxes
# add. QUEUE_PAD_WIDTH, QUEUE_PAD_BAND, QUEUE_PAD_ROWS (queue y) and
# QUEUE_PAD_PIN do the same on the queue's straps, whose stacks keep
# their single column.
foreach {master prefix centre_row stack_columns} [list rxdl_slice SLICE 79.65 $columns rxdl_queue QUEUE 33.75 1] {
  set pad_width [setting ${prefix}_PAD_WIDTH 0.0]
  set pad_band  [setting ${prefix}_PAD_BAND 0.0]
  set pad_rows  [setting ${prefix}_PAD_ROWS $centre_row]
  set pad_master [[ord::get_db] findMaster $master]
  if {$stack_columns > 1 || $pad_width > 0} {
    set m5 [$tech findLayer M5]
    set partitions {}
    foreach inst [$block getInsts] {
      if {[$inst getMaster] eq $pad_master} { lappend partitions $inst }
    }
    set origin_y [lindex [[lindex $partitions 0] getOrigin] 1]
    foreach supply {VDD VSS} other {VSS VDD} {
      set straps [partition_straps $supply $master]
      set partners [partition_straps $other $master]
      set mterm [$pad_master findMTerm $supply]
      set padded {}
      foreach wire [[$block findNet $supply] getSWires] {
        foreach box [$wire getWires] {
          if {![$box isVia]} { continue }
          set via [$box getBlockVia]
          set bottom [$via getBottomLayer]
          if {$bottom ni [list $m5 [$tech findLayer M6] [$tech findLayer M7]]} { continue }
          lassign [$box getViaXY] x y
          set strap {}
          foreach candidate $straps {
            lassign $candidate inst x1 y1 x2 y2
            if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { set strap $candidate; break }
          }
          if {$strap eq {}} { continue }
          lassign $strap inst x1 y1 x2 y2
          set rows 0
          foreach shape [$via getBoxes] {
            if {[[$shape getTechLayer] getType] eq "CUT"} { incr rows }
          }
          set pad 0
          foreach row $pad_rows {
            if {abs($y - $origin_y - round($row * $dbu)) <= round($pad_band * $dbu)} { set pad 1 }
          }
          set centre $x
          set cuts $stack_columns
          if {$pad && $pad_width > 0} {
            set partner_x 0
            foreach candidate $partners {
              lassign $candidate - px1 - px2 -
              if {abs(($px1 + $px2) / 2 - $x) < abs($partner_x - $x)} { set partner_x [expr {($px1 + $px2) / 2}] }
            }
            set grow [expr {round($pad_width * $dbu) - ($x2 - $x1)}]
            set cuts [expr {$grow / 78 + 1}]
            set centre [expr {$partner_x > $x ? $x - $grow / 2 : $x + $grow / 2}]
            if {$bottom eq $m5} {
              set local_y [expr {$y - $origin_y}]
              set key [list [expr {$x1 - [lindex [$inst getOrigin] 0]}] $local_y]
              if {$key ni $padded} {
                lappend padded $key
                set local_x1 [expr {[lindex $key 0] + ($partner_x > $x ? -$grow : 0)}]
                set half [expr {(($rows - 1) * 78 + 32) / 2 + 11}]
                if {[setting ${prefix}_PAD_PIN 1]} {
                  odb::dbBox_create [odb::dbMPin_create $mterm] $m5 $local_x1 [expr {$local_y - $half}] \
                    [expr {$local_x1 + $x2 - $x1 + $grow}] [expr {$local_y + $half}]
                } else {
                  foreach partition $partitions {
                    lassign [$partition getOrigin] partition_x partition_y
                    odb::dbSBox_create [edit_wire $supply] $m5 [expr {$partition_x + $local_x1}] \
                      [expr {$partition_y + $local_y - $half}] [expr {$partition_x + $local_x1 + $x2 - $x1 + $grow}] \
                      [expr {$partition_y + $local_y + $half}] STRIPE
                  }
                }
              }
            }
          } elseif {$bottom eq $m5 || $stack_columns == 1} {
            continue
          }
          set cut [dict get [list $m5 V5 [$tech findLayer M6] V6 [$tech findLayer M7] V7] $bottom]
          if {$cut ne "V5"} { set cuts [expr {$pad && $pad_width > 0 ? max($cuts, $stack_columns) : $stack_columns}] }
          set wire_of [$box getSWire]
          odb::dbSBox_destroy $box
          odb::dbSBox_create $wire_of [stack_via $cut $rows $cuts] $centre $y STRIPE
        }
      }
      set pad_rows_y [lsort -unique -real [lmap key $padded { expr {[lindex $key 1] / double($dbu)} }]]
      puts "drop estimate: $master $supply pads [llength $padded] at y $pad_rows_y"
    }
  }
}

# Probes
# PROBES places a probe of no power on the supply at each layer and
# point given (layer x y, um). Each joins the nearest node of that
# layer, and the voltage file gives its voltage.
if {[llength [setting PROBES {}]]} {
  set probe_lef [file join [file dirname $::env(OUTPUT)] drop_probes.lef]
  set lef [open $probe_lef w]
  puts $lef "VERSION 5.8 ;\nUNITS\n  DATABASE MICRONS 1000 ;\nEND UNITS"
  foreach layer {M5 M6 M7 M8 M9} {
    foreach supply {VDD VSS} use {POWER GROUND} {
      puts $lef "MACRO probe_${supply}_$layer\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE 0.02 BY 0.02 ;"
      puts $lef "  PIN $supply\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER $layer ;"
      puts $lef "        RECT 0 0 0.02 0.02 ;\n    END\n  END $supply\nEND probe_${supply}_$layer"
    }
  }
  puts $lef "END LIBRARY"
  close $lef
  read_lef -library $probe_lef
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
set count 0
foreach {layer x y} [setting PROBES {}] {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster probe_${supply}_$layer] probe_${count}_$layer]
  $inst setOrigin [expr {round($x * $dbu) - 10}] [expr {round($y * $dbu) - 10}]
  $inst setPlacementStatus PLACED
  [$inst findITerm $supply] connect [$block findNet $supply]
  psm::set_inst_power $inst [sta::cmd_scene] 0.0
  incr count
}
analyze_power_grid -net $supply -voltage_file $::env(OUTPUT).$supply.voltage.csv \
  -enable_em -em_outfile $::env(OUTPUT).$supply.current.csv
