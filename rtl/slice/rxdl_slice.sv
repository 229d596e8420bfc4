// ----------------------------------------------------------------------
// rxdl_slice.sv
// Link slice partition of Barberry-RXDL
// ----------------------------------------------------------------------

module rxdl_slice
  import rxdl_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            scan_en,
  // Scan chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]                      scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]                      scan_out,

  // PCS receive
  input  logic                            pcs_valid,
  input  logic [KIND_BITS-1:0]            pcs_kind,
  input  logic [DATA_BITS-1:0]            pcs_data,

  // Transmit link layer
  output logic                            tx_ack_valid,
  output logic [SEQ_BITS-1:0]             tx_ack_seq,
  output logic                            tx_replay_req,
  output logic [SEQ_BITS-1:0]             tx_replay_seq,
  output logic                            tx_init_req,
  output logic                            tx_hold_credit,
  output logic [CLASSES*CREDIT_BITS-1:0]  tx_class_credit,
  output logic                            tx_remote_valid,
  output logic [63:0]                     tx_remote,

  // Queue partition
  output logic                            sq_valid,
  output logic [1:0]                      sq_class,
  output logic [WORD_BITS-1:0]            sq_data,
  output logic [SLOTS-1:0]                sq_slot_valid,
  output logic [SLOTS-1:0]                sq_sop,
  output logic [SLOTS-1:0]                sq_eop,
  output logic [CLASSES-1:0]              sq_release,
  output logic                            sq_request_valid,
  output logic [1:0]                      sq_request_class,
  output logic                            sq_giveback_valid,
  output logic [15:0]                     sq_giveback,
  input  logic [CLASSES-1:0]              qs_grant,
  input  logic [CLASSES-1:0]              qs_yield,
  input  logic [CLASSES*CREDIT_BITS-1:0]  qs_class_credit,

  // Events
  output logic                            evt_group_ok,
  output logic                            evt_crc_error,
  output logic                            evt_seq_error,
  output logic                            evt_replay,
  output logic                            evt_init_done,
  output logic                            evt_replay_wait
);

  assign scan_out = '0;

  // Receive pipeline
  logic                                    in_valid;
  logic [KIND_BITS-1:0]                    in_kind;
  logic [DATA_BITS-1:0]                    in_data;
  logic [WORD_BITS-1:0]                    write_word;
  logic                                    write_valid;
  logic [SLOTS-1:0]                        write_flit;
  logic [SLOTS-1:0]                        write_sop;
  logic [SLOTS-1:0]                        write_eop;
  logic [SLOTS-1:0][1:0]                   write_class;
  logic                                    write_group_end;
  logic                                    write_group_error;
  logic                                    write_overflow;
  logic [31:0]                             partial;
  logic                                    crc_ok;

  // Verdict and returns
  logic                                    verdict_valid;
  logic                                    verdict_accept;
  logic                                    ack_valid;
  logic [SEQ_BITS-1:0]                     ack_seq;
  logic                                    replay_valid;
  logic [SEQ_BITS-1:0]                     replay_seq;
  logic                                    init_request;
  logic [63:0]                             remote;

  // Hold buffer read and headers
  logic [CLASSES-1:0][5:0]                 accept_flits;
  logic [CLASSES-1:0]                      space_ok;
  logic                                    read_fire;
  logic                                    read_free;
  logic [SLOTS-1:0]                        read_flit;
  logic [SLOTS-1:0]                        read_sop;
  logic [SLOTS-1:0]                        read_eop;
  logic [SLOTS-1:0][1:0]                   read_class;
  logic [WORD_BITS-1:0]                    read_data;
  logic [HOLD_ENTRIES-1:0]                 candidate;
  logic [HOLD_ENTRIES-1:0][SLOTS-1:0]      scan;
  logic [HOLD_ENTRIES-1:0][SLOTS-1:0][1:0] entry_class;
  logic [5:0]                              read_entry;
  logic [HOLD_ENTRIES-1:0]                 cover_entry;
  logic [SLOTS-1:0]                        cover_slots;
  logic [CLASSES-1:0][2:0]                 cover_add;

  // Class output queues and ownership
  logic [CLASSES-1:0]                      queue_write;
  logic [CLASSES-1:0][WORD_BITS-1:0]       queue_word;
  logic [CLASSES-1:0][SLOTS-1:0]           queue_slot_valid;
  logic [CLASSES-1:0][SLOTS-1:0]           queue_sop;
  logic [CLASSES-1:0][SLOTS-1:0]           queue_eop;
  logic [CLASSES-1:0][1:0]                 queue_count;
  logic [CLASSES-1:0]                      queue_nonempty;
  logic [CLASSES-1:0][WORD_BITS-1:0]       head_word;
  logic [CLASSES-1:0][SLOTS-1:0]           head_slot_valid;
  logic [CLASSES-1:0][SLOTS-1:0]           head_sop;
  logic [CLASSES-1:0][SLOTS-1:0]           head_eop;
  logic [CLASSES-1:0]                      send_now;
  logic [CLASSES-1:0]                      refill_urgent;
  logic [CLASSES-1:0]                      owned;
  logic [CLASSES-1:0]                      ownable;

  // Local reset register, the last of the three reset stages
  logic                                    local_rst;

  always_ff @(posedge clk) begin
    local_rst <= rst;
  end

  // ------------------------------------------------------------------
  // Receive band
  // ------------------------------------------------------------------

  pcs_rx u_pcs_rx (
    .clk        (clk),
    .rst        (local_rst),
    .pcs_valid  (pcs_valid),
    .pcs_kind   (pcs_kind),
    .pcs_data   (pcs_data),
    .in_valid   (in_valid),
    .in_kind    (in_kind),
    .in_data    (in_data),
    .write_word (write_word)
  );

  frame_check u_frame_check (
    .clk               (clk),
    .rst               (local_rst),
    .in_valid          (in_valid),
    .in_kind           (in_kind),
    .in_data           (in_data),
    .write_valid       (write_valid),
    .write_flit        (write_flit),
    .write_sop         (write_sop),
    .write_eop         (write_eop),
    .write_class       (write_class),
    .write_group_end   (write_group_end),
    .write_group_error (write_group_error)
  );

  crc_tree u_crc_tree (
    .clk     (clk),
    .in_kind (in_kind),
    .in_data (in_data),
    .partial (partial)
  );

  crc_group u_crc_group (
    .clk       (clk),
    .rst       (local_rst),
    .valid     (write_valid),
    .group_end (write_group_end),
    .partial   (partial),
    .crc_field (write_word[415:384]),
    .crc_ok    (crc_ok)
  );

  seq_check u_seq_check (
    .clk               (clk),
    .rst               (local_rst),
    .scan_en           (scan_en),
    .write_valid       (write_valid),
    .write_group_end   (write_group_end),
    .write_group_error (write_group_error),
    .write_overflow    (write_overflow),
    .crc_ok            (crc_ok),
    .control_flit      (write_word[DATA_BITS-1:DATA_BITS-FLIT_BITS]),
    .verdict_valid     (verdict_valid),
    .verdict_accept    (verdict_accept),
    .ack_valid         (ack_valid),
    .ack_seq           (ack_seq),
    .replay_valid      (replay_valid),
    .replay_seq        (replay_seq),
    .init_request      (init_request),
    .remote            (remote),
    .sq_giveback_valid (sq_giveback_valid),
    .sq_giveback       (sq_giveback),
    .evt_group_ok      (evt_group_ok),
    .evt_crc_error     (evt_crc_error),
    .evt_seq_error     (evt_seq_error),
    .evt_replay        (evt_replay),
    .evt_init_done     (evt_init_done),
    .evt_replay_wait   (evt_replay_wait)
  );

  // ------------------------------------------------------------------
  // Hold buffer and class requests
  // ------------------------------------------------------------------

  hold_buffer u_hold_buffer (
    .clk            (clk),
    .rst            (local_rst),
    .scan_en        (scan_en),
    .write_valid    (write_valid),
    .write_word     (write_word),
    .write_flit     (write_flit),
    .write_sop      (write_sop),
    .write_eop      (write_eop),
    .write_class    (write_class),
    .write_overflow (write_overflow),
    .verdict_valid  (verdict_valid),
    .verdict_accept (verdict_accept),
    .accept_flits   (accept_flits),
    .space_ok       (space_ok),
    .read_fire      (read_fire),
    .read_free      (read_free),
    .read_flit      (read_flit),
    .read_sop       (read_sop),
    .read_eop       (read_eop),
    .read_class     (read_class),
    .read_data      (read_data),
    .candidate      (candidate),
    .scan           (scan),
    .entry_class    (entry_class),
    .read_entry     (read_entry),
    .cover_entry    (cover_entry),
    .cover_slots    (cover_slots)
  );

  class_request u_class_request (
    .clk              (clk),
    .rst              (local_rst),
    .write_valid      (write_valid),
    .write_sop        (write_sop),
    .write_class      (write_class),
    .verdict_valid    (verdict_valid),
    .verdict_accept   (verdict_accept),
    .candidate        (candidate),
    .scan             (scan),
    .entry_class      (entry_class),
    .read_entry       (read_entry),
    .cover_entry      (cover_entry),
    .cover_slots      (cover_slots),
    .cover_add        (cover_add),
    .owned            (owned),
    .ownable          (ownable),
    .qs_grant         (qs_grant),
    .qs_yield         (qs_yield),
    .sq_request_valid (sq_request_valid),
    .sq_request_class (sq_request_class)
  );

  // ------------------------------------------------------------------
  // Output band
  // ------------------------------------------------------------------

  realign u_realign (
    .clk              (clk),
    .rst              (local_rst),
    .scan_en          (scan_en),
    .read_fire        (read_fire),
    .read_flit        (read_flit),
    .read_sop         (read_sop),
    .read_eop         (read_eop),
    .read_class       (read_class),
    .read_data        (read_data),
    .space_ok         (space_ok),
    .accept_valid     (verdict_accept),
    .accept_flits     (accept_flits),
    .cover_add        (cover_add),
    .qs_yield         (qs_yield),
    .queue_count      (queue_count),
    .send_now         (send_now),
    .refill_urgent    (refill_urgent),
    .queue_write      (queue_write),
    .queue_word       (queue_word),
    .queue_slot_valid (queue_slot_valid),
    .queue_sop        (queue_sop),
    .queue_eop        (queue_eop)
  );

  for (genvar c = 0; c < CLASSES; c++) begin : g_queue
    class_out_queue u_class_out_queue (
      .clk              (clk),
      .rst              (local_rst),
      .scan_en          (scan_en),
      .write            (queue_write[c]),
      .write_word       (queue_word[c]),
      .write_slot_valid (queue_slot_valid[c]),
      .write_sop        (queue_sop[c]),
      .write_eop        (queue_eop[c]),
      .pop              (send_now[c]),
      .nonempty         (queue_nonempty[c]),
      .count            (queue_count[c]),
      .head_word        (head_word[c]),
      .head_slot_valid  (head_slot_valid[c]),
      .head_sop         (head_sop[c]),
      .head_eop         (head_eop[c])
    );
  end

  word_sender u_word_sender (
    .clk              (clk),
    .rst              (local_rst),
    .scan_en          (scan_en),
    .queue_nonempty   (queue_nonempty),
    .queue_word       (head_word),
    .queue_slot_valid (head_slot_valid),
    .queue_sop        (head_sop),
    .queue_eop        (head_eop),
    .refill_urgent    (refill_urgent),
    .send_now         (send_now),
    .qs_grant         (qs_grant),
    .qs_yield         (qs_yield),
    .cover_add        (cover_add),
    .owned            (owned),
    .ownable          (ownable),
    .sq_valid         (sq_valid),
    .sq_class         (sq_class),
    .sq_data          (sq_data),
    .sq_slot_valid    (sq_slot_valid),
    .sq_sop           (sq_sop),
    .sq_eop           (sq_eop),
    .sq_release       (sq_release)
  );

  tx_return u_tx_return (
    .clk             (clk),
    .rst             (local_rst),
    .scan_en         (scan_en),
    .ack_valid       (ack_valid),
    .ack_seq         (ack_seq),
    .replay_valid    (replay_valid),
    .replay_seq      (replay_seq),
    .init_request    (init_request),
    .hold_credit     (read_free),
    .qs_class_credit (qs_class_credit),
    .remote          (remote),
    .tx_ack_valid    (tx_ack_valid),
    .tx_ack_seq      (tx_ack_seq),
    .tx_replay_req   (tx_replay_req),
    .tx_replay_seq   (tx_replay_seq),
    .tx_init_req     (tx_init_req),
    .tx_hold_credit  (tx_hold_credit),
    .tx_class_credit (tx_class_credit),
    .tx_remote_valid (tx_remote_valid),
    .tx_remote       (tx_remote)
  );

endmodule
