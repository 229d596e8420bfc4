// ----------------------------------------------------------------------
// class_ctrl.sv
// Class queue pointers, bypass, read scheduling, exit queue
// ----------------------------------------------------------------------

module class_ctrl
  import rxdl_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,

  // Words of this class from the links
  input  logic [LINKS-1:0]                    owner,
  input  logic [LINKS-1:0]                    link_word,
  input  logic [LINKS-1:0][SLOTS-1:0]         link_slot_valid,
  input  logic [LINKS-1:0][SLOTS-1:0]         link_sop,
  input  logic [LINKS-1:0][SLOTS-1:0]         link_eop,

  // Class credits
  input  logic [LINKS-1:0]                    giveback_valid,
  input  logic [LINKS-1:0][3:0]               giveback_count,
  output logic [LINKS-1:0][CREDIT_BITS-1:0]   class_credit,

  // Fabric port
  input  logic                                fabric_credit_available,
  output logic                                send,
  output logic                                exit_valid,
  output logic [SLOTS-1:0]                    exit_slot_valid,
  output logic [SLOTS-1:0]                    exit_sop,
  output logic [SLOTS-1:0]                    exit_eop,
  output logic [1:0]                          exit_link,

  // Lane control, registered again in every lane
  output logic                                write_enable,
  output logic [$clog2(QUEUE_WORDS)-1:0]      write_address,
  output logic                                read_enable,
  output logic [$clog2(QUEUE_WORDS)-1:0]      read_address,
  output logic [CLASS_ENTRIES-1:0]            entry_load,
  output logic                                entry_from_write,
  output logic [CLASS_ENTRIES-1:0]            entry_send
);

  localparam int ADDRESS_BITS = $clog2(QUEUE_WORDS);
  localparam int ALLOC_BITS   = $clog2(CLASS_ENTRIES + 1);
  localparam int META_BITS    = 12;

  // ------------------------------------------------------------------
  // Input stage
  // ------------------------------------------------------------------

  logic             offered;
  logic [SLOTS-1:0] offered_slot_valid;
  logic [SLOTS-1:0] offered_sop;
  logic [SLOTS-1:0] offered_eop;

  assign offered = |(owner & link_word);

  always_comb begin
    offered_slot_valid = '0;
    offered_sop        = '0;
    offered_eop        = '0;
    for (int n = 0; n < LINKS; n++) begin
      offered_slot_valid = offered_slot_valid | (link_slot_valid[n] & {SLOTS{owner[n]}});
      offered_sop        = offered_sop        | (link_sop[n]        & {SLOTS{owner[n]}});
      offered_eop        = offered_eop        | (link_eop[n]        & {SLOTS{owner[n]}});
    end
  end

  logic             in_valid;
  logic [1:0]       in_slot_last;
  logic [SLOTS-1:0] in_sop;
  logic [SLOTS-1:0] in_eop;
  logic [1:0]       in_link;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= offered;
    end
  end

  // Slot marks are contiguous from slot 0, so the last valid slot is kept
  always_ff @(posedge clk) begin
    in_slot_last <= {offered_slot_valid[2], offered_slot_valid[3] | (offered_slot_valid[1] & ~offered_slot_valid[2])};
    in_sop       <= offered_sop;
    in_eop       <= offered_eop;
    in_link      <= {owner[3] | owner[2], owner[3] | owner[1]};
  end

  // ------------------------------------------------------------------
  // Class queue and exit queue decisions
  // ------------------------------------------------------------------

  logic [ADDRESS_BITS-1:0]  write_pointer;
  logic [ADDRESS_BITS-1:0]  read_pointer;
  logic [ADDRESS_BITS:0]    stored;
  logic [ALLOC_BITS-1:0]    allocated;
  logic [CLASS_ENTRIES-1:0] tail;
  logic [CLASS_ENTRIES-1:0] head;
  logic [CLASS_ENTRIES-1:0] ready;
  logic                     fill_valid;
  logic [CLASS_ENTRIES-1:0] fill_entry;
  logic [CLASS_ENTRIES-1:0] send_entry;
  logic                     exit_free;
  logic                     bypass;
  logic                     write;
  logic                     read;
  logic [CLASS_ENTRIES-1:0] load;

  // A bypass is held off in the cycle after a read, because both would
  // fill the exit queue in the same cycle.
  assign bypass    = in_valid & (stored == '0) & ~fill_valid & exit_free;
  assign write     = in_valid & ~bypass;
  assign read      = (stored != '0) & exit_free;
  assign send      = |(ready & head) & fabric_credit_available;
  assign load      = (bypass ? tail : '0) | (fill_valid ? fill_entry : '0);

  // A single entry is also free in the cycle it is sent. Without this a
  // word that follows the previous one of its class directly would go
  // through the class queue and arrive two cycles late.
  if (CLASS_ENTRIES == 1) begin : g_exit_single
    assign exit_free = (allocated == '0) | send;
  end else begin : g_exit_free
    assign exit_free = allocated != ALLOC_BITS'(CLASS_ENTRIES);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
      allocated     <= '0;
      tail          <= CLASS_ENTRIES'(1);
      head          <= CLASS_ENTRIES'(1);
      ready         <= '0;
      fill_valid    <= 1'b0;
      fill_entry    <= '0;
      send_entry    <= '0;
    end else begin
      write_pointer <= write_pointer + ADDRESS_BITS'(write);
      read_pointer  <= read_pointer + ADDRESS_BITS'(read);
      stored        <= stored + (ADDRESS_BITS + 1)'(write) - (ADDRESS_BITS + 1)'(read);
      allocated     <= allocated + ALLOC_BITS'(bypass | read) - ALLOC_BITS'(send);
      if (bypass || read) begin
        tail <= (tail << 1) | (tail >> (CLASS_ENTRIES - 1));
      end
      if (send) begin
        head <= (head << 1) | (head >> (CLASS_ENTRIES - 1));
      end
      ready         <= (ready & ~(send ? head : '0)) | load;
      fill_valid    <= read;
      fill_entry    <= tail;
      send_entry    <= send ? head : '0;
    end
  end

  // ------------------------------------------------------------------
  // Word marks
  // ------------------------------------------------------------------

  logic [META_BITS-1:0] stored_meta;
  logic [META_BITS-1:0] fill_meta;
  logic [META_BITS-1:0] leave_meta;

  word_meta_store #(
    .WIDTH (META_BITS)
  ) u_meta_store (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .write_enable  (write),
    .write_address (write_pointer),
    .write_data    ({in_link, in_eop, in_sop, in_slot_last}),
    .read_address  (read_pointer),
    .read_data     (stored_meta)
  );

  // Marks are read in the read decision cycle, so that the exit queue
  // loads them from a register one cycle later
  always_ff @(posedge clk) begin
    fill_meta <= stored_meta;
  end

  assign leave_meta = bypass ? {in_link, in_eop, in_sop, in_slot_last} : fill_meta;

  // ------------------------------------------------------------------
  // Exit queue marks
  // ------------------------------------------------------------------

  logic [META_BITS-1:0] exit_meta [CLASS_ENTRIES];
  logic [META_BITS-1:0] sent_meta;

  for (genvar e = 0; e < CLASS_ENTRIES; e++) begin : g_entry
    logic                 entry_clock;
    logic [META_BITS-1:0] entry;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load[e]),
      .force_on    (rst),
      .test_enable (scan_en),
      .gclk        (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= leave_meta;
    end

    assign exit_meta[e] = entry;
  end

  // A single entry can be loaded by a bypass in the cycle it is sent,
  // one cycle before the lanes load its data. The marks of the sent word
  // are therefore kept in a register of their own.
  if (CLASS_ENTRIES == 1) begin : g_sent_single
    logic [META_BITS-1:0] held_meta;

    always_ff @(posedge clk) begin
      if (send) begin
        held_meta <= exit_meta[0];
      end
    end

    assign sent_meta = held_meta & {META_BITS{send_entry[0]}};
  end else begin : g_sent
    always_comb begin
      sent_meta = '0;
      for (int e = 0; e < CLASS_ENTRIES; e++) begin
        sent_meta = sent_meta | (exit_meta[e] & {META_BITS{send_entry[e]}});
      end
    end
  end

  assign exit_valid      = |send_entry;
  assign exit_slot_valid = {sent_meta[1:0] == 2'd3, sent_meta[1:0] >= 2'd2, sent_meta[1:0] >= 2'd1, 1'b1};
  assign exit_sop        = sent_meta[5:2];
  assign exit_eop        = sent_meta[9:6];
  assign exit_link       = sent_meta[11:10];

  // ------------------------------------------------------------------
  // Class credits
  // ------------------------------------------------------------------

  class_credit u_credit (
    .clk             (clk),
    .rst             (rst),
    .word_valid      (in_valid),
    .word_link       (in_link),
    .leave_valid     (bypass | fill_valid),
    .leave_slot_last (leave_meta[1:0]),
    .leave_sop       (leave_meta[5:2]),
    .leave_eop       (leave_meta[9:6]),
    .leave_link      (leave_meta[11:10]),
    .giveback_valid  (giveback_valid),
    .giveback_count  (giveback_count),
    .class_credit    (class_credit)
  );

  // ------------------------------------------------------------------
  // Lane control
  // ------------------------------------------------------------------

  assign write_enable     = write;
  assign write_address    = write_pointer;
  assign read_enable      = read;
  assign read_address     = read_pointer;
  assign entry_load       = load;
  assign entry_from_write = bypass;
  assign entry_send       = send ? head : '0;

endmodule
