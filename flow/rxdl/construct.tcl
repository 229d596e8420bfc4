# ----------------------------------------------------------------------
# construct.tcl
# Port buffers, scan enable tree and H-tree cell choice
# ----------------------------------------------------------------------

# The H-tree's root takes SLVT, which keeps footprint and wires: the
# latest register arrived 653.2 ps after the clock pin against 650 (run
# top-4). The branch buffer of the later slice pair takes whichever of
# its own, the LVT and the SLVT cell leaves the two pairs' taps closest.
# Routed, the west taps arrived about 10 ps after the east ones (run
# top-4), and with an SLVT west buffer 24 ps before them (run top-5).
proc slice_tap_gap {} {
  set arrivals {}
  foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
    lappend arrivals [get_property [get_pins $slice/clk] arrival_max_rise]
  }
  lassign $arrivals slice0 slice1 slice2 slice3
  return [expr {($slice0 + $slice1 - $slice2 - $slice3) / 2.0}]
}
proc speed_up_tree {} {
  set block [ord::get_db_block]
  set root [$block findInst clk_tree_root]
  $root swapMaster [[ord::get_db] findMaster [regsub {_ASAP7_75t_[RL]$} [[$root getMaster] getName] _ASAP7_75t_SL]]
  set gap [slice_tap_gap]
  set branch [$block findInst [expr {$gap > 0 ? "clk_tree_west" : "clk_tree_east"}]]
  set base [regsub {_ASAP7_75t_[A-Z]+$} [[$branch getMaster] getName] ""]
  set best [[$branch getMaster] getName]
  set best_gap $gap
  foreach flavor {L SL} {
    $branch swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_$flavor]
    set trial [slice_tap_gap]
    if {abs($trial) < abs($best_gap)} {
      set best ${base}_ASAP7_75t_$flavor
      set best_gap $trial
    }
  }
  $branch swapMaster [[ord::get_db] findMaster $best]
  puts [format "clock: west slice taps %+.1f ps after the east ones; %s takes %s, %+.1f ps" \
    $gap [$branch getName] $best $best_gap]
}

# A buffer of the scan enable's tree beside a clock tree buffer, fed
# from the net given
proc enable_buffer {name input driver master} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  lassign [$driver getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  return $output
}

# Repeaters every enable_hop um on the way from one buffer to another,
# since the port's buffer at the east edge reached the side buffers in
# the middle of the die with 1.2 ns of slew
set enable_hop 80
proc enable_repeaters {name input from to} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [$from getLocation] x0 y0
  lassign [$to getLocation] x1 y1
  set hops [expr {int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / ($::enable_hop * $dbu)))}]
  set net $input
  for {set hop 1} {$hop < $hops} {incr hop} {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R] ${name}_hop_$hop]
    set output [odb::dbNet_create $block ${name}_hop_${hop}_net]
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    $inst setLocation [expr {round($x0 + ($x1 - $x0) * $hop / double($hops))}] \
      [expr {round($y0 + ($y1 - $y0) * $hop / double($hops))}]
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    set net $output
  }
  return $net
}

