# ----------------------------------------------------------------------
# clock.tcl
# Partition clock tree procedures and figures
# ----------------------------------------------------------------------

# ======================================================================
# Register file clock pins
# ======================================================================

# The tree builder would put the register files on a tree of their own,
# clocked apart from the registers. Their clock pins are taken off the
# clock before the tree and hung on it afterwards.
proc detach_macro_clocks {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {wclk rclk clk} {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      $iterm disconnect
      lappend detached $iterm
    }
  }
  puts "clock: [llength $detached] register file clock pins taken off the tree"
  return $detached
}

# True where a clock net is reached from the clock port through buffers
# alone. A leaf in a gated branch has a clkbuf driver too, so its whole
# way up is walked.
proc ungated_clock_net {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [expr {[llength [$net getBTerms]] > 0}] }
    set inst [$driver getInst]
    if {![string match clkbuf* [$inst getName]] && ![string match clock_pad* [$inst getName]]} { return 0 }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
}

# Leaf buffers of the free tree that drive register clock pins, with
# their input nets and the place of their output pins. Leaves behind a
# clock gate are left out, since their input is a gated clock.
proc clock_leaf_buffers {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_leaf* [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    if {![ungated_clock_net $input]} continue
    lassign [[$inst findITerm Y] getAvgXY] found x y
    lappend leaves [list $inst $input $x $y]
  }
  return $leaves
}

# Sources that a register file's clock buffer may take: the input nets of
# the nearest free leaf buffers and the nets one level above them, each
# with the slow arrival at the buffer that it feeds
proc macro_clock_sources {leaves x y count} {
  set ranked [lsort -real -index 0 [lmap leaf $leaves {
    list [expr {abs([lindex $leaf 2] - $x) + abs([lindex $leaf 3] - $y)}] $leaf
  }]]
  set sources {}
  foreach entry [lrange $ranked 0 [expr {$count - 1}]] {
    set leaf [lindex $entry 1]
    set inst [lindex $leaf 0]
    set net  [lindex $leaf 1]
    lappend sources [list $net [slow_arrival [get_pins [$inst getName]/A]]]
    set upper [[$net getFirstOutput] getInst]
    if {[string match clkbuf* [$upper getName]]} {
      lappend sources [list [[$upper findITerm A] getNet] [slow_arrival [get_pins [$upper getName]/A]]]
    }
  }
  return $sources
}

# Each register file gets a buffer of its own for its clock pins, since
# a pin loads as much as 40 registers. The buffer is fed from the nearest
# free-tree net that leaves the register file between min_lead and
# max_lead ahead of the register mean, or else from the one that comes
# closest to that window.
proc attach_macro_clocks {pins min_lead max_lead} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  estimate_parasitics -placement
  set leaves [clock_leaf_buffers]
  set macros {}
  foreach iterm $pins { dict lappend macros [$iterm getInst] $iterm }

  # First hang every register file on its nearest leaf input
  set buffers {}
  dict for {inst iterms} $macros {
    lassign [[lindex $iterms 0] getAvgXY] found x y
    set source [lindex [lindex [macro_clock_sources $leaves $x $y 1] 0] 0]
    foreach iterm $iterms { $iterm connect $source }
    set loads [lmap iterm $iterms { get_pins [$inst getName]/[[$iterm getMTerm] getName] }]
    set buffer [insert_buffer -load_pins $loads -buffer_cell $::clock_macro_buffer \
      -buffer_name clock_macro -net_name clock_macro_net \
      -location [list [expr {double($x) / $dbu - 1.0}] [expr {double($y) / $dbu}]]]
    dict set buffers $inst [list [[$block findInst [get_full_name $buffer]] findITerm A] [lindex $iterms 0] $x $y]
  }

  # Then move each to the source whose arrival puts it in the window,
  # with the buffer's own delay as measured on the first source
  estimate_parasitics -placement
  set mean [dict get [clock_sink_arrivals] registers mean]
  set moved 0
  set outside 0
  dict for {inst entry} $buffers {
    lassign $entry input iterm x y
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set buffer_pin [get_pins [[$input getInst] getName]/A]
    set buffer_delay [expr {[slow_arrival $pin] - [slow_arrival $buffer_pin]}]
    set best {}
    set best_miss 1e9
    foreach source [macro_clock_sources $leaves $x $y 6] {
      lassign $source net arrival
      set lead [expr {$mean - $arrival - $buffer_delay}]
      set miss [expr {$lead < $min_lead ? $min_lead - $lead : ($lead > $max_lead ? $lead - $max_lead : 0.0)}]
      if {$miss < $best_miss} {
        set best $net
        set best_miss $miss
      }
      if {$miss == 0.0} break
    }
    if {$best ne [$input getNet]} {
      $input disconnect
      $input connect $best
      incr moved
    }
    if {$best_miss > 0.0} { incr outside }
  }
  estimate_parasitics -placement

  # Where every nearby source leads by too much, delay buffers go in
  # ahead of the register file's own buffer until its lead falls into
  # the window. Two of the slice's register files had been left 60 ps
  # ahead of the register mean, which alone broke the partition's skew.
  set delayed 0
  dict for {inst entry} $buffers {
    lassign $entry input iterm x y
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set buffer_name [[$input getInst] getName]
    for {set step 0} {$step < 8} {incr step} {
      if {$mean - [slow_arrival $pin] <= $max_lead} break
      insert_buffer -load_pins [get_pins $buffer_name/A] -buffer_cell $::clock_pad_buffer \
        -buffer_name clock_macro_delay -net_name clock_macro_delay_net \
        -location [list [expr {double($x) / $dbu - 2.0}] [expr {double($y) / $dbu + 0.27 * $step}]]
      estimate_parasitics -placement
      incr delayed
    }
  }
  puts "clock: [dict size $buffers] register files on buffers of their own, $moved moved to another\
    source, $outside of them outside the lead window, $delayed delay buffers ahead of them"
}

