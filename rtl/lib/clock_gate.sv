// ----------------------------------------------------------------------
// clock_gate.sv
// Integrated clock gate wrapper
// ----------------------------------------------------------------------

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic force_on,
  input  logic test_enable,
  output logic gclk
);

  // Reset forces the gate open, so that a register behind it with a
  // synchronous reset sees clock edges during reset.
  logic gate_enable;

  assign gate_enable = enable | force_on;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (gate_enable),
    .SE   (test_enable),
    .GCLK (gclk)
  );

endmodule
