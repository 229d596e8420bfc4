// ----------------------------------------------------------------------
// ICGx1_ASAP7_75t_R.sv
// Clock gate cell model for the project's own simulations
// ----------------------------------------------------------------------

module ICGx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
