// ----------------------------------------------------------------------
// crc_group.sv
// Running group CRC and check at the control flit
// ----------------------------------------------------------------------

module crc_group
  import rxdl_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        valid,
  input  logic        group_end,
  input  logic [31:0] partial,
  input  logic [31:0] crc_field,
  output logic        crc_ok
);

  localparam int MESSAGE_BITS = KIND_BITS + DATA_BITS;

  function automatic logic [31:0] crc_step(input logic [31:0] state);
    return {state[30:0], 1'b0} ^ (state[31] ? CRC_POLY : 32'h0);
  endfunction

  // Row j holds the state bits that reach state bit j over one transfer
  function automatic logic [31:0][31:0] state_rows();
    logic [31:0][31:0] rows;
    logic [31:0]       column;
    rows = '0;
    for (int b = 0; b < 32; b++) begin
      column = 32'h1 << b;
      for (int i = 0; i < MESSAGE_BITS; i++) begin
        column = crc_step(column);
      end
      for (int j = 0; j < 32; j++) begin
        rows[j][b] = column[j];
      end
    end
    return rows;
  endfunction

  function automatic logic [31:0] init_fold();
    logic [31:0] state;
    state = CRC_INIT;
    for (int i = 0; i < MESSAGE_BITS; i++) begin
      state = crc_step(state);
    end
    return state;
  endfunction

  localparam logic [31:0][31:0] ROWS      = state_rows();
  localparam logic [31:0]       INIT_TERM = init_fold();

  logic [31:0] state;
  logic        first;
  logic [31:0] state_term;
  logic [31:0] fold;

  // Fold
  always_comb begin
    for (int j = 0; j < 32; j++) begin
      state_term[j] = ^(state & ROWS[j]);
    end
  end

  assign fold   = (first ? INIT_TERM : state_term) ^ partial;
  assign crc_ok = fold == crc_field;

  always_ff @(posedge clk) begin
    if (rst) begin
      first <= 1'b1;
    end else if (valid) begin
      first <= group_end;
    end
  end

  always_ff @(posedge clk) begin
    if (valid) begin
      state <= fold;
    end
  end

endmodule
