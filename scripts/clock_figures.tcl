# ----------------------------------------------------------------------
# clock_figures.tcl
# Flat insertion delay, skew and tap arrivals of clk
# ----------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] flat_load.tcl]

set report $::env(FLAT_REPORT)

set insertion_max      650.0
set partition_skew_max  60.0
set design_skew_max    120.0
set tap_window_max      10.0

# ======================================================================
# Sink arrivals
# ======================================================================

# Skew is taken on the midpoint of the early and late arrival of each
# sink, and the insertion delay on the late arrival
proc arrivals {pin} {
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e20} {
    puts "clock: no arrival of clk at [get_full_name $pin]"
    exit 1
  }
  return [list $late [expr {($early + $late) / 2.0}]]
}

set instances [concat [dict get $partitions rxdl_slice] [dict get $partitions rxdl_queue]]
set groups {}
set insertion 0.0
set deepest ""
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  set name  [get_full_name $pin]
  set owner [lindex [split $name /] 0]
  if {$owner ni $instances} { set owner top }
  lassign [arrivals $pin] late middle
  dict lappend groups $owner $middle
  if {$late > $insertion} {
    set insertion $late
    set deepest $name
  }
}
if {![dict size $groups]} {
  puts "clock: clk reaches no register"
  exit 1
}

# ======================================================================
# Tap arrivals
# ======================================================================

# A tap is a partition's clk pin. The timer has no arrival on a pin of
# the hierarchy, so each tap is read at the first cell input behind it.
set taps {}
foreach instance $instances {
  set loads [get_pins -quiet -of_objects [get_nets -quiet $instance/clk] -filter "direction == input"]
  if {![llength $loads]} {
    puts "clock: nothing is loaded behind $instance/clk"
    exit 1
  }
  set first ""
  foreach load $loads {
    set middle [lindex [arrivals $load] 1]
    if {$first eq "" || $middle < [lindex $first 1]} {
      set first [list [get_full_name $load] $middle]
    }
  }
  dict set taps $instance $first
}

# ======================================================================
# Report
# ======================================================================

# Figures that rest on nets without parasitics are not signed off
set failures {}
if {$unannotated > 0 || $partial > 0} {
  lappend failures "$unannotated unannotated and $partial partly annotated drivers"
}

set channel [open $report w]
puts $channel "Clock clk at the $corner corner, midpoint arrivals in ps"
puts $channel ""
puts $channel [format "%-10s %7s %9s %9s %9s %7s" Sinks Count Lowest Highest Skew Limit]
set all {}
dict for {owner times} $groups {
  set low  [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set limit [expr {$owner eq "top" ? "" : $partition_skew_max}]
  puts $channel [format "%-10s %7d %9.1f %9.1f %9.1f %7s" $owner [llength $times] $low $high [expr {$high - $low}] $limit]
  if {$limit ne "" && $high - $low > $limit} { lappend failures "skew in $owner" }
  lappend all {*}$times
}
set design_skew [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
puts $channel [format "%-10s %7d %9.1f %9.1f %9.1f %7.0f" all [llength $all] \
  [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $design_skew $design_skew_max]
if {$design_skew > $design_skew_max} { lappend failures "skew across the design" }

puts $channel ""
puts $channel [format "%-10s %9s  %s" Tap Arrival "Read at"]
set tap_times {}
dict for {instance entry} $taps {
  lassign $entry pin middle
  puts $channel [format "%-10s %9.1f  %s" $instance $middle $pin]
  lappend tap_times $middle
}
set tap_window [expr {[tcl::mathfunc::max {*}$tap_times] - [tcl::mathfunc::min {*}$tap_times]}]
puts $channel [format "%-10s %9.1f  limit %.0f" window $tap_window $tap_window_max]
if {$tap_window > $tap_window_max} { lappend failures "tap window" }

puts $channel ""
puts $channel [format "Insertion delay, late %.1f ps at %s, limit %.0f" $insertion $deepest $insertion_max]
if {$insertion > $insertion_max} { lappend failures "insertion delay" }

set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts $channel "$verdict [join $failures {, }]"
puts $channel ""
puts $channel "Read [join $inputs {, }]"
puts $channel "Left out of the annotation count: [llength $floating] outputs that drive no net"
close $channel

puts [format "clock: insertion %.1f ps, skew %.1f ps across the design, tap window %.1f ps, %s %s" \
  $insertion $design_skew $tap_window $verdict [join $failures {, }]]
if {$verdict eq "FAIL"} { exit 1 }
