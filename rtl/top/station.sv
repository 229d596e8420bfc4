// ----------------------------------------------------------------------
// station.sv
// One pipeline register stage of a bus
// ----------------------------------------------------------------------

module station #(
  parameter int PULSE_WIDTH = 1,
  parameter int DATA_WIDTH  = 1
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic [PULSE_WIDTH-1:0] pulse_in,
  input  logic [DATA_WIDTH-1:0]  data_in,
  output logic [PULSE_WIDTH-1:0] pulse_out,
  output logic [DATA_WIDTH-1:0]  data_out
);

  // Valid and pulse bits
  always_ff @(posedge clk) begin
    if (rst) begin
      pulse_out <= '0;
    end else begin
      pulse_out <= pulse_in;
    end
  end

  // Data bits, qualified by the pulse bits
  always_ff @(posedge clk) begin
    data_out <= data_in;
  end

endmodule
