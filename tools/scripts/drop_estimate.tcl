# ----------------------------------------------------------------------
# drop_estimate.tcl
# Drop estimate of a grid variant on a routed top
# ----------------------------------------------------------------------

# Layer and cut resistances of the kit's extraction, in ohm per square
# and per cut. The platform gives M8 and M9 none.
read_db $::env(INPUT)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
                      M5 0.463 V5 11.8 M6 0.38  V6 8.2  M7 0.401 V7 8.2  M8 0.401 V8 6.3 M9 0.401} {
  [$tech findLayer $layer] setResistance $ohms
}

# Grid variant
# The grid and bump pins are removed and drawn again by the script
# given, such as the grid part of flow/rxdl/pdn.tcl.
if {[info exists ::env(GRID)]} {
  foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
    foreach bterm [$net getBTerms] { foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin } }
  }
  pdngen -reset
  source $::env(GRID)
}

# Instance power
# Cells take the sign-off power report's figures. The partitions take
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
    set_pdnsim_inst_power -inst $name -power [dict get $powers $name]
  }
}

analyze_power_grid -net $::env(SUPPLY) -voltage_file $::env(OUTPUT).$::env(SUPPLY).voltage.csv
