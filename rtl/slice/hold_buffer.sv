// ----------------------------------------------------------------------
// hold_buffer.sv
// Hold buffer of 64 transfers on nine macros
// ----------------------------------------------------------------------

module hold_buffer
  import rxdl_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst,
  input  logic                                      scan_en,

  // Write stage
  input  logic                                      write_valid,
  input  logic [WORD_BITS-1:0]                      write_word,
  input  logic [SLOTS-1:0]                          write_flit,
  input  logic [SLOTS-1:0]                          write_sop,
  input  logic [SLOTS-1:0]                          write_eop,
  input  logic [SLOTS-1:0][1:0]                     write_class,
  output logic                                      write_overflow,

  // Verdict of the group that ended last
  input  logic                                      verdict_valid,
  input  logic                                      verdict_accept,
  output logic [CLASSES-1:0][5:0]                   accept_flits,

  // Read toward the class output queues
  input  logic [CLASSES-1:0]                        space_ok,
  output logic                                      read_fire,
  output logic                                      read_free,
  output logic [SLOTS-1:0]                          read_flit,
  output logic [SLOTS-1:0]                          read_sop,
  output logic [SLOTS-1:0]                          read_eop,
  output logic [SLOTS-1:0][1:0]                     read_class,
  output logic [WORD_BITS-1:0]                      read_data,

  // Headers not yet covered by a class grant
  output logic [HOLD_ENTRIES-1:0]                   candidate,
  output logic [HOLD_ENTRIES-1:0][SLOTS-1:0]        scan,
  output logic [HOLD_ENTRIES-1:0][SLOTS-1:0][1:0]   entry_class,
  output logic [5:0]                                read_entry,
  input  logic [HOLD_ENTRIES-1:0]                   cover_entry,
  input  logic [SLOTS-1:0]                          cover_slots
);

  localparam int POINTER_BITS = $clog2(HOLD_ENTRIES) + 1;

  logic [POINTER_BITS-1:0]               write_pointer;
  logic [POINTER_BITS-1:0]               committed_pointer;
  logic [POINTER_BITS-1:0]               read_pointer;
  logic [POINTER_BITS-1:0]               write_base;
  logic [POINTER_BITS-1:0]               release_end;
  logic                                  rollback;
  logic                                  full;
  logic                                  write_enable;
  logic [5:0]                            write_entry;

  logic [HOLD_ENTRIES-1:0]               pending;
  logic [HOLD_ENTRIES-1:0][SLOTS-1:0]    entry_flit;
  logic [HOLD_ENTRIES-1:0][SLOTS-1:0]    entry_sop;
  logic [HOLD_ENTRIES-1:0][SLOTS-1:0]    entry_eop;
  logic [HOLD_ENTRIES-1:0][CLASSES-1:0]  entry_present;
  logic [HOLD_ENTRIES-1:0]               read_select;
  logic [CLASSES-1:0]                    write_present;
  logic [CLASSES-1:0][5:0]               pending_flits;
  logic [CLASSES-1:0][2:0]               write_flits;

  logic                                  nonempty;
  logic [SLOTS-1:0]                      waiting;
  logic [SLOTS-1:0]                      entry_flits;
  logic [SLOTS-1:0]                      ahead;
  logic [SLOTS-1:0]                      taken;
  logic                                  blocked;
  logic [CLASSES-1:0]                    present;
  logic [CLASSES-1:0]                    admitted;
  logic                                  read_valid;
  logic [WORD_BITS-1:0]                  macro_data;
  logic                                  data_clock;

  // ------------------------------------------------------------------
  // Write pointers
  // ------------------------------------------------------------------

  // A discarded group is dropped by writing the next group over it
  assign rollback       = verdict_valid & ~verdict_accept;
  assign write_base     = rollback ? committed_pointer : write_pointer;
  assign full           = (write_base[POINTER_BITS-2:0] == read_pointer[POINTER_BITS-2:0])
                        & (write_base[POINTER_BITS-1] != read_pointer[POINTER_BITS-1]);
  assign write_enable   = write_valid & ~full;
  assign write_overflow = write_valid & full;
  assign write_entry    = write_base[POINTER_BITS-2:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer     <= '0;
      committed_pointer <= '0;
    end else begin
      write_pointer <= write_base + POINTER_BITS'(write_enable);
      if (verdict_accept) begin
        committed_pointer <= write_pointer;
      end
    end
  end

  // ------------------------------------------------------------------
  // Entry marks beside the macros
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int i = 0; i < HOLD_ENTRIES; i++) begin
      if (write_enable && (write_entry == 6'(i))) begin
        entry_flit[i]    <= write_flit;
        entry_sop[i]     <= write_sop;
        entry_eop[i]     <= write_eop;
        entry_class[i]   <= write_class;
        entry_present[i] <= write_present;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
      scan    <= '0;
    end else begin
      for (int i = 0; i < HOLD_ENTRIES; i++) begin
        pending[i] <= (pending[i] & ~verdict_valid) | (write_enable && (write_entry == 6'(i)));
        if (verdict_accept & pending[i]) begin
          scan[i] <= entry_sop[i];
        end else if (cover_entry[i]) begin
          scan[i] <= scan[i] & ~cover_slots;
        end
      end
    end
  end

  // Headers of the group accepted in this cycle count at once
  always_comb begin
    for (int i = 0; i < HOLD_ENTRIES; i++) begin
      candidate[i] = |scan[i] | (verdict_accept & pending[i] & |entry_sop[i]);
    end
  end

  // ------------------------------------------------------------------
  // Flits of the pending group by class
  // ------------------------------------------------------------------

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      write_flits[c] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        write_flits[c] = write_flits[c] + 3'(write_flit[s] && (write_class[s] == 2'(c)));
      end
      write_present[c] = write_flits[c] != '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CLASSES; c++) begin
      if (rst | verdict_valid) begin
        pending_flits[c] <= write_enable ? 6'(write_flits[c]) : '0;
      end else if (write_enable) begin
        pending_flits[c] <= pending_flits[c] + 6'(write_flits[c]);
      end
    end
  end

  assign accept_flits = pending_flits;

  // ------------------------------------------------------------------
  // Read
  // ------------------------------------------------------------------

  assign release_end = verdict_accept ? write_pointer : committed_pointer;
  assign nonempty    = read_pointer != release_end;
  assign read_entry  = read_pointer[POINTER_BITS-2:0];

  // A one-hot copy of the read pointer keeps the entry select shallow
  always_comb begin
    waiting     = '0;
    present     = '0;
    entry_flits = '0;
    read_sop    = '0;
    read_eop    = '0;
    read_class  = '0;
    for (int i = 0; i < HOLD_ENTRIES; i++) begin
      waiting     = waiting     | ((scan[i] | (entry_sop[i] & {SLOTS{verdict_accept & pending[i]}})) & {SLOTS{read_select[i]}});
      present     = present     | (entry_present[i] & {CLASSES{read_select[i]}});
      entry_flits = entry_flits | (entry_flit[i] & {SLOTS{read_select[i]}});
      read_sop    = read_sop    | (entry_sop[i] & {SLOTS{read_select[i]}});
      read_eop    = read_eop    | (entry_eop[i] & {SLOTS{read_select[i]}});
      read_class  = read_class  | (entry_class[i] & {2*SLOTS{read_select[i]}});
    end
  end

  // Slots ahead of the first header without a grant
  always_comb begin
    logic clear;
    clear = 1'b1;
    for (int s = 0; s < SLOTS; s++) begin
      clear    = clear & ~waiting[s];
      ahead[s] = clear;
    end
  end

  // Flits ahead of a header without a grant are read on their own, and
  // the entry stays under the pointer until the rest follows. They may
  // end a packet that holds its class under a yield, and that class is
  // released only once the packet has been sent.
  assign blocked   = ~ahead[SLOTS-1];
  assign read_flit = entry_flits & ahead & ~taken;
  assign read_fire = nonempty & (~blocked | |read_flit) & &(~admitted | space_ok);
  assign read_free = read_fire & ~blocked;

  // At one entry the rest of a partly read entry waits only for the
  // classes it still holds, because a class read already can keep its
  // queue full for several cycles.
  if (CLASS_ENTRIES == 1) begin : g_admit_single
    always_comb begin
      admitted = '0;
      for (int s = 0; s < SLOTS; s++) begin
        admitted[read_class[s]] = admitted[read_class[s]] | (entry_flits[s] & ~taken[s]);
      end
    end
  end else begin : g_admit
    assign admitted = present;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= '0;
      read_select  <= HOLD_ENTRIES'(1);
      read_valid   <= 1'b0;
      taken        <= '0;
    end else begin
      read_pointer <= read_pointer + POINTER_BITS'(read_free);
      read_valid   <= read_fire;
      if (read_free) begin
        read_select <= {read_select[HOLD_ENTRIES-2:0], read_select[HOLD_ENTRIES-1]};
        taken       <= '0;
      end else if (read_fire) begin
        taken <= ahead;
      end
    end
  end

  // ------------------------------------------------------------------
  // Macros, one 64-bit lane each, parity in lane 8
  // ------------------------------------------------------------------

  // The macros read the entry at the pointer whenever the released region
  // holds one, and the data register takes it only after a read_fire. This
  // keeps the admission logic off the macro read enable.

  for (genvar k = 0; k < HOLD_MACROS; k++) begin : g_lane
    sram_64x64_2clk u_sram (
      .wclk  (clk),
      .wen   (write_enable),
      .waddr (write_entry),
      .wdata (write_word[64*k +: 64]),
      .rclk  (clk),
      .ren   (nonempty),
      .raddr (read_entry),
      .rdata (macro_data[64*k +: 64])
    );
  end

  // Read data register
  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (read_valid),
    .force_on    (rst),
    .test_enable (scan_en),
    .gclk        (data_clock)
  );

  always_ff @(posedge data_clock) begin
    read_data <= macro_data;
  end

endmodule
