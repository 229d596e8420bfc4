# ----------------------------------------------------------------------
# router.tcl
# Repeated detailed route calls while they gain
# ----------------------------------------------------------------------

# Violations in a router report
proc drc_count {report} {
  set channel [open $report]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}

# The router ends a call after a few rounds once it judges that the call
# will not close, while a further call on its wires goes on from there.
# Calls are repeated up to max_calls, until two in a row gain nothing.
proc route_until_clean {bottom top report max_calls} {
  set best -1
  set idle 0
  for {set call 1} {$call <= $max_calls} {incr call} {
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $report
    set count [drc_count $report]
    puts "route: call $call leaves $count violations"
    if {$count == 0} break
    if {$best < 0 || $count < $best} {
      set best $count
      set idle 0
    } elseif {[incr idle] >= 2} {
      break
    }
  }
  return $count
}

# ======================================================================
# Extraction and repair of a routed database
# ======================================================================

# Plain defaults, which the tools folder may replace with the layout
# tool's own options (LAYOUT_HOOKS)
proc extract_routed {} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
}

proc extract_handoff {} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
}

# Slew and capacitance keep a margin, because sign-off's extraction of
# the routed wires reads up to a tenth above the flow's. A level's round
# may set ::setup_margin (ps) for setup slack to keep in hand.
proc repair_routed {} {
  set setup_margin [expr {[info exists ::setup_margin] ? $::setup_margin : 0}]
  repair_design -slew_margin 15 -cap_margin 10
  repair_timing -setup -repair_tns 100 -skip_last_gasp -setup_margin $setup_margin
  repair_timing -hold -hold_margin $::hold_margin
}

if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}

# ======================================================================
# Figures for the route check
# ======================================================================

proc write_route_figures {file report} {
  set channel [open $file w]
  puts $channel [format "violations %d" [drc_count $report]]
  puts $channel [format "setup_slack_ps %.1f" [worst_slack -max]]
  puts $channel [format "hold_slack_ps %.1f" [worst_slack -min]]
  close $channel
}
