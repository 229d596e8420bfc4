# ----------------------------------------------------------------------
# flat_timing.tcl
# Flat setup and hold of one mode and corner
# ----------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] flat_load.tcl]

set mode   $::env(FLAT_MODE)
set report $::env(FLAT_REPORT)

# ======================================================================
# Slack
# ======================================================================

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
set hold_tns  [total_negative_slack -min]
foreach value [list $setup_wns $setup_tns $hold_wns $hold_tns] {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    puts "flat: no slack was found in mode $mode at the $corner corner"
    exit 1
  }
}

# ======================================================================
# Report
# ======================================================================

set failures {}
if {$setup_wns < 0} { lappend failures "negative setup slack" }
if {$hold_wns < 0}  { lappend failures "negative hold slack" }
if {$unannotated > 0 || $partial > 0} {
  lappend failures "$unannotated unannotated and $partial partly annotated drivers"
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]

set channel [open $report w]
puts $channel [format "%-6s %-6s %10s %12s %10s %12s %11s" \
  Mode Corner "Setup WNS" "Setup TNS" "Hold WNS" "Hold TNS" Unannotated]
puts $channel [format "%-6s %-6s %10.1f %12.1f %10.1f %12.1f %11d" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns [expr {$unannotated + $partial}]]
puts $channel "$verdict [join $failures {, }]"
puts $channel ""
puts $channel "Read [join $inputs {, }]"
puts $channel "Left out of the annotation count: [llength $floating] outputs that drive no net"
puts $channel ""
puts $channel $annotation
close $channel

report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_checks -path_delay max -fields {slew cap} >> $report
report_checks -path_delay min -fields {slew cap} >> $report

puts [format "flat: %s %s setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f), %d unannotated drivers, %s" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns [expr {$unannotated + $partial}] $verdict]
if {$verdict eq "FAIL"} { exit 1 }
