// ----------------------------------------------------------------------
// class_credit.sv
// Class credit reserves, pool, lending and returns
// ----------------------------------------------------------------------

module class_credit
  import rxdl_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,

  // Words accepted into the class queue
  input  logic                                word_valid,
  input  logic [1:0]                          word_link,

  // Words leaving the class queue toward the exit queue
  input  logic                                leave_valid,
  input  logic [1:0]                          leave_slot_last,
  input  logic [SLOTS-1:0]                    leave_sop,
  input  logic [SLOTS-1:0]                    leave_eop,
  input  logic [1:0]                          leave_link,

  // Givebacks of accepted groups
  input  logic [LINKS-1:0]                    giveback_valid,
  input  logic [LINKS-1:0][3:0]               giveback_count,

  output logic [LINKS-1:0][CREDIT_BITS-1:0]   class_credit
);

  localparam int COUNT_BITS  = 7;
  localparam int TIMER_BITS  = $clog2(ACTIVE_WINDOW) + 1;
  localparam int RETURN_MAX  = (1 << CREDIT_BITS) - 1;

  // First active link after the last one served
  function automatic logic [LINKS-1:0] pick_after(input logic [LINKS-1:0] requests,
                                                  input logic [1:0]       last);
    logic [LINKS-1:0] pick;
    logic             found;
    pick  = '0;
    found = 1'b0;
    for (int offset = 1; offset <= LINKS; offset++) begin
      logic [1:0] index;
      index = last + 2'(offset);
      if (requests[index] && !found) begin
        pick[index] = 1'b1;
        found       = 1'b1;
      end
    end
    return pick;
  endfunction

  // ------------------------------------------------------------------
  // Leaving word register
  // ------------------------------------------------------------------

  logic             leave_valid_q;
  logic [1:0]       leave_slot_last_q;
  logic [SLOTS-1:0] leave_sop_q;
  logic [SLOTS-1:0] leave_eop_q;
  logic [1:0]       leave_link_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      leave_valid_q <= 1'b0;
    end else begin
      leave_valid_q <= leave_valid;
    end
  end

  always_ff @(posedge clk) begin
    leave_slot_last_q <= leave_slot_last;
    leave_sop_q       <= leave_sop;
    leave_eop_q       <= leave_eop;
    leave_link_q      <= leave_link;
  end

  // ------------------------------------------------------------------
  // Packet accounting
  // ------------------------------------------------------------------

  // A packet of n flits holds one credit for each flit whose position in
  // the packet is a multiple of four. The open packet's phase and its
  // credits so far carry from word to word.
  logic [1:0]       phase;
  logic [2:0]       open_credits;
  logic [1:0]       phase_next;
  logic [2:0]       open_credits_next;
  logic [SLOTS-1:0] slot_mask;
  logic [SLOTS-1:0] start_mask;
  logic [SLOTS-1:0] end_mask;
  logic [1:0]       first_end;
  logic [1:0]       last_start;
  logic             last_start_ends;
  logic             continues;
  logic             end_hit;
  logic             word_hit;
  logic [2:0]       end_count;
  logic [3:0]       freed;

  assign slot_mask  = {leave_slot_last_q == 2'd3, leave_slot_last_q >= 2'd2, leave_slot_last_q >= 2'd1, 1'b1};
  assign start_mask = leave_sop_q & slot_mask;
  assign end_mask   = leave_eop_q & slot_mask;
  assign continues  = ~start_mask[0];

  always_comb begin
    first_end = 2'd3;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (end_mask[s]) begin
        first_end = 2'(s);
      end
    end
  end

  always_comb begin
    last_start = 2'd0;
    for (int s = 0; s < SLOTS; s++) begin
      if (start_mask[s]) begin
        last_start = 2'(s);
      end
    end
  end

  always_comb begin
    last_start_ends = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (end_mask[s] && (2'(s) >= last_start)) begin
        last_start_ends = 1'b1;
      end
    end
  end

  assign end_hit   = (phase == 2'd0) | ({1'b0, phase} + {1'b0, first_end} >= 3'd4);
  assign word_hit  = (phase == 2'd0) | ({1'b0, phase} + {1'b0, leave_slot_last_q} >= 3'd4);
  assign end_count = 3'(end_mask[0]) + 3'(end_mask[1]) + 3'(end_mask[2]) + 3'(end_mask[3]);

  always_comb begin
    freed = {1'b0, end_count};
    if (continues && |end_mask) begin
      freed = {1'b0, end_count} + {1'b0, open_credits} + 4'(end_hit) - 4'd1;
    end
  end

  always_comb begin
    phase_next        = 2'd0;
    open_credits_next = 3'd0;
    if (|start_mask && !last_start_ends) begin
      phase_next        = leave_slot_last_q - last_start + 2'd1;
      open_credits_next = 3'd1;
    end else if (continues && !(|end_mask)) begin
      phase_next        = phase + leave_slot_last_q + 2'd1;
      open_credits_next = open_credits + 3'(word_hit);
    end
  end

  logic       freed_valid;
  logic [3:0] freed_count;
  logic [1:0] freed_link;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase        <= 2'd0;
      open_credits <= 3'd0;
      freed_valid  <= 1'b0;
      freed_count  <= 4'd0;
      freed_link   <= 2'd0;
    end else begin
      freed_valid <= leave_valid_q;
      if (leave_valid_q) begin
        phase        <= phase_next;
        open_credits <= open_credits_next;
        freed_count  <= freed;
        freed_link   <= leave_link_q;
      end
    end
  end

  // ------------------------------------------------------------------
  // Activity per link
  // ------------------------------------------------------------------

  logic [TIMER_BITS-1:0] timer [LINKS];
  logic [LINKS-1:0]      active;

  for (genvar n = 0; n < LINKS; n++) begin : g_timer
    assign active[n] = ~timer[n][TIMER_BITS-1];

    always_ff @(posedge clk) begin
      if (rst) begin
        timer[n] <= TIMER_BITS'(ACTIVE_WINDOW);
      end else if (word_valid && (word_link == n)) begin
        timer[n] <= '0;
      end else if (active[n]) begin
        timer[n] <= timer[n] + 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Givebacks
  // ------------------------------------------------------------------

  logic [3:0] giveback [LINKS];
  logic [5:0] giveback_sum;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int n = 0; n < LINKS; n++) begin
        giveback[n] <= 4'd0;
      end
      giveback_sum <= 6'd0;
    end else begin
      for (int n = 0; n < LINKS; n++) begin
        giveback[n] <= giveback_valid[n] ? giveback_count[n] : 4'd0;
      end
      giveback_sum <= 6'(giveback[0]) + 6'(giveback[1]) + 6'(giveback[2]) + 6'(giveback[3]);
    end
  end

  // ------------------------------------------------------------------
  // Held credits, pool and returns
  // ------------------------------------------------------------------

  logic [COUNT_BITS-1:0] held [LINKS];
  logic [COUNT_BITS-1:0] owed [LINKS];
  logic [COUNT_BITS-1:0] pool;
  logic [1:0]            lend_last;
  logic                  lending;
  logic [LINKS-1:0]      lend_pick;
  logic [3:0]            to_pool_link [LINKS];
  logic [3:0]            to_pool;

  assign lending   = (pool != '0) & |active;
  assign lend_pick = lending ? pick_after(active, lend_last) : '0;

  // Credits above the reserve of an idle link go back to the pool, and
  // the rest return to the link, so that a link never drops below its
  // reserve.
  for (genvar n = 0; n < LINKS; n++) begin : g_link
    logic                   freed_here;
    logic                   surplus;
    logic [COUNT_BITS-1:0]  excess;
    logic [3:0]             to_link;
    logic [CREDIT_BITS-1:0] returned;

    assign freed_here = freed_valid & (freed_link == n);
    assign surplus    = ~active[n] & (held[n] > COUNT_BITS'(CLASS_RESERVE));
    assign excess     = held[n] - COUNT_BITS'(CLASS_RESERVE);

    always_comb begin
      to_pool_link[n] = 4'd0;
      if (freed_here && surplus) begin
        to_pool_link[n] = (excess < COUNT_BITS'(freed_count)) ? excess[3:0] : freed_count;
      end
    end

    assign to_link  = freed_here ? (freed_count - to_pool_link[n]) : 4'd0;
    assign returned = (owed[n] > COUNT_BITS'(RETURN_MAX)) ? CREDIT_BITS'(RETURN_MAX) : owed[n][CREDIT_BITS-1:0];

    always_ff @(posedge clk) begin
      if (rst) begin
        held[n]         <= COUNT_BITS'(CLASS_RESERVE);
        owed[n]         <= '0;
        class_credit[n] <= '0;
      end else begin
        held[n]         <= held[n] + COUNT_BITS'(lend_pick[n]) - COUNT_BITS'(giveback[n]) - COUNT_BITS'(to_pool_link[n]);
        owed[n]         <= owed[n] - COUNT_BITS'(returned) + COUNT_BITS'(lend_pick[n]) + COUNT_BITS'(to_link);
        class_credit[n] <= returned;
      end
    end
  end

  assign to_pool = to_pool_link[0] | to_pool_link[1] | to_pool_link[2] | to_pool_link[3];

  always_ff @(posedge clk) begin
    if (rst) begin
      pool      <= COUNT_BITS'(CLASS_POOL);
      lend_last <= 2'(LINKS - 1);
    end else begin
      pool <= pool - COUNT_BITS'(lending) + COUNT_BITS'(to_pool) + COUNT_BITS'(giveback_sum);
      if (lending) begin
        lend_last <= {lend_pick[3] | lend_pick[2], lend_pick[3] | lend_pick[1]};
      end
    end
  end

endmodule
