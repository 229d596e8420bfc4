// ----------------------------------------------------------------------
// word_meta_store.sv
// Slot marks and link of every class queue word
// ----------------------------------------------------------------------

module word_meta_store
  import rxdl_pkg::*;
#(
  parameter int WIDTH = 12
)
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            scan_en,
  input  logic                            write_enable,
  input  logic [$clog2(QUEUE_WORDS)-1:0]  write_address,
  input  logic [WIDTH-1:0]                write_data,
  input  logic [$clog2(QUEUE_WORDS)-1:0]  read_address,
  output logic [WIDTH-1:0]                read_data
);

  logic [WIDTH-1:0] word [QUEUE_WORDS];

  // One gated row per word
  for (genvar i = 0; i < QUEUE_WORDS; i++) begin : g_row
    logic             row_clock;
    logic [WIDTH-1:0] row;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable & (write_address == i)),
      .force_on    (rst),
      .test_enable (scan_en),
      .gclk        (row_clock)
    );

    always_ff @(posedge row_clock) begin
      row <= write_data;
    end

    assign word[i] = row;
  end

  assign read_data = word[read_address];

endmodule
