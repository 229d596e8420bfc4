// ----------------------------------------------------------------------
// tx_return.sv
// Registers toward the transmit link layer
// ----------------------------------------------------------------------

module tx_return
  import rxdl_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,
  input  logic                                ack_valid,
  input  logic [SEQ_BITS-1:0]                 ack_seq,
  input  logic                                replay_valid,
  input  logic [SEQ_BITS-1:0]                 replay_seq,
  input  logic                                init_request,
  input  logic                                hold_credit,
  input  logic [CLASSES*CREDIT_BITS-1:0]      qs_class_credit,
  input  logic [63:0]                         remote,
  output logic                                tx_ack_valid,
  output logic [SEQ_BITS-1:0]                 tx_ack_seq,
  output logic                                tx_replay_req,
  output logic [SEQ_BITS-1:0]                 tx_replay_seq,
  output logic                                tx_init_req,
  output logic                                tx_hold_credit,
  output logic [CLASSES*CREDIT_BITS-1:0]      tx_class_credit,
  output logic                                tx_remote_valid,
  output logic [63:0]                         tx_remote
);

  logic remote_clock;

  // Pulses and levels
  always_ff @(posedge clk) begin
    if (rst) begin
      tx_ack_valid    <= 1'b0;
      tx_replay_req   <= 1'b0;
      tx_init_req     <= 1'b1;
      tx_hold_credit  <= 1'b0;
      tx_class_credit <= '0;
      tx_remote_valid <= 1'b0;
    end else begin
      tx_ack_valid    <= ack_valid;
      tx_replay_req   <= replay_valid;
      tx_init_req     <= init_request;
      tx_hold_credit  <= hold_credit;
      tx_class_credit <= qs_class_credit;
      tx_remote_valid <= ack_valid;
    end
  end

  // Sequence numbers
  always_ff @(posedge clk) begin
    if (ack_valid) begin
      tx_ack_seq <= ack_seq;
    end
    if (replay_valid) begin
      tx_replay_seq <= replay_seq;
    end
  end

  // Remote field of the accepted group
  clock_gate u_remote_gate (
    .clk         (clk),
    .enable      (ack_valid),
    .force_on    (rst),
    .test_enable (scan_en),
    .gclk        (remote_clock)
  );

  always_ff @(posedge remote_clock) begin
    tx_remote <= remote;
  end

endmodule
