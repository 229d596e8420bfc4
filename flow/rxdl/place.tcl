# ----------------------------------------------------------------------
# place.tcl
# Placement of the top's own cells
# ----------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join [file dirname [file normalize [info script]]] construct.tcl]

read_db $::env(INPUT)
read_constraints

# ======================================================================
# Global placement, stations under the queue partition's pins
# ======================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The block pin that a register drives, through buffers and inverters,
# and the cells on the way: {pin cell...}, or an empty list
proc driven_block_pin {inst depth} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} { continue }
      set next [$load getInst]
      if {[$next isBlock]} { return [list $load] }
      if {$depth > 0 && [regexp {^(BUF|INV)} [[$next getMaster] getName]]} {
        set found [driven_block_pin $next [expr {$depth - 1}]]
        if {[llength $found]} { return [concat $found [list $next]] }
      }
    }
  }
  return {}
}

# An sq station's hop to the queue has the short side of the budget
# (150 ps), and the queue takes every link's bus across all its lanes,
# so each station register and the inverter behind it are put under the
# queue pin that they drive, at the height that the placer chose. It
# had left them above their own slice, up to 335 um from their pins.
# The paths are traced on the netlist before placement, and the cells
# are moved once the placer has spread the rest.
set queue_master [[$block findInst u_queue] getMaster]
set station_moves {}
foreach inst [$block getInsts] {
  if {![string match *u_sq_station* [$inst getName]]} { continue }
  if {[[$inst getMaster] findMTerm CLK] eq "NULL"} { continue }
  set path [driven_block_pin $inst 2]
  if {![llength $path] || [[[lindex $path 0] getInst] getMaster] ne $queue_master} { continue }
  set box [[lindex $path 0] getBBox]
  lappend station_moves [expr {([$box xMin] + [$box xMax]) / 2}] [concat [list $inst] [lrange $path 1 end]]
}

# The top's cells fill only a small part of its rows, so the target
# density is set for short wires inside the fences, not for the die.
global_placement -timing_driven -density 0.55 -pad_left 1 -pad_right 1

foreach {x cells} $station_moves {
  foreach cell $cells {
    $cell setLocation $x [lindex [$cell getLocation] 1]
  }
}
puts "place: [expr {[llength $station_moves] / 2}] station registers under their queue pins"

# ======================================================================
# Scan chains
# ======================================================================

# Manhattan distance from a flop entry {inst x y} to a port
proc port_distance {entry port} {
  set box [[[ord::get_db_block] findBTerm $port] getBBox]
  lassign $entry - x y
  return [expr {abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)}]
}

# Order of a flop along the die: up the west column, east along the
# station row, then down the east column
set west_edge [[[$block findInst u_slice0] getBBox] xMin]
set east_edge [[[$block findInst u_slice3] getBBox] xMax]
proc die_order {entry} {
  global west_edge east_edge
  lassign $entry - x y
  if {$x < $west_edge} { return [list 0 $y] }
  if {$x > $east_edge} { return [list 2 [expr {-$y}]] }
  return [list 1 $x]
}

# A scan hop longer than plan(scan_hop) um gets a buffer beside the flop
# that drives it, so that the flop's functional net does not carry the
# long wire. Returns the net that the next scan input takes.
proc scan_hop {net driver x y} {
  global plan dbu block
  if {$driver eq "" || abs($x - [lindex $driver 1]) + abs($y - [lindex $driver 2]) <= $plan(scan_hop) * $dbu} {
    return $net
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $plan(scan_hop_buffer)] \
    scan_hop_[[lindex $driver 0] getId]]
  set output [odb::dbNet_create $block scan_hop_[[lindex $driver 0] getId]_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation [lindex $driver 1] [lindex $driver 2]
  $buffer setPlacementStatus PLACED
  incr ::scan_hops
  return $output
}

