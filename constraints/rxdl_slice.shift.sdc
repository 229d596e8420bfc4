# ----------------------------------------------------------------------
# rxdl_slice.shift.sdc
# Link slice constraints, scan shift mode
# ----------------------------------------------------------------------

# ======================================================================
# Clock
# ======================================================================

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ======================================================================
# Derates
# ======================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register file has a typical view only, so it gets twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# ======================================================================
# Mode
# ======================================================================

# Shift mode holds the scan enable high, so every scan flop takes SI
# and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# ======================================================================
# Drivers and loads
# ======================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ======================================================================
# Port budgets
# ======================================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set shift_inputs [get_ports {pcs_* qs_* rst scan_in*}]
set_input_delay {*}$outside -max 4500 $shift_inputs
set_input_delay {*}$outside -min 0    $shift_inputs

set shift_outputs [all_outputs]
set_output_delay {*}$outside -max 4500 $shift_outputs
set_output_delay {*}$outside -min 0    $shift_outputs
