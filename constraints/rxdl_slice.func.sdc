# ----------------------------------------------------------------------
# rxdl_slice.func.sdc
# Link slice constraints, functional mode
# ----------------------------------------------------------------------

# ======================================================================
# Clock
# ======================================================================

create_clock -name clk -period 709 [get_ports clk]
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

# Functional mode holds the scan enable low
set_case_analysis 0 [get_ports scan_en]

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

# PCS receive interface, straight from the top's pins
set pcs_inputs [get_ports pcs_*]
set_input_delay {*}$outside -max 280 $pcs_inputs
set_input_delay {*}$outside -min 0   $pcs_inputs

# Transmit link layer interface, to the top's west column
set tx_outputs [get_ports tx_*]
set_output_delay {*}$outside -max 500 $tx_outputs
set_output_delay {*}$outside -min 0   $tx_outputs

# Queue buses, through one top station each way. The long wire of
# each hop lies on the side of the registered output.
set queue_outputs [get_ports sq_*]
set_output_delay {*}$outside -max 500 $queue_outputs
set_output_delay {*}$outside -min 0   $queue_outputs

set queue_inputs [get_ports qs_*]
set_input_delay {*}$outside -max 150 $queue_inputs
set_input_delay {*}$outside -min 0   $queue_inputs

# Events, reset and scan
set event_outputs [get_ports {evt_* scan_out*}]
set_output_delay {*}$outside -max 500 $event_outputs
set_output_delay {*}$outside -min 0   $event_outputs

set control_inputs [get_ports {rst scan_in*}]
set_input_delay {*}$outside -max 150 $control_inputs
set_input_delay {*}$outside -min 0   $control_inputs
