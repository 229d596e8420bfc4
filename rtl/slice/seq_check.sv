// ----------------------------------------------------------------------
// seq_check.sv
// Group verdict, go-back-N replay and link initialization
// ----------------------------------------------------------------------

module seq_check
  import rxdl_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // Last pipeline stage before the verdict
  input  logic                write_valid,
  input  logic                write_group_end,
  input  logic                write_group_error,
  input  logic                write_overflow,
  input  logic                crc_ok,
  // The crc field and the reserved bits are not used here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [FLIT_BITS-1:0] control_flit,
  /* verilator lint_on UNUSEDSIGNAL */

  // Verdict
  output logic                verdict_valid,
  output logic                verdict_accept,

  // Transmit returns, one cycle ahead of their registers
  output logic                ack_valid,
  output logic [SEQ_BITS-1:0] ack_seq,
  output logic                replay_valid,
  output logic [SEQ_BITS-1:0] replay_seq,
  output logic                init_request,
  output logic [63:0]         remote,

  // Queue partition and events
  output logic                sq_giveback_valid,
  output logic [15:0]         sq_giveback,
  output logic                evt_group_ok,
  output logic                evt_crc_error,
  output logic                evt_seq_error,
  output logic                evt_replay,
  output logic                evt_init_done,
  output logic                evt_replay_wait
);

  // The request reaches the pins two cycles after replay_valid, and a
  // verdict is registered four cycles after the group's last transfer is
  // at the PCS pins. The repeat waits for the verdict of a group that
  // ends at the pins in the last cycle of the 64-cycle window.
  localparam int REQUEST_DELAY = 2;
  localparam int VERDICT_DELAY = 4;
  localparam int REPEAT_CYCLES = REPLAY_TIMEOUT + REQUEST_DELAY + VERDICT_DELAY;
  localparam int TIMER_BITS    = $clog2(REPEAT_CYCLES);

  logic [SEQ_BITS-1:0]   field_seq;
  logic                  field_init;
  logic                  group_overflow;
  logic                  good;
  logic                  accept;
  logic                  seq_error;
  logic [SEQ_BITS-1:0]   expected;
  logic                  initialized;
  logic                  verdict_good;
  logic                  verdict_seq_error;
  logic [SEQ_BITS-1:0]   verdict_seq;
  logic [15:0]           verdict_giveback;
  logic                  waiting;
  logic [TIMER_BITS-1:0] timer;
  logic                  timer_done;
  logic                  repeat_request;
  logic                  fields_clock;

  assign field_seq  = control_flit[39:32];
  assign field_init = control_flit[40];

  // ------------------------------------------------------------------
  // Verdict
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      group_overflow <= 1'b0;
    end else if (write_valid) begin
      group_overflow <= (group_overflow | write_overflow) & ~write_group_end;
    end
  end

  // The expected number and the init state move with the verdict
  // register, because the next group can end one cycle later.
  assign good      = crc_ok & ~write_group_error & ~group_overflow & ~write_overflow;
  assign accept    = good & (initialized ? (field_seq == expected) : (field_init & (field_seq == '0)));
  assign seq_error = good & ~accept & initialized;

  always_ff @(posedge clk) begin
    if (rst) begin
      verdict_valid     <= 1'b0;
      verdict_accept    <= 1'b0;
      verdict_good      <= 1'b0;
      verdict_seq_error <= 1'b0;
      expected          <= '0;
      initialized       <= 1'b0;
    end else begin
      verdict_valid     <= write_valid & write_group_end;
      verdict_accept    <= write_valid & write_group_end & accept;
      verdict_good      <= good;
      verdict_seq_error <= seq_error;
      if (write_valid & write_group_end & accept) begin
        expected    <= field_seq + 8'd1;
        initialized <= 1'b1;
      end
    end
  end

  // Control fields, kept until the next group end
  clock_gate u_fields_gate (
    .clk         (clk),
    .enable      (write_valid & write_group_end),
    .force_on    (rst),
    .test_enable (scan_en),
    .gclk        (fields_clock)
  );

  always_ff @(posedge fields_clock) begin
    verdict_seq      <= field_seq;
    verdict_giveback <= control_flit[63:48];
    remote           <= control_flit[127:64];
  end

  // ------------------------------------------------------------------
  // Replay wait
  // ------------------------------------------------------------------

  assign repeat_request = waiting & timer_done & ~verdict_accept;
  assign replay_valid   = (verdict_valid & ~verdict_accept & initialized & ~waiting) | repeat_request;
  assign replay_seq     = expected;

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting    <= 1'b0;
      timer      <= '0;
      timer_done <= 1'b0;
    end else begin
      if (verdict_accept) begin
        waiting <= 1'b0;
      end else if (replay_valid) begin
        waiting <= 1'b1;
      end
      if (replay_valid) begin
        timer <= '0;
      end else if (waiting) begin
        timer <= timer + 1'b1;
      end
      timer_done <= waiting & ~replay_valid & (timer == TIMER_BITS'(REPEAT_CYCLES - 2));
    end
  end

  // ------------------------------------------------------------------
  // Returns and events
  // ------------------------------------------------------------------

  assign ack_valid    = verdict_accept;
  assign ack_seq      = verdict_seq;
  assign init_request = ~initialized;

  always_ff @(posedge clk) begin
    if (rst) begin
      sq_giveback_valid <= 1'b0;
      evt_group_ok      <= 1'b0;
      evt_crc_error     <= 1'b0;
      evt_seq_error     <= 1'b0;
      evt_replay        <= 1'b0;
      evt_init_done     <= 1'b0;
      evt_replay_wait   <= 1'b0;
    end else begin
      sq_giveback_valid <= verdict_accept;
      evt_group_ok      <= verdict_accept;
      evt_crc_error     <= verdict_valid & ~verdict_good;
      evt_seq_error     <= verdict_valid & verdict_seq_error;
      evt_replay        <= replay_valid;
      evt_init_done     <= initialized;
      evt_replay_wait   <= waiting;
    end
  end

  always_ff @(posedge clk) begin
    if (verdict_accept) begin
      sq_giveback <= verdict_giveback;
    end
  end

endmodule
