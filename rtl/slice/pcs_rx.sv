// ----------------------------------------------------------------------
// pcs_rx.sv
// Slice input register, parity and write delay line
// ----------------------------------------------------------------------

module pcs_rx
  import rxdl_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 pcs_valid,
  input  logic [KIND_BITS-1:0] pcs_kind,
  input  logic [DATA_BITS-1:0] pcs_data,
  output logic                 in_valid,
  output logic [KIND_BITS-1:0] in_kind,
  output logic [DATA_BITS-1:0] in_data,
  output logic [WORD_BITS-1:0] write_word
);

  logic [WORD_BITS-1:0] parity_word;
  logic [PARITY_BITS-1:0] parity;

  // Input register
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= pcs_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_kind <= pcs_kind;
    in_data <= pcs_data;
  end

  // Byte parity
  always_comb begin
    for (int i = 0; i < PARITY_BITS; i++) begin
      parity[i] = ^in_data[8*i +: 8];
    end
  end

  // Delay line to the hold buffer write
  always_ff @(posedge clk) begin
    parity_word <= {parity, in_data};
    write_word  <= parity_word;
  end

endmodule