# Flops are ordered along the die and dealt to the chains in turn, so
# that every chain runs the whole length and has flops near its ports at
# the east edge beside the station row. A chain cut from one stretch of
# the row ended 400 um from its scan_out port (-128.8 ps). No chain may
# end on a synchronizer's first stage, whose output would then leave the
# synchronizer.
set scan_hops 0
proc stitch_chains {flops first_chain chain_count} {
  set block [ord::get_db_block]
  set flops [lsort -command {apply {{a b} {
    set key_a [die_order $a]
    set key_b [die_order $b]
    if {[lindex $key_a 0] != [lindex $key_b 0]} { return [expr {[lindex $key_a 0] - [lindex $key_b 0]}] }
    return [expr {[lindex $key_a 1] < [lindex $key_b 1] ? -1 : ([lindex $key_a 1] > [lindex $key_b 1] ? 1 : 0)}]
  }}} $flops]
  set total [llength $flops]
  for {set index 0} {$index < $chain_count} {incr index} {
    set chain [expr {$first_chain + $index}]
    set dealt {}
    for {set at $index} {$at < $total} {incr at $chain_count} {
      lappend dealt [lindex $flops $at]
    }

    # The chain runs out west on every other flop and back east on the
    # rest, so that both its ends lie at the east end
    set order {}
    for {set at [expr {[llength $dealt] - 1}]} {$at >= 0} {incr at -2} {
      lappend order [lindex $dealt $at]
    }
    for {set at [expr {[llength $dealt] % 2 ? 1 : 0}]} {$at < [llength $dealt]} {incr at 2} {
      lappend order [lindex $dealt $at]
    }
    set scan_in  "scan_in\[$chain\]"
    set scan_out "scan_out\[$chain\]"

    # The flops nearest the ports go first and last, so that the port
    # paths stay short; the hops to them get a buffer like any long hop
    set nearest [lindex [lsort -real -index 0 [lmap entry $order {
      list [port_distance $entry $scan_in] $entry}]] 0 1]
    set order [linsert [lsearch -all -inline -not -exact $order $nearest] 0 $nearest]
    set ends [lmap entry $order {
      if {[string match *_sync.first_stage* [[lindex $entry 0] getName]]} { continue }
      list [port_distance $entry $scan_out] $entry
    }]
    set nearest [lindex [lsort -real -index 0 $ends] 0 1]
    set order [concat [lsearch -all -inline -not -exact $order $nearest] [list $nearest]]
    set port [$block findBTerm $scan_in]
    set previous [$port getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block $scan_in]
      $port connect $previous
    }
    set driver ""
    foreach entry $order {
      lassign $entry inst x y
      set previous [scan_hop $previous $driver $x $y]
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain_${chain}_[$inst getId]"]
        $output connect $previous
      }
      set driver $entry
    }

    # The port leaves its tie cell, which goes once it drives nothing,
    # with any buffer between them. A buffer left behind drives a net of
    # the port's name, which a netlist reads as a second driver.
    set port [$block findBTerm $scan_out]
    lassign [$port getFirstPinLocation] found port_x port_y
    set previous [scan_hop $previous $driver $port_x $port_y]
    set tie_net [$port getNet]
    $port disconnect
    $port connect $previous
    while {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      if {![regexp {^(TIE|BUF)} [[$tie getMaster] getName]]} { break }
      set input [$tie findITerm A]
      set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
      set tie_net $next
    }
    puts [format "scan: chain %d has %d flops, from %s to %s" $chain [llength $order] \
      [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
  }
}

set clock_nets [dict create [[$block findBTerm clk] getNet] clk [[$block findBTerm ring_clk] getNet] ring_clk]
set flops [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
  set clock_net [[$inst findITerm CLK] getNet]
  if {![dict exists $clock_nets $clock_net]} {
    error "scan: [$inst getName] is clocked by neither clk nor ring_clk"
  }
  set box [$inst getBBox]
  dict lappend flops [dict get $clock_nets $clock_net] [list $inst \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Chains 40 to 43 take the clk flops and chain 44 the ring_clk flops
stitch_chains [dict get $flops clk] 40 4
stitch_chains [dict get $flops ring_clk] 44 1
puts "scan: $scan_hops long hops given a buffer"

# ======================================================================
# Input port buffers
# ======================================================================

# An input that reaches the top's own logic gets a buffer beside its pin.
# Those wired straight to a partition pin meet the partition's own port
# buffer.
set port_buffers 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT" || [$port getName] in {clk ring_clk}} { continue }
  set net [$port getNet]
  if {$net eq "NULL"} { continue }
  set top_loads 0
  foreach iterm [$net getITerms] {
    if {![[$iterm getInst] isBlock]} { incr top_loads }
  }
  if {!$top_loads} { continue }
  lassign [$port getFirstPinLocation] found x y
  insert_buffer -net [$net getName] -buffer_cell $plan(port_buffer) \
    -buffer_name port_buffer -net_name port_buffer_net \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  incr port_buffers
}
puts "place: $port_buffers input ports given a buffer"

# ======================================================================
# Repair and legalization
# ======================================================================

# The top's rows are mostly empty, so repair may spend area for slack
set_opt_config -area_per_period 10

# Repair leaves a net under case analysis unbuffered, which had left the
# scan enable's 3,800 loads on a fanout tree with up to 0.99 ns of slew
# at the station registers. Its case analysis and test mode's are lifted
# for the slew and load repair alone, and kept for timing, so that shift
# paths are not timed at the functional period.
estimate_parasitics -placement
set mode_ports [get_ports {scan_en test_mode}]
unset_case_analysis $mode_ports
repair_design
set_case_analysis 0 $mode_ports
repair_timing -setup -repair_tns 100

# Every other port gets its buffer once repair has run, so that the
# SLVT buffers at the partitions' outputs keep their size. Repair had
# turned them into LVT BUFx2 cells and missed the fabric outputs by
# 27 ps at global route.
buffer_bare_ports $plan(port_buffer) BUFx6f_ASAP7_75t_SL
foreach inst [$block getInsts] {
  if {[string match port_buffer* [$inst getName]] && [[$inst getMaster] getName] eq "BUFx6f_ASAP7_75t_SL"} {
    $inst setDoNotTouch 1
  }
}

# The resets and test mode carry no timed path at the clock, and later
# repair took their port buffers out and left the ports bare at
# sign-off (run top-7), so their buffers are kept from repair too
keep_port_buffers $plan(static_ports) $plan(port_buffer)

join_fences

detailed_placement
optimize_mirroring
check_placement -verbose

# ======================================================================
# Reports and output
# ======================================================================

report_design_area
report_tns
report_wns
report_checks -path_delay max -group_path_count 5 -format end

write_stage
