# ----------------------------------------------------------------------
# eco.tcl
# Repair round on a routed partition database
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/common/router.tcl

# Cells and their places, to find what a repair touched
proc placement_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $snapshot
}

# Nets of every cell that is new, resized or moved since the snapshot
proc touched_nets {snapshot} {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now  [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $snapshot $name] && [dict get $snapshot $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set nets [$net getName] $net
    }
  }
  return [dict values $nets]
}

# Output ports that a register or gate drives straight, as a chain end
# stitched again after the port buffers can be, get a buffer beside the
# pin. A buffer or inverter already there is kept.
proc buffer_bare_outputs {buffer_cell} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set count 0
  foreach port [$block getBTerms] {
    if {[$port getIoType] ne "OUTPUT"} continue
    set net [$port getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    if {[regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} continue
    lassign [$port getFirstPinLocation] found x y
    insert_buffer -net [$net getName] -buffer_cell $buffer_cell \
      -buffer_name port_buffer -net_name port_buffer_net \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr count
  }
  puts "eco: $count output ports given a buffer"
}

# Buffers, inverters and tie cells that drive nothing are removed, up
# their inputs, and the nets that fed them are returned for routing
# again. Repairs and the second scan stitch had left a few in each
# partition, which flat timing counted as drivers with no parasitics,
# and a tie cell whose buffers went here was left on a net with no load
# and no wire (run flat-1).
proc remove_dead_cells {} {
  set block [ord::get_db_block]
  set fed {}
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|TIE)} $master] || [$inst isFixed]} { continue }
      set output "NULL"
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set output $iterm }
      }
      if {$output eq "NULL"} { continue }
      set net [$output getNet]
      if {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { continue }
        set loads 0
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} { incr loads }
        }
        if {$loads} { continue }
        odb::dbNet_destroy $net
      }
      set input [expr {[string match TIE* $master] ? "NULL" : [[$inst findITerm A] getNet]}]
      odb::dbInst_destroy $inst
      if {$input ne "NULL"} { dict set fed [$input getName] 1 }
      incr removed
      set found 1
    }
  }
  puts "eco: $removed cells that drove nothing removed"
  return [lmap name [dict keys $fed] {
    set net [$block findNet $name]
    expr {$net eq "NULL" ? [continue] : $net}
  }]
}

# Input ports that meet logic with no buffer get one beside the pin. A
# scan input whose port buffer drove nothing after the second stitch is
# one.
proc buffer_bare_inputs {buffer_cell} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set count 0
  foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getSigType] ne "SIGNAL"} continue
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    set bare 0
    foreach iterm [$net getITerms] {
      if {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
    }
    if {!$bare} continue
    lassign [$port getFirstPinLocation] found x y
    insert_buffer -net [$net getName] -buffer_cell $buffer_cell \
      -buffer_name port_buffer -net_name port_buffer_net \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr count
  }
  puts "eco: $count input ports given a buffer"
}

# Timing repair on extracted parasitics, then the touched nets are
# routed again. Wires of untouched nets stay as they are, and nothing is
# routed when the repair changed nothing.
proc eco_repair_round {top_layer} {
  extract_routed
  report_stage eco_before

  set snapshot [placement_snapshot]
  global_route -start_incremental
  set fed_nets [remove_dead_cells]
  buffer_bare_inputs BUFx4_ASAP7_75t_R
  buffer_bare_outputs BUFx4_ASAP7_75t_R
  repair_routed
  detailed_placement
  check_placement -verbose

  set nets [lsort -unique [concat [touched_nets $snapshot] $fed_nets]]
  puts "eco: [llength $nets] nets of new, resized or moved cells"
  if {![llength $nets]} {
    global_route -end_incremental
    file copy -force [file join [file dirname $::env(INPUT)] drc.rpt] $::stage_dir/drc.rpt
    return
  }
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental -congestion_report_file $::stage_dir/congestion.rpt
  route_until_clean M1 $top_layer $::stage_dir/drc.rpt 16
}