# The scan enable is buffered again along the register clock tree: a
# buffer beside each leaf drives that leaf's scan enable pins, one beside
# each cluster buffer drives its leaves' buffers, and one beside each
# side buffer drives its clusters. Repair had built a fanout tree whose
# nets each ran across the whole die, with 2.6 ns of slew at the station
# registers (run top-3). Ring clock registers get one buffer of their own.
proc rebuild_scan_enable {} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm scan_en] getNet]
  set root_inst "NULL"
  foreach iterm [$port_net getITerms] {
    if {[string match port_buffer* [[$iterm getInst] getName]]} { set root_inst [$iterm getInst] }
  }
  if {$root_inst eq "NULL"} { error "clock: scan_en has no port buffer" }
  # The tree is built here for the clock tree's leaves, and repair, which
  # sees the enable as a constant, had sized its buffers down until the
  # station registers' enable pins saw 1.2 ns of slew, so every buffer
  # of the tree is kept from resizing
  $root_inst swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
  $root_inst setDoNotTouch 1
  set root_net [[$root_inst findITerm Y] getNet]

  set leaves [dict create]
  set partition_pins {}
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
      lappend partition_pins [$inst findITerm scan_en]
      continue
    }
    set enable [$inst findITerm SE]
    if {$enable eq "NULL"} { continue }
    set leaf [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$leaf eq "NULL"} { error "clock: [$inst getName] has no clock driver" }
    dict lappend leaves [$leaf getInst] $enable
  }

  # Ring clock registers hang from a buffer at the port, each of their
  # leaves with a buffer of its own
  set ring_net [enable_buffer scan_en_ring $root_net $root_inst BUFx16f_ASAP7_75t_R]
  set side_nets [dict create]
  set cluster_nets [dict create]
  set count 1
  dict for {leaf enables} $leaves {
    if {![string match clk_tree_leaf_* [$leaf getName]]} {
      set parent $ring_net
      set place $leaf
    } else {
      set cluster [[[$leaf findITerm A] getNet] getFirstOutput]
      set cluster [$cluster getInst]
      if {![dict exists $cluster_nets $cluster]} {
        set side $cluster
        while {![string match clk_tree_top_* [$side getName]]} {
          set side [[[[$side findITerm A] getNet] getFirstOutput] getInst]
        }
        if {![dict exists $side_nets $side]} {
          set feed [enable_repeaters scan_en_[$side getName] $root_net $root_inst $side]
          dict set side_nets $side [enable_buffer scan_en_[$side getName] $feed $side BUFx16f_ASAP7_75t_R]
          incr count
        }
        # The east column's clusters lie beside the port, far from their
        # side buffer in the middle of the die
        set source [expr {[string match clk_tree_cluster_east_* [$cluster getName]] ? \
          $root_net : [dict get $side_nets $side]}]
        dict set cluster_nets $cluster [enable_buffer scan_en_[$cluster getName] \
          $source $cluster BUFx12f_ASAP7_75t_R]
        incr count
      }
      set parent [dict get $cluster_nets $cluster]
      set place $leaf
    }
    set net [enable_buffer scan_en_[$leaf getName] $parent $place BUFx4_ASAP7_75t_R]
    incr count
    foreach enable $enables {
      $enable disconnect
      $enable connect $net
    }
  }

  # Each partition's scan enable pin gets a buffer beside it, fed from
  # the nearest side buffer's net or the port's
  set sources [list [list $root_inst $root_net]]
  dict for {side net} $side_nets { lappend sources [list $side $net] }
  foreach pin $partition_pins {
    lassign [$pin getAvgXY] found x y
    set best {}
    set best_distance 1e12
    foreach source $sources {
      lassign [[lindex $source 0] getLocation] source_x source_y
      set distance [expr {abs($source_x - $x) + abs($source_y - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [lindex $source 1]
      }
    }
    set name scan_en_[[$pin getInst] getName]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] $name]
    set output [odb::dbNet_create $block ${name}_net]
    [$inst findITerm A] connect $best
    [$inst findITerm Y] connect $output
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    $pin disconnect
    $pin connect $output
    incr count
  }
  puts "clock: scan enable rebuilt with $count buffers for [dict size $leaves] leaves and\
    [llength $partition_pins] partitions"
}

# Ports with no buffer between them and a partition's pin or other logic
# get one beside the pin. Outputs that a partition drives through its
# own port buffer take an SLVT buffer, since an RVT BUFx4 there cost the
# fabric outputs 25 to 40 ps of their 319 ps and missed setup by up to
# 39.7 ps (run top-3). On the placement estimate an SLVT BUFx6f cost
# them at most 22.6 ps, and none fell below the worst fabric output,
# which sign-off read at +42.7 ps (run top-4).
proc buffer_bare_ports {buffer_cell partition_buffer_cell} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set count 0
  foreach port [$block getBTerms] {
    if {[$port getSigType] ne "SIGNAL" || [$port getName] in {clk ring_clk}} { continue }
    set net [$port getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} { continue }
    # A port is buffered when a buffer or inverter is its one load or
    # its driver. An inverter beside other loads leaves the port bare,
    # as ring_rst_n and test_mode were (run top-5).
    set cell $buffer_cell
    set loads {}
    set buffered 0
    foreach iterm [$net getITerms] {
      set buffer [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]
      if {[$iterm isOutputSignal]} {
        if {$buffer} { set buffered 1 }
        if {[[$iterm getInst] isBlock]} { set cell $partition_buffer_cell }
      } else {
        lappend loads $buffer
      }
    }
    if {$loads eq {1}} { set buffered 1 }
    if {$buffered} { continue }
    lassign [$port getFirstPinLocation] found x y
    insert_buffer -net [$net getName] -buffer_cell $cell \
      -buffer_name port_buffer -net_name port_buffer_net \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr count
  }
  puts "place: $count bare ports given a buffer"
}

# The one buffer or inverter that each named input port drives is kept
# from repair. A port that meets anything else gets a buffer beside its
# pin first.
proc keep_port_buffers {ports buffer_cell} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  foreach name $ports {
    set port [$block findBTerm $name]
    set loads [[$port getNet] getITerms]
    set inst [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      lassign [$port getFirstPinLocation] found x y
      insert_buffer -net [[$port getNet] getName] -buffer_cell $buffer_cell \
        -buffer_name port_buffer -net_name port_buffer_net \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      set inst [[lindex [[$port getNet] getITerms] 0] getInst]
    }
    $inst setDoNotTouch 1
    puts "place: $name keeps [$inst getName] ([[$inst getMaster] getName])"
  }
}
