# ----------------------------------------------------------------------
# rxdl_queue.func.sdc
# Queue partition constraints, functional mode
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
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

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

# Fabric class ports, straight to the top's north pins
set fabric_outputs [get_ports {fab*_valid fab*_data* fab*_parity* fab*_slot_valid* fab*_sop*
                                fab*_eop* fab*_link* fab*_ready}]
set_output_delay {*}$outside -max 420 $fabric_outputs
set_output_delay {*}$outside -min 0   $fabric_outputs

set credit_inputs [get_ports fab*_credit]
set_input_delay {*}$outside -max 280 $credit_inputs
set_input_delay {*}$outside -min 0   $credit_inputs

# Slice buses, through one top station each way. The long wire of
# each hop lies on the side of the registered output.
set slice_inputs [get_ports sq*]
set_input_delay {*}$outside -max 150 $slice_inputs
set_input_delay {*}$outside -min 0   $slice_inputs

set slice_outputs [get_ports qs*]
set_output_delay {*}$outside -max 500 $slice_outputs
set_output_delay {*}$outside -min 0   $slice_outputs

# Events, to the ring node's counters in the top's east column beside
# the east edge
set event_outputs [get_ports evt_*]
set_output_delay {*}$outside -max 300 $event_outputs
set_output_delay {*}$outside -min 0   $event_outputs

# Reset and scan
set scan_outputs [get_ports scan_out*]
set_output_delay {*}$outside -max 500 $scan_outputs
set_output_delay {*}$outside -min 0   $scan_outputs

set control_inputs [get_ports {rst scan_in*}]
set_input_delay {*}$outside -max 150 $control_inputs
set_input_delay {*}$outside -min 0   $control_inputs
