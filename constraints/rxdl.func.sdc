# ----------------------------------------------------------------------
# rxdl.func.sdc
# Top-level constraints, functional mode
# ----------------------------------------------------------------------

# ======================================================================
# Clocks
# ======================================================================

create_clock -name clk      -period 709  [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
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

# Functional mode holds scan shift and the reset bypass off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ======================================================================
# Drivers and loads
# ======================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ======================================================================
# Clock domain crossings
# ======================================================================

# The ring clock is asynchronous to the core clock. Every crossing goes
# through a synchronizer, and its data path is held to one core period
# so that a request and its data arrive within one cycle of each other.
set_max_delay 709 -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks ring_clk]
set_max_delay 709 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Asynchronous crossings have no hold relation
set_false_path -hold -from [get_clocks clk]      -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# ======================================================================
# Asynchronous resets
# ======================================================================

# Both resets assert asynchronously at their synchronizers. Their path to
# the synchronizer is bounded by one core period.
set_max_delay 709 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# An asynchronous input has no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ======================================================================
# Port budgets
# ======================================================================

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# PCS receive interfaces
set pcs_inputs [get_ports pcs*]
set_input_delay {*}$core -max 250 $pcs_inputs
set_input_delay {*}$core -min 0   $pcs_inputs

# Transmit link layer interfaces
set tx_outputs [get_ports tx*]
set_output_delay {*}$core -max 320 $tx_outputs
set_output_delay {*}$core -min 0   $tx_outputs

# Fabric class ports
set fabric_outputs [get_ports {fab*_valid fab*_data* fab*_parity* fab*_slot_valid* fab*_sop*
                               fab*_eop* fab*_link* fab*_ready}]
set_output_delay {*}$core -max 390 $fabric_outputs
set_output_delay {*}$core -min 0   $fabric_outputs

set credit_inputs [get_ports fab*_credit]
set_input_delay {*}$core -max 250 $credit_inputs
set_input_delay {*}$core -min 0   $credit_inputs

# Register ring, 40% of the ring period, with scan chain 44 of the
# ring clock registers
set ring_inputs [get_ports {ring_in* scan_in[44]}]
set_input_delay {*}$ring -max 1600 $ring_inputs
set_input_delay {*}$ring -min 0    $ring_inputs

set ring_outputs [get_ports {ring_out* scan_out[44]}]
set_output_delay {*}$ring -max 1600 $ring_outputs
set_output_delay {*}$ring -min 0    $ring_outputs

# Scan ports
# Chains 0 to 43 run on the core clock
set scan_inputs  {}
set scan_outputs {}
for {set chain 0} {$chain < 44} {incr chain} {
  lappend scan_inputs  [get_ports "scan_in\[$chain\]"]
  lappend scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 250 $scan_inputs
set_input_delay {*}$core -min 0   $scan_inputs

set_output_delay {*}$core -max 390 $scan_outputs
set_output_delay {*}$core -min 0   $scan_outputs

# Chains 0 to 39 enter the partitions, whose timing views keep the setup
# arcs of their scan inputs although scan_en is held at 0 here. No
# register takes a scan input in this mode: the equivalence proof of
# each final netlist against the RTL, which reads no scan input, holds
# scan_en at 0. Hold stays checked.
set_false_path -setup -from [lrange $scan_inputs 0 39]