# ======================================================================
# Arrivals
# ======================================================================

# Midpoint of the early and late clock arrival of a pin at the slow
# corner, in ps
proc slow_arrival {pin} {
  if {!$::multi_corner} {
    return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
  }
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  set at [string first "(clk ^) r " $text]
  if {$at < 0 || [scan [string range $text [expr {$at + 10}] end] %f:%f early late] != 2} {
    error "clock: no arrival of clk at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

# Lowest, highest and mean arrival of the registers, the register file
# clock pins and the clock gates
proc clock_sink_arrivals {} {
  set groups [dict create registers {} macros {} gates {}]
  foreach pin [all_registers -clock_pins] {
    set cell [get_full_name [get_lib_cells -of_objects [$pin instance]]]
    if {[string match *fakeregfile* $cell]} continue
    dict lappend groups registers $pin
  }
  dict set groups macros [concat [get_pins -quiet *u_macro/wclk] [get_pins -quiet *u_macro/rclk]]
  dict set groups gates [get_pins -quiet *u_icg/CLK]

  set figures {}
  dict for {group pins} $groups {
    if {![llength $pins]} continue
    set low 1e9
    set high -1e9
    set sum 0.0
    foreach pin $pins {
      set time [slow_arrival $pin]
      set low  [expr {min($low, $time)}]
      set high [expr {max($high, $time)}]
      set sum  [expr {$sum + $time}]
    }
    dict set figures $group [dict create count [llength $pins] low $low high $high \
      mean [expr {$sum / [llength $pins]}]]
  }
  return $figures
}

proc report_clock_figures {file} {
  set figures [clock_sink_arrivals]
  set registers [dict get $figures registers]
  set channel [open $file w]
  puts $channel "Clock arrivals at the slow corner, midway between early and late (ps)"
  puts $channel [format "%-12s %7s %8s %8s %8s %8s" Sinks Count Lowest Highest Mean Window]
  dict for {group values} $figures {
    dict with values {
      puts $channel [format "%-12s %7d %8.1f %8.1f %8.1f %8.1f" $group $count $low $high $mean [expr {$high - $low}]]
    }
  }
  set all_low  [tcl::mathfunc::min {*}[lmap group {registers macros} {
    expr {[dict exists $figures $group] ? [dict get $figures $group low] : 1e9}}]]
  set all_high [tcl::mathfunc::max {*}[lmap group {registers macros} {
    expr {[dict exists $figures $group] ? [dict get $figures $group high] : -1e9}}]]
  puts $channel [format "%-28s %8.1f" "Skew over all sinks" [expr {$all_high - $all_low}]]
  if {[dict exists $figures macros]} {
    puts $channel [format "%-28s %8.1f" "Register file lead on mean" \
      [expr {[dict get $registers mean] - [dict get $figures macros low]}]]
  }
  close $channel
  puts [format "clock: registers %.1f to %.1f ps, mean %.1f ps" \
    [dict get $registers low] [dict get $registers high] [dict get $registers mean]]
  return $figures
}

# ======================================================================
# Insertion delay
# ======================================================================

# Buffers between the clock port and the root of the tree, until the
# register mean reaches the target
proc pad_clock_root {target tolerance} {
  set block [ord::get_db_block]
  set port  [$block findBTerm clk]
  lassign [$port getFirstPinLocation] found x y
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  while {1} {
    estimate_parasitics -placement
    set mean [dict get [clock_sink_arrivals] registers mean]
    if {$mean >= $target - $tolerance || $count >= 12} break
    insert_buffer -net [[$port getNet] getName] -buffer_cell $::clock_pad_buffer \
      -buffer_name clock_pad -net_name clock_pad_net \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu - 2.0 - $count}]]
    incr count
  }
  puts [format "clock: %d buffers ahead of the root, register mean %.1f ps against %.1f ps" $count $mean $target]
}

# ======================================================================
# Hold buffers
# ======================================================================

# Area of the hold buffers in all and at register file inputs, as a
# share of the cell area
proc report_hold_share {file} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set cells 0.0
  set hold  0.0
  set macro 0.0
  set count 0
  set macro_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cells [expr {$cells + $area}]
    if {![string match hold* [$inst getName]]} continue
    set hold [expr {$hold + $area}]
    incr count
    set drives_macro 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} { set drives_macro 1 }
    }
    if {$drives_macro} {
      set macro [expr {$macro + $area}]
      incr macro_count
    }
  }
  set channel [open $file w]
  puts $channel [format "%-26s %7s %10s %7s" Buffers Count "Area um2" Share]
  puts $channel [format "%-26s %7d %10.1f %6.2f%%" "Hold, at register files" $macro_count $macro [expr {100 * $macro / $cells}]]
  puts $channel [format "%-26s %7d %10.1f %6.2f%%" "Hold, in all" $count $hold [expr {100 * $hold / $cells}]]
  puts $channel [format "%-26s %7s %10.1f" "Cells" "" $cells]
  close $channel
  puts [format "clock: %d hold buffers, %.2f%% of cell area, %.2f%% at register files" \
    $count [expr {100 * $hold / $cells}] [expr {100 * $macro / $cells}]]
}
