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
# Repair and legalization
# ======================================================================

# The top's rows are mostly empty, so repair may spend area for slack
set_opt_config -area_per_period 10

estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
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
