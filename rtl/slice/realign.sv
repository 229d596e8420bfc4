// ----------------------------------------------------------------------
// realign.sv
// Packing of released flits into words per class
// ----------------------------------------------------------------------

module realign
  import rxdl_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   scan_en,

  // Hold buffer read
  input  logic                                   read_fire,
  input  logic [SLOTS-1:0]                       read_flit,
  input  logic [SLOTS-1:0]                       read_sop,
  input  logic [SLOTS-1:0]                       read_eop,
  input  logic [SLOTS-1:0][1:0]                  read_class,
  input  logic [WORD_BITS-1:0]                   read_data,
  output logic [CLASSES-1:0]                     space_ok,

  // Released and covered packets
  input  logic                                   accept_valid,
  input  logic [CLASSES-1:0][5:0]                accept_flits,
  input  logic [CLASSES-1:0][2:0]                cover_add,
  input  logic [CLASSES-1:0]                     qs_yield,

  // Class output queues
  input  logic [CLASSES-1:0][1:0]                queue_count,
  input  logic [CLASSES-1:0]                     send_now,
  output logic [CLASSES-1:0]                     refill_urgent,
  output logic [CLASSES-1:0]                     queue_write,
  output logic [CLASSES-1:0][WORD_BITS-1:0]      queue_word,
  output logic [CLASSES-1:0][SLOTS-1:0]          queue_slot_valid,
  output logic [CLASSES-1:0][SLOTS-1:0]          queue_sop,
  output logic [CLASSES-1:0][SLOTS-1:0]          queue_eop
);

  localparam int FLIT_WIDTH = FLIT_BITS + FLIT_BITS / 8;
  localparam int CARRY      = SLOTS - 1;

  // ------------------------------------------------------------------
  // Stage 1, marks of the entry under read
  // ------------------------------------------------------------------

  logic                    first_valid;
  logic [CLASSES-1:0][2:0] read_count;
  logic [CLASSES-1:0][2:0] first_tally;
  logic [SLOTS-1:0]        first_flit;
  logic [SLOTS-1:0]        first_sop;
  logic [SLOTS-1:0]        first_eop;
  logic [SLOTS-1:0][1:0]   first_class;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= read_fire;
    end
  end

  // Flits of each class in the read, counted ahead of the register so
  // that the read admission starts from a register
  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      read_count[c] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        read_count[c] = read_count[c] + 3'(read_flit[s] && (read_class[s] == 2'(c)));
      end
    end
  end

  always_ff @(posedge clk) begin
    first_tally <= read_count;
    first_flit  <= read_flit;
    first_sop   <= read_sop;
    first_eop   <= read_eop;
    first_class <= read_class;
  end

  // Position and marks of the i-th flit of each class
  logic [CLASSES-1:0][SLOTS-1:0]            first_select;
  logic [CLASSES-1:0][2:0]                  first_count;
  logic [CLASSES-1:0][SLOTS-1:0][SLOTS-1:0] first_position;
  logic [CLASSES-1:0][SLOTS-1:0]            first_new_sop;
  logic [CLASSES-1:0][SLOTS-1:0]            first_new_eop;
  logic [CLASSES-1:0][2:0]                  first_eops;

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      logic [2:0] count;
      count             = '0;
      first_position[c] = '0;
      first_new_sop[c]  = '0;
      first_new_eop[c]  = '0;
      for (int s = 0; s < SLOTS; s++) begin
        first_select[c][s] = first_valid & first_flit[s] & (first_class[s] == 2'(c));
        if (first_select[c][s]) begin
          first_position[c][count[1:0]][s] = 1'b1;
          first_new_sop[c][count[1:0]]     = first_sop[s];
          first_new_eop[c][count[1:0]]     = first_eop[s];
        end
        count = count + 3'(first_select[c][s]);
      end
      first_count[c] = first_valid ? first_tally[c] : 3'd0;
      first_eops[c]  = 3'(first_select[c][0] & first_eop[0]) + 3'(first_select[c][1] & first_eop[1])
                     + 3'(first_select[c][2] & first_eop[2]) + 3'(first_select[c][3] & first_eop[3]);
    end
  end

  // ------------------------------------------------------------------
  // Stage 2, alongside the read data register
  // ------------------------------------------------------------------

  logic [CLASSES-1:0][2:0]                  new_count;
  logic [CLASSES-1:0][SLOTS-1:0][SLOTS-1:0] new_position;
  logic [CLASSES-1:0][SLOTS-1:0]            new_sop;
  logic [CLASSES-1:0][SLOTS-1:0]            new_eop;
  logic [CLASSES-1:0][2:0]                  new_eop_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      new_count     <= '0;
      new_eop_count <= '0;
    end else begin
      new_count     <= first_count;
      new_eop_count <= first_eops;
    end
  end

  always_ff @(posedge clk) begin
    new_position <= first_position;
    new_sop      <= first_new_sop;
    new_eop      <= first_new_eop;
  end

  logic [SLOTS-1:0][FLIT_WIDTH-1:0] read_flit_data;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      read_flit_data[s] = {read_data[DATA_BITS + 16*s +: 16], read_data[FLIT_BITS*s +: FLIT_BITS]};
    end
  end

  // ------------------------------------------------------------------
  // Per-class packing
  // ------------------------------------------------------------------

  logic [CLASSES-1:0] space_free;
  logic [CLASSES-1:0] space_next;
  logic [CLASSES-1:0] space_early;

  for (genvar c = 0; c < CLASSES; c++) begin : g_class

    logic [1:0]                       carry_count;
    logic [CARRY-1:0][FLIT_WIDTH-1:0] carry_data;
    logic [CARRY-1:0]                 carry_sop;
    logic [CARRY-1:0]                 carry_eop;
    logic                             carry_ends;
    logic [8:0]                       released_unpacked;
    logic [8:0]                       covered_unpacked;

    logic [2:0]                       total;
    logic [6:0]                       sequence_sop;
    logic [6:0]                       sequence_eop;
    logic [2:0]                       new_eops;
    logic                             emit_full;
    logic                             last_eop;
    logic                             further;
    logic                             covered_left;
    logic                             deferred;
    logic                             flush_space;
    logic                             flush;
    logic [3:0]                       flits_ahead;
    logic [3:0]                       used;
    logic                             flush_possible;

    logic [SLOTS-1:0]                 word_carry;
    logic [SLOTS-1:0][SLOTS-1:0]      word_select;
    logic [CARRY-1:0]                 carry_keep;
    logic [CARRY-1:0][SLOTS-1:0]      carry_select;
    logic [1:0]                       carry_count_next;
    logic [CARRY-1:0]                 carry_sop_next;
    logic [CARRY-1:0]                 carry_eop_next;
    logic                             carry_load;
    logic                             carry_clock;
    logic [SLOTS-1:0][FLIT_WIDTH-1:0] word_flit;

    // Combined sequence of carried and new flits
    assign total = 3'(carry_count) + new_count[c];

    always_comb begin
      for (int n = 0; n < 7; n++) begin
        sequence_sop[n] = 1'b0;
        sequence_eop[n] = 1'b0;
        for (int m = 0; m < SLOTS; m++) begin
          if (int'(carry_count) == m) begin
            if (n < m) begin
              sequence_sop[n] = carry_sop[n];
              sequence_eop[n] = carry_eop[n];
            end else if (n - m < SLOTS) begin
              sequence_sop[n] = new_sop[c][n-m];
              sequence_eop[n] = new_eop[c][n-m];
            end
          end
        end
      end
    end

    assign new_eops = new_eop_count[c];

    // Flush rules: a short word needs a packet end, and either no
    // further released flit of the class or a waiting link with every
    // covered packet of the class packed.
    assign emit_full    = total >= 3'd4;
    assign last_eop     = (total == 3'd1) ? sequence_eop[0] : ((total == 3'd2) ? sequence_eop[1] : sequence_eop[2]);
    assign further      = released_unpacked != 9'(new_count[c]);
    assign covered_left = (covered_unpacked != 9'(new_eops)) | (cover_add[c] != '0);
    assign deferred     = new_count[c] == '0;
    assign flush_space  = (4'(queue_count[c]) + 4'(first_count[c] != '0) + 4'd1) <= (4'(CLASS_ENTRIES) + 4'(send_now[c]));
    assign flush        = ~emit_full & (total != '0) & last_eop & ~covered_left & (~further | qs_yield[c]) & (~deferred | flush_space);

    // Read admission, with a slot held for a carry that flushes this
    // cycle. With one entry the flits in the carry and in both read stages
    // count only as the full words they fill before the next read arrives,
    // because no short word closes while a covered packet of the class is
    // unpacked. With more entries each read stage holding flits of the
    // class counts as an entry, which keeps the sum off the read path.
    assign flush_possible = carry_ends & deferred & ~covered_left & (~further | qs_yield[c]);
    assign flits_ahead    = 4'(carry_count) + 4'(new_count[c]) + 4'(first_count[c]);
    assign used           = (CLASS_ENTRIES == 1)
                          ? 4'(queue_count[c]) + 4'(flits_ahead[3:2]) + 4'(flush_possible)
                          : 4'(queue_count[c]) + 4'(first_count[c] != '0) + 4'(new_count[c] != '0)
                            + 4'(flush_possible);
    assign space_free[c]  = (used < 4'(CLASS_ENTRIES)) | (send_now[c] & (used == 4'(CLASS_ENTRIES)));
    assign space_next[c]  = ~send_now[c] & (used == 4'(CLASS_ENTRIES));
    assign space_ok[c]    = space_free[c] | space_early[c];

    // Flit selects, carried flits first
    always_comb begin
      word_carry  = '0;
      word_select = '0;
      for (int j = 0; j < SLOTS; j++) begin
        for (int m = 0; m < SLOTS; m++) begin
          if (int'(carry_count) == m) begin
            if (j < m) begin
              word_carry[j] = 1'b1;
            end else begin
              word_select[j] = new_position[c][j-m];
            end
          end
        end
      end
    end

    always_comb begin
      carry_keep   = '0;
      carry_select = '0;
      for (int j = 0; j < CARRY; j++) begin
        for (int m = 0; m < SLOTS; m++) begin
          if (int'(carry_count) == m) begin
            if (emit_full) begin
              if (SLOTS + j - m < SLOTS) begin
                carry_select[j] = new_position[c][SLOTS+j-m];
              end
            end else if (j < m) begin
              carry_keep[j] = 1'b1;
            end else begin
              carry_select[j] = new_position[c][j-m];
            end
          end
        end
      end
    end

    always_comb begin
      for (int j = 0; j < SLOTS; j++) begin
        word_flit[j] = '0;
        if (j < CARRY) begin
          word_flit[j] = carry_data[j] & {FLIT_WIDTH{word_carry[j]}};
        end
        for (int s = 0; s < SLOTS; s++) begin
          word_flit[j] = word_flit[j] | (read_flit_data[s] & {FLIT_WIDTH{word_select[j][s]}});
        end
      end
    end

    // Word to the class output queue
    assign queue_write[c] = emit_full | flush;

    always_comb begin
      for (int j = 0; j < SLOTS; j++) begin
        queue_word[c][FLIT_BITS*j +: FLIT_BITS]   = word_flit[j][FLIT_BITS-1:0];
        queue_word[c][DATA_BITS + 16*j +: 16]     = word_flit[j][FLIT_WIDTH-1:FLIT_BITS];
        queue_slot_valid[c][j]                    = emit_full | (3'(j) < total);
        queue_sop[c][j]                           = sequence_sop[j] & queue_slot_valid[c][j];
        queue_eop[c][j]                           = sequence_eop[j] & queue_slot_valid[c][j];
      end
    end

    // Carry
    always_comb begin
      carry_count_next = '0;
      carry_sop_next   = '0;
      carry_eop_next   = '0;
      if (emit_full) begin
        carry_count_next = 2'(total - 3'd4);
        for (int j = 0; j < CARRY; j++) begin
          carry_sop_next[j] = sequence_sop[SLOTS+j];
          carry_eop_next[j] = sequence_eop[SLOTS+j];
        end
      end else if (!flush) begin
        carry_count_next = 2'(total);
        for (int j = 0; j < CARRY; j++) begin
          carry_sop_next[j] = sequence_sop[j];
          carry_eop_next[j] = sequence_eop[j];
        end
      end
    end

    assign carry_load = ~deferred | flush;

    always_ff @(posedge clk) begin
      if (rst) begin
        carry_count <= '0;
        carry_ends  <= 1'b0;
      end else if (carry_load) begin
        carry_count <= carry_count_next;
        carry_ends  <= ((carry_count_next == 2'd1) & carry_eop_next[0])
                     | ((carry_count_next == 2'd2) & carry_eop_next[1])
                     | ((carry_count_next == 2'd3) & carry_eop_next[2]);
      end
    end

    always_ff @(posedge clk) begin
      if (carry_load) begin
        carry_sop <= carry_sop_next;
        carry_eop <= carry_eop_next;
      end
    end

    clock_gate u_carry_gate (
      .clk         (clk),
      .enable      (carry_load),
      .force_on    (rst),
      .test_enable (scan_en),
      .gclk        (carry_clock)
    );

    always_ff @(posedge carry_clock) begin
      for (int j = 0; j < CARRY; j++) begin
        if (!carry_keep[j]) begin
          carry_data[j] <= '0;
          for (int s = 0; s < SLOTS; s++) begin
            if (carry_select[j][s]) begin
              carry_data[j] <= read_flit_data[s];
            end
          end
        end
      end
    end

    // Released and covered flits not yet packed
    always_ff @(posedge clk) begin
      if (rst) begin
        released_unpacked <= '0;
        covered_unpacked  <= '0;
      end else begin
        released_unpacked <= released_unpacked + (accept_valid ? 9'(accept_flits[c]) : 9'd0) - 9'(new_count[c]);
        covered_unpacked  <= covered_unpacked + 9'(cover_add[c]) - 9'(new_eops);
      end
    end

  end

  // ------------------------------------------------------------------
  // Early refill of a single entry
  // ------------------------------------------------------------------

  // A read may go ahead while the one word in front of it still waits to
  // be sent, because that word is in the queue by the read's second
  // stage. word_sender sends the class first in the two cycles after the
  // read, so the queue is free when the read's word is written. Only one
  // such read is in flight, and only for a class that is alone in
  // waiting, to avoid two classes that must both be sent in one cycle.
  if (CLASS_ENTRIES == 1) begin : g_early
    logic [CLASSES-1:0] early_first;
    logic [CLASSES-1:0] early_second;
    logic [CLASSES-1:0] early_taken;

    always_comb begin
      for (int c = 0; c < CLASSES; c++) begin
        space_early[c] = (space_next == CLASSES'(1 << c)) & ~|(early_first | early_second);
        early_taken[c] = space_early[c] & read_fire & (read_count[c] != '0);
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        early_first  <= '0;
        early_second <= '0;
      end else begin
        early_first  <= early_taken;
        early_second <= early_first;
      end
    end

    assign refill_urgent = early_first | early_second;
  end else begin : g_no_early
    assign space_early   = '0;
    assign refill_urgent = '0;
  end

endmodule
