# ----------------------------------------------------------------------
# rxdl.shift.sdc
# Top-level constraints, scan shift mode
# ----------------------------------------------------------------------

# ======================================================================
# Clocks
# ======================================================================

create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 20 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk ring_clk}]

# ======================================================================
# Derates
# ======================================================================

# The register files sit inside the partitions, whose timing views were
# written with their own 10% derate, so the top derates cells and nets
# alike
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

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
# Clock domain crossings
# ======================================================================

# The two shift clocks come from the tester without a phase relation,
# and no chain mixes them. A functional crossing is held to one shift
# period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks ring_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Asynchronous crossings have no hold relation
set_false_path -hold -from [get_clocks clk]      -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# ======================================================================
# Asynchronous resets
# ======================================================================

# Both resets assert asynchronously at their synchronizers, bounded by
# one shift period
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# An asynchronous input has no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ======================================================================
# Port budgets
# ======================================================================

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Every port has 40% of the shift period. Chain 44 runs on the ring
# clock, and the other chains on the core clock.
set core_inputs  [get_ports {pcs* fab*_credit test_mode}]
set core_outputs [get_ports {tx* fab*_valid fab*_data* fab*_parity* fab*_slot_valid* fab*_sop*
                             fab*_eop* fab*_link* fab*_ready}]
for {set chain 0} {$chain < 44} {incr chain} {
  lappend core_inputs  [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0    $core_inputs

set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0    $core_outputs

set ring_inputs [get_ports {ring_in* scan_in[44]}]
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0    $ring_inputs

set ring_outputs [get_ports {ring_out* scan_out[44]}]
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0    $ring_outputs
