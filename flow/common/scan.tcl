# ----------------------------------------------------------------------
# scan.tcl
# Scan flop swap and chain stitching by location
# ----------------------------------------------------------------------

# The scan flop has extra pins, so the swap rebuilds each flop under its
# own name rather than changing its master in place. Flops that match
# keep_plain (reset synchronizers) stay plain.
proc scan_swap {scan_enable keep_plain} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set swapped 0
  set kept    0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavor]} continue
    set name [$inst getName]
    if {[lsearch -glob $keep_plain $name] >= 0} {
      incr kept
      continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor] $name]
    dict for {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan: $swapped flops swapped to scan flops, $kept kept plain"
  return $swapped
}

# Chains are cut from bands along the core, south to north, and each
# runs west along the lower half of its band and back east along the
# upper half, so that it starts and ends at the east edge
#
# After the clock tree, by_leaf keeps the flops of one leaf clock net
# together along the chain, so that nearly every shift path starts and
# ends on one leaf and needs no hold buffer. A flop then takes the place
# of its leaf's centre along the band.
proc scan_stitch {chain_count scan_in scan_out {by_leaf 0}} {
  set block [ord::get_db_block]
  set flops {}
  set centres {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set leaf [[[$inst findITerm CLK] getNet] getName]
    lappend flops [list $inst $x $y $leaf]
    dict lappend centres $leaf [list $x $y]
  }
  if {$by_leaf} {
    dict for {leaf places} $centres {
      set count [llength $places]
      dict set centres $leaf [list \
        [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 0 }]] / $count}] \
        [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 1 }]] / $count}]]
    }
    set flops [lmap flop $flops {
      lassign $flop inst x y leaf
      lassign [dict get $centres $leaf] leaf_x leaf_y
      list $inst [expr {$leaf_x * 1000 + $x % 1000}] $leaf_y $leaf
    }]
  }
  set flops [lsort -integer -index 2 $flops]
  set total [llength $flops]
  if {$total < $chain_count} {
    error "scan: $total scan flops cannot make $chain_count chains"
  }

  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last  [expr {($chain + 1) * $total / $chain_count - 1}]
    set band  [lrange $flops $first $last]
    set half  [expr {[llength $band] / 2}]
    set order [concat \
      [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]] \
      [lsort -integer -index 1 [lrange $band $half end]]]

    set previous [[$block findBTerm "$scan_in\[$chain\]"] getNet]
    foreach entry $order {
      set inst [lindex $entry 0]
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain_${chain}_[llength $order]_[$inst getId]"]
        $output connect $previous
      }
    }

    # Hand the scan output over from its tie-off to the chain, and drop
    # the tie cell once it drives nothing
    set port [$block findBTerm "$scan_out\[$chain\]"]
    set tie_net [$port getNet]
    $port disconnect
    $port connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
      set loads [lmap iterm [$tie_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] == 0} {
        set drivers [lmap iterm [$tie_net getITerms] {$iterm getInst}]
        odb::dbNet_destroy $tie_net
        foreach driver $drivers {
          if {[string match TIE* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
        }
      }
    }
    puts "scan: chain $chain has [llength $order] flops"
  }
}
