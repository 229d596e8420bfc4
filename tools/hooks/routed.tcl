# ----------------------------------------------------------------------
# routed.tcl
# Layout tool options for extraction and repair after routing
# ----------------------------------------------------------------------

# A short left by the router stops the tool's extraction of the whole
# block. Router violations are counted and listed on their own, so the
# extraction goes on past them.
#
# The tool's extraction reaches timing only through write_spef and
# read_spef (LPN-0014) unless -for_timing hands it over. Without it, the
# repair rounds, the stage reports and the partitions' timing views had
# seen no wires, and the queue's clock-to-output arcs came out 115 ps
# short.
#
# The tool's current extraction engine reads 11 to 12% more capacitance
# per net than sign-off's on the same rules, 21% more per length on M2.
# Its older engine with the context cut to the adjacent layers reads
# within 3.4% in the median on all three levels (run extract-1).
proc extract_routed {} {
  set_extraction_version e6c046fa
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules -allow_connection_faults \
    -context_depth 1 -for_timing
}

# The hand-off SPEF keeps its coupling capacitances, which -for_timing
# leaves out
proc extract_handoff {} {
  set_extraction_version e6c046fa
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules -allow_connection_faults \
    -context_depth 1
}

# Without -few_cells, setup repair before routing sizes every cell of the
# block together, and a miss of a picosecond sent 26,017 nets of the
# slice back to the router
proc repair_routed {} {
  set setup_margin [expr {[info exists ::setup_margin] ? $::setup_margin : 0}]
  repair_design -slew_margin 15 -cap_margin 10
  repair_timing -setup -few_cells -skip_last_gasp -setup_margin $setup_margin
  repair_timing -hold -hold_margin $::hold_margin
}
