// ----------------------------------------------------------------------
// crc_tree.sv
// CRC-32 partial term of one transfer
// ----------------------------------------------------------------------

module crc_tree
  import rxdl_pkg::*;
(
  input  logic                 clk,
  input  logic [KIND_BITS-1:0] in_kind,
  input  logic [DATA_BITS-1:0] in_data,
  output logic [31:0]          partial
);

  localparam int MESSAGE_BITS = KIND_BITS + DATA_BITS;
  localparam int CHUNKS       = 13;
  localparam int CHUNK_BITS   = MESSAGE_BITS / CHUNKS;

  // One zero-input step of the MSB-first register
  function automatic logic [31:0] crc_step(input logic [31:0] state);
    return {state[30:0], 1'b0} ^ (state[31] ? CRC_POLY : 32'h0);
  endfunction

  // Row j holds the message bits that reach state bit j from a zero state.
  // Message bit i is followed by i more steps, so its column is A^i * POLY.
  function automatic logic [31:0][MESSAGE_BITS-1:0] message_rows();
    logic [31:0][MESSAGE_BITS-1:0] rows;
    logic [31:0]                   column;
    column = CRC_POLY;
    for (int i = 0; i < MESSAGE_BITS; i++) begin
      for (int j = 0; j < 32; j++) begin
        rows[j][i] = column[j];
      end
      column = crc_step(column);
    end
    return rows;
  endfunction

  localparam logic [31:0][MESSAGE_BITS-1:0] ROWS = message_rows();

  logic [MESSAGE_BITS-1:0]       message;
  logic [CHUNKS-1:0][31:0]       chunk_term;
  logic [31:0]                   partial_next;

  // Message with the crc field of a control flit taken as zero
  always_comb begin
    message = {in_kind, in_data};
    if (in_kind[7:6] == KIND_CONTROL) begin
      message[415:384] = '0;
    end
  end

  // Stage 1, one term per chunk
  always_ff @(posedge clk) begin
    for (int k = 0; k < CHUNKS; k++) begin
      for (int j = 0; j < 32; j++) begin
        chunk_term[k][j] <= ^(message[CHUNK_BITS*k +: CHUNK_BITS] & ROWS[j][CHUNK_BITS*k +: CHUNK_BITS]);
      end
    end
  end

  // Stage 2, sum of the chunks
  always_comb begin
    partial_next = '0;
    for (int k = 0; k < CHUNKS; k++) begin
      partial_next = partial_next ^ chunk_term[k];
    end
  end

  always_ff @(posedge clk) begin
    partial <= partial_next;
  end

endmodule
