# ----------------------------------------------------------------------
# place.tcl
# Placement of the top's own cells
# ----------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] setup.tcl]

read_db $::env(INPUT)
read_constraints

# ======================================================================
# Global placement
# ======================================================================

# The top's cells fill only a small part of its rows, so the target
# density is set for short wires inside the fences, not for the die.
global_placement -timing_driven -density 0.55 -pad_left 1 -pad_right 1

# ======================================================================
# Scan chains
# ======================================================================

set block [ord::get_db_block]

# Manhattan distance from a flop entry {inst x y} to a port
proc distance {entry port} {
  set box [[[ord::get_db_block] findBTerm $port] getBBox]
  lassign $entry - x y
  return [expr {abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)}]
}

# Flops are cut into bands from south to north. A chain runs west along
# the lower half of its band and back east along the upper half, and
# then takes the flop nearest each of its ports as its first and last.
# No chain may end on a synchronizer's first stage, whose output would
# then leave the synchronizer.
proc stitch_chains {flops first_chain chain_count} {
  set block [ord::get_db_block]
  set flops [lsort -integer -index 2 $flops]
  set total [llength $flops]
  for {set index 0} {$index < $chain_count} {incr index} {
    set chain [expr {$first_chain + $index}]
    set band [lrange $flops [expr {$index * $total / $chain_count}] \
      [expr {($index + 1) * $total / $chain_count - 1}]]
    set half [expr {[llength $band] / 2}]
    set order [concat \
      [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]] \
      [lsort -integer -index 1 [lrange $band $half end]]]

    set scan_in  "scan_in\[$chain\]"
    set scan_out "scan_out\[$chain\]"
    set nearest [lindex [lsort -integer -index 0 [lmap entry $order {
      list [distance $entry $scan_in] $entry}]] 0 1]
    set order [linsert [lsearch -all -inline -not -exact $order $nearest] 0 $nearest]
    set ends [lmap entry $order {
      if {[string match *_sync.first_stage* [[lindex $entry 0] getName]]} { continue }
      list [distance $entry $scan_out] $entry
    }]
    set nearest [lindex [lsort -integer -index 0 $ends] 0 1]
    set order [concat [lsearch -all -inline -not -exact $order $nearest] [list $nearest]]

    set port [$block findBTerm $scan_in]
    set previous [$port getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block $scan_in]
      $port connect $previous
    }
    foreach entry $order {
      set inst [lindex $entry 0]
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain_${chain}_[$inst getId]"]
        $output connect $previous
      }
    }

    # The port leaves its tie cell, which goes once it drives nothing
    set port [$block findBTerm $scan_out]
    set tie_net [$port getNet]
    $port disconnect
    $port connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
      set ties [lmap iterm [$tie_net getITerms] {$iterm getInst}]
      if {[llength $ties] == 1 && [string match TIE* [[[lindex $ties 0] getMaster] getName]]} {
        odb::dbNet_destroy $tie_net
        odb::dbInst_destroy [lindex $ties 0]
      }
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

# ======================================================================
# Repair and legalization
# ======================================================================

# The top's rows are mostly empty, so repair may spend area for slack
set_opt_config -area_per_period 10

estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100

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
