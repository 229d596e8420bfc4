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
proc extract_routed {} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules -allow_connection_faults \
    -for_timing
}

# The hand-off SPEF keeps its coupling capacitances, which -for_timing
# leaves out
proc extract_handoff {} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules -allow_connection_faults
}

# Without -few_cells, setup repair before routing sizes every cell of the
# block together, and a miss of a picosecond sent 26,017 nets of the
# slice back to the router
proc repair_routed {} {
  repair_design -slew_margin 15 -cap_margin 10
  repair_timing -setup -few_cells -skip_last_gasp
  repair_timing -hold -hold_margin $::hold_margin
}
