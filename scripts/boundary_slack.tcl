# ----------------------------------------------------------------------
# boundary_slack.tcl
# Flat slack through each partition boundary
# ----------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] flat_load.tcl]

set report $::env(FLAT_REPORT)

# ======================================================================
# Boundaries
# ======================================================================

# Pins of the partitions by interface, in the order of the data path
set boundaries {
  "PCS into the slices"          {u_slice*/pcs_*}
  "Slices to the stations"       {u_slice*/sq_*}
  "Stations into the queue"      {u_queue/sq*}
  "Queue to the stations"        {u_queue/qs*}
  "Stations into the slices"     {u_slice*/qs_*}
  "Slices to the tx registers"   {u_slice*/tx_*}
  "Queue to the fabric"          {u_queue/fab*_valid u_queue/fab*_data* u_queue/fab*_parity*
                                  u_queue/fab*_slot_valid* u_queue/fab*_sop* u_queue/fab*_eop*
                                  u_queue/fab*_link* u_queue/fab*_ready}
  "Fabric credits into the queue" {u_queue/fab*_credit}
  "Event outputs to the ring"    {u_slice*/evt_* u_queue/evt_*}
}

# ======================================================================
# Slack
# ======================================================================

set delay [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$corner eq "slow" ? "setup" : "hold"}]
set channel [open $report w]
puts $channel [format "%-32s %6s %10s  %s" Boundary Pins "$check (ps)" "Path"]
set missing 0
foreach {name patterns} $boundaries {
  set pins [get_pins -quiet $patterns]
  if {![llength $pins]} {
    puts "boundary: no pin matches $name"
    incr missing
    continue
  }
  set path [lindex [find_timing_paths -through $pins -path_delay $delay -group_path_count 1] 0]
  if {$path eq ""} {
    puts "boundary: no timed path through $name"
    incr missing
    continue
  }
  puts $channel [format "%-32s %6d %10.1f  %s to %s" $name [llength $pins] [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $channel
if {$missing} { exit 1 }
