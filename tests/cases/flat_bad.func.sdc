# ----------------------------------------------------------------------
# flat_bad.func.sdc
# Small netlist constrained past what it can meet
# ----------------------------------------------------------------------

# ======================================================================
# Clocks
# ======================================================================

# The period is far below one register-to-register path, so that setup
# fails in the flat run
create_clock -name clk -period 40 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ======================================================================
# Ports
# ======================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports din]
set_load 5 [all_outputs]
set_input_delay  -clock clk 0 [get_ports din]
set_output_delay -clock clk 0 [all_outputs]
