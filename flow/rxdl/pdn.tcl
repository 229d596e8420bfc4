# ----------------------------------------------------------------------
# pdn.tcl
# Top-level M8 and M9 mesh, partition joins and bumps
# ----------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] setup.tcl]

read_db $::env(INPUT)
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ======================================================================
# Supply nets
# ======================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ======================================================================
# Bump lattice
# ======================================================================

# Bumps sit on a 20 um lattice centred on the die, on its even rows, VDD
# in the even columns and VSS in the odd ones, so each rail has a 40 um
# grid and the two are offset by 20 um along the rows. With VSS on the
# odd rows its nearest bumps lay 18.5 um from the slices' centre row,
# where the drop analysis takes their current in, and M9 carried 6.0 mV
# of the slices' 23.7 mV (run drop-2).
set bump_pitch 20.0
set pad_size   16.0
set die        [$block getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set reach_x    [expr {int(floor(($die_width  / 2.0 - $pad_size / 2.0) / $bump_pitch))}]
set reach_y    [expr {int(floor(($die_height / 2.0 - $pad_size / 2.0) / $bump_pitch))}]
set centre_x   [expr {round($die_width  / 2.0 / 0.08) * 0.08}]
set centre_y   [expr {round($die_height / 2.0 / 0.08) * 0.08}]

# M9 straps run under each bump column, VDD first if the westmost
# column is even
set first_column [expr {-$reach_x}]
set west_x       [expr {$centre_x + $first_column * $bump_pitch}]
set starts_with  [expr {$first_column % 2 == 0 ? "POWER" : "GROUND"}]

# ======================================================================
# Top grid
# ======================================================================

define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins

# M5 straps feed the rails of the channels, columns, station row and
# margins. Over the partitions the core grid leaves M5 to them.
add_pdn_stripe -grid top -layer M5 -width $plan(strap_width) -spacing $plan(strap_spacing) \
  -pitch $plan(strap_pitch) -offset $plan(strap_offset)

# M8 straps are 0.544 um wide, since each M5 to M8 via stack takes an
# M6 pad as tall as the strap and M6 allows 0.64 um across its length.
# Straps of 1.6 um broke that at every stack, and their V7 arrays had
# no M7 enclosure at the ends (run top-3). Three times as many narrow
# straps keep the M8 cover at 32% and triple the stacks.
add_pdn_stripe -grid top -layer M8 -width 0.544 -pitch 3.4 -spacing 1.156 -offset 1.0 \
  -extend_to_boundary
# Three M9 straps of 2 um run under each bump column, within the pad's
# 16 um. One strap of 1.6 um carried the station row's current 20 um to
# its bump and read 2.77% of drop on VSS (run top-2). The kit bars M9
# over 2 um wide (M9.W.5).
set m9_width  2.0
set m9_shifts {-5.04 0.0 5.04}
foreach shift $m9_shifts {
  add_pdn_stripe -grid top -layer M9 -width $m9_width -pitch 40.0 -spacing [expr {20.0 - $m9_width}] \
    -offset [expr {$west_x + $shift}] -starts_with $starts_with -extend_to_boundary
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# Default via arrays on V6 and V8 break the spacing rules, so the cut
# pitch of those stacks is set by hand. Split cuts left 32 nm wide M6
# and M7 pieces 8 nm apart, which the router's check counted 605,073
# times (run top-2).
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ======================================================================
# Partition joins
# ======================================================================

# The partitions' power pins are their M5 straps. They are joined to the
# M8 straps that cross over them.
define_pdn_grid -name partitions -macro -cells {rxdl_slice rxdl_queue} \
  -halo {1.08 1.08 1.08 1.08} -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch 0.078

pdngen

# ======================================================================
# Bump pads
# ======================================================================

# Each bump lands on the M9 straps under its column, and a pin covers
# each strap for the length of the 16 um pad. The kit's rule M9.W.5 bars
# wider M9, which a drawn pad of 16 um square had broken at every bump.
# Each pin gets a shape of its own over its strap, since the router's
# check takes a pin on the grid's stripe alone as not drawn.
set m9 [[ord::get_db_tech] findLayer M9]
set half_length [expr {round($pad_size / 2.0 * $dbu)}]
set sources(VDD) {}
set sources(VSS) {}
foreach net_name {VDD VSS} {
  set m9_straps($net_name) {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9} {
        lappend m9_straps($net_name) [list [$box xMin] [$box xMax]]
      }
    }
  }
  set pads($net_name) [odb::dbSWire_create [$block findNet $net_name] ROUTED]
}
for {set i -$reach_x} {$i <= $reach_x} {incr i} {
  for {set j -$reach_y} {$j <= $reach_y} {incr j} {
    if {$j % 2 != 0} { continue }
    set net_name [expr {$i % 2 == 0 ? "VDD" : "VSS"}]
    set x [expr {$centre_x + $i * $bump_pitch}]
    set y [expr {$centre_y + $j * $bump_pitch}]
    set net   [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
      set bterm [odb::dbBTerm_create $net $net_name]
      $bterm setIoType INOUT
      $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
      $bterm setSpecial
    }
    set cx [expr {round($x * $dbu)}]
    set cy [expr {round($y * $dbu)}]
    set straps 0
    foreach strap $m9_straps($net_name) {
      lassign $strap left right
      if {$right < $cx - $half_length || $left > $cx + $half_length} { continue }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $m9 $left [expr {$cy - $half_length}] $right [expr {$cy + $half_length}]
      odb::dbSBox_create $pads($net_name) $m9 $left [expr {$cy - $half_length}] $right \
        [expr {$cy + $half_length}] STRIPE
      $bpin setPlacementStatus FIRM
      incr straps
    }
    if {!$straps} { error "pdn: no M9 strap of $net_name under the bump at $x $y um" }
    lappend sources($net_name) [format {["M9", %.3f, %.3f]} $x $y]
  }
}

# Feed points for the sign-off drop analysis
set sources_file [open $stage_dir/power_sources.toml w]
puts $sources_file "# Bump pads of the top, written by flow/rxdl/pdn.tcl"
puts $sources_file "\[power\]"
foreach net_name {VDD VSS} {
  puts $sources_file "sources.$net_name = \[\n  [join $sources($net_name) ",\n  "]\n\]"
}
close $sources_file
puts "pdn: [llength $sources(VDD)] VDD and [llength $sources(VSS)] VSS bumps"

# ======================================================================
# Checks and output
# ======================================================================

check_power_grid -net VDD
check_power_grid -net VSS

write_stage
