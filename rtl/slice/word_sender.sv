// ----------------------------------------------------------------------
// word_sender.sv
// Class ownership, release and the word register
// ----------------------------------------------------------------------

module word_sender
  import rxdl_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,

  // Class output queues
  input  logic [CLASSES-1:0]                queue_nonempty,
  input  logic [CLASSES-1:0][WORD_BITS-1:0] queue_word,
  input  logic [CLASSES-1:0][SLOTS-1:0]     queue_slot_valid,
  input  logic [CLASSES-1:0][SLOTS-1:0]     queue_sop,
  input  logic [CLASSES-1:0][SLOTS-1:0]     queue_eop,
  input  logic [CLASSES-1:0]                refill_urgent,
  output logic [CLASSES-1:0]                send_now,

  // Ownership
  input  logic [CLASSES-1:0]                qs_grant,
  input  logic [CLASSES-1:0]                qs_yield,
  input  logic [CLASSES-1:0][2:0]           cover_add,
  output logic [CLASSES-1:0]                owned,
  output logic [CLASSES-1:0]                ownable,

  // Queue partition
  output logic                              sq_valid,
  output logic [1:0]                        sq_class,
  output logic [WORD_BITS-1:0]              sq_data,
  output logic [SLOTS-1:0]                  sq_slot_valid,
  output logic [SLOTS-1:0]                  sq_sop,
  output logic [SLOTS-1:0]                  sq_eop,
  output logic [CLASSES-1:0]                sq_release
);

  localparam int IDLE_BITS = $clog2(IDLE_RELEASE_CYCLES);

  logic [CLASSES-1:0]                 ready;
  logic [1:0]                         last_class;
  logic [1:0]                         chosen_class;
  logic                               sending;
  logic [CLASSES-1:0][2:0]            head_eops;
  logic [CLASSES-1:0][8:0]            cover_count;
  logic [CLASSES-1:0][IDLE_BITS-1:0]  idle_count;
  logic [CLASSES-1:0]                 idle_reached;
  logic [CLASSES-1:0]                 uncovered;
  logic [CLASSES-1:0]                 release_word;
  logic [CLASSES-1:0]                 release_empty;
  logic [CLASSES-1:0]                 release_class;
  logic                               word_clock;

  // ------------------------------------------------------------------
  // Round robin over owned classes with a word
  // ------------------------------------------------------------------

  assign ready = owned & queue_nonempty;

  // A class with an early refill in flight goes first, see realign
  always_comb begin
    chosen_class = last_class;
    sending      = 1'b0;
    for (int offset = CLASSES; offset >= 1; offset--) begin
      if (ready[last_class + 2'(offset)]) begin
        chosen_class = last_class + 2'(offset);
        sending      = 1'b1;
      end
    end
    if (CLASS_ENTRIES == 1) begin
      for (int c = 0; c < CLASSES; c++) begin
        if (ready[c] && refill_urgent[c]) begin
          chosen_class = 2'(c);
          sending      = 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      send_now[c] = sending & (chosen_class == 2'(c));
    end
  end

  // ------------------------------------------------------------------
  // Covered packets not yet ended, and release
  // ------------------------------------------------------------------

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      head_eops[c] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        head_eops[c] = head_eops[c] + 3'(queue_eop[c][s]);
      end
      idle_reached[c]  = idle_count[c] == IDLE_BITS'(IDLE_RELEASE_CYCLES - 1);
      uncovered[c]     = (cover_count[c] == '0) & (cover_add[c] == '0);
      release_word[c]  = send_now[c] & qs_yield[c] & (cover_count[c] == 9'(head_eops[c])) & (cover_add[c] == '0);
      release_empty[c] = owned[c] & ~send_now[c] & uncovered[c] & (qs_yield[c] | idle_reached[c]);
      release_class[c] = release_word[c] | release_empty[c];
      ownable[c]       = owned[c] & ~qs_yield[c] & ~(uncovered[c] & idle_reached[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      owned       <= '0;
      cover_count <= '0;
      idle_count  <= '0;
      last_class  <= '0;
      sq_valid    <= 1'b0;
      sq_release  <= '0;
    end else begin
      owned      <= (owned | qs_grant) & ~release_class;
      sq_valid   <= sending;
      sq_release <= release_class;
      if (sending) begin
        last_class <= chosen_class;
      end
      for (int c = 0; c < CLASSES; c++) begin
        cover_count[c] <= cover_count[c] + 9'(cover_add[c]) - (send_now[c] ? 9'(head_eops[c]) : 9'd0);
        if (send_now[c] | qs_grant[c] | ~owned[c]) begin
          idle_count[c] <= '0;
        end else if (!idle_reached[c]) begin
          idle_count[c] <= idle_count[c] + 1'b1;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Word register at the north pins
  // ------------------------------------------------------------------

  // One gate for each 64-bit lane and one for the marks, so that each
  // gate drives a single level of buffers and the port registers are
  // clocked close to the other registers
  localparam int GATE_LANES = HOLD_MACROS;
  localparam int GATE_BITS  = WORD_BITS / GATE_LANES;

  logic                  mark_clock;
  logic [GATE_LANES-1:0] lane_clock;

  clock_gate u_mark_gate (
    .clk         (clk),
    .enable      (sending),
    .force_on    (rst),
    .test_enable (scan_en),
    .gclk        (mark_clock)
  );

  always_ff @(posedge mark_clock) begin
    sq_class      <= chosen_class;
    sq_slot_valid <= queue_slot_valid[chosen_class];
    sq_sop        <= queue_sop[chosen_class];
    sq_eop        <= queue_eop[chosen_class];
  end

  for (genvar k = 0; k < GATE_LANES; k++) begin : g_word_lane

    clock_gate u_word_gate (
      .clk         (clk),
      .enable      (sending),
      .force_on    (rst),
      .test_enable (scan_en),
      .gclk        (lane_clock[k])
    );

    always_ff @(posedge lane_clock[k]) begin
      sq_data[GATE_BITS*k +: GATE_BITS] <= queue_word[chosen_class][GATE_BITS*k +: GATE_BITS];
    end

  end

endmodule
