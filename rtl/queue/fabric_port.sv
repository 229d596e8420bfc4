// ----------------------------------------------------------------------
// fabric_port.sv
// Output marks, credits and ready of one class port
// ----------------------------------------------------------------------

module fabric_port
  import rxdl_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  // Exit queue
  input  logic             send,
  input  logic             word_valid,
  input  logic [SLOTS-1:0] word_slot_valid,
  input  logic [SLOTS-1:0] word_sop,
  input  logic [SLOTS-1:0] word_eop,
  input  logic [1:0]       word_link,
  output logic             credit_available,

  // Class port
  output logic             fab_valid,
  output logic [SLOTS-1:0] fab_slot_valid,
  output logic [SLOTS-1:0] fab_sop,
  output logic [SLOTS-1:0] fab_eop,
  output logic [1:0]       fab_link,
  output logic             fab_ready,
  input  logic             fab_credit,
  output logic             evt_word
);

  localparam int FABRIC_CREDIT_BITS = 8;

  // Credits
  logic                          credit_in;
  logic [FABRIC_CREDIT_BITS-1:0] credits;

  always_ff @(posedge clk) begin
    if (rst) begin
      fab_ready <= 1'b0;
      credit_in <= 1'b0;
      credits   <= '0;
    end else begin
      fab_ready <= 1'b1;
      credit_in <= fab_credit & fab_ready;
      credits   <= credits + FABRIC_CREDIT_BITS'(credit_in) - FABRIC_CREDIT_BITS'(send);
    end
  end

  assign credit_available = credits != '0;

  // Output register
  always_ff @(posedge clk) begin
    if (rst) begin
      fab_valid      <= 1'b0;
      fab_slot_valid <= '0;
      fab_sop        <= '0;
      fab_eop        <= '0;
      fab_link       <= '0;
    end else begin
      fab_valid <= word_valid;
      if (word_valid) begin
        fab_slot_valid <= word_slot_valid;
        fab_sop        <= word_sop;
        fab_eop        <= word_eop;
        fab_link       <= word_link;
      end
    end
  end

  assign evt_word = fab_valid;

endmodule
