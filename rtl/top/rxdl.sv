// ----------------------------------------------------------------------
// rxdl.sv
// Top level of Barberry-RXDL
// ----------------------------------------------------------------------

module rxdl
  import rxdl_pkg::LINKS, rxdl_pkg::WORD_BITS;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  // The top's own scan inputs are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [44:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [44:0]  scan_out,
  input  logic         pcs0_valid,
  input  logic [7:0]   pcs0_kind,
  input  logic [511:0] pcs0_data,
  input  logic         pcs1_valid,
  input  logic [7:0]   pcs1_kind,
  input  logic [511:0] pcs1_data,
  input  logic         pcs2_valid,
  input  logic [7:0]   pcs2_kind,
  input  logic [511:0] pcs2_data,
  input  logic         pcs3_valid,
  input  logic [7:0]   pcs3_kind,
  input  logic [511:0] pcs3_data,
  output logic         tx0_ack_valid,
  output logic [7:0]   tx0_ack_seq,
  output logic         tx0_replay_req,
  output logic [7:0]   tx0_replay_seq,
  output logic         tx0_init_req,
  output logic         tx0_hold_credit,
  output logic [11:0]  tx0_class_credit,
  output logic         tx0_remote_valid,
  output logic [63:0]  tx0_remote,
  output logic         tx1_ack_valid,
  output logic [7:0]   tx1_ack_seq,
  output logic         tx1_replay_req,
  output logic [7:0]   tx1_replay_seq,
  output logic         tx1_init_req,
  output logic         tx1_hold_credit,
  output logic [11:0]  tx1_class_credit,
  output logic         tx1_remote_valid,
  output logic [63:0]  tx1_remote,
  output logic         tx2_ack_valid,
  output logic [7:0]   tx2_ack_seq,
  output logic         tx2_replay_req,
  output logic [7:0]   tx2_replay_seq,
  output logic         tx2_init_req,
  output logic         tx2_hold_credit,
  output logic [11:0]  tx2_class_credit,
  output logic         tx2_remote_valid,
  output logic [63:0]  tx2_remote,
  output logic         tx3_ack_valid,
  output logic [7:0]   tx3_ack_seq,
  output logic         tx3_replay_req,
  output logic [7:0]   tx3_replay_seq,
  output logic         tx3_init_req,
  output logic         tx3_hold_credit,
  output logic [11:0]  tx3_class_credit,
  output logic         tx3_remote_valid,
  output logic [63:0]  tx3_remote,
  output logic         fab0_valid,
  output logic [511:0] fab0_data,
  output logic [63:0]  fab0_parity,
  output logic [3:0]   fab0_slot_valid,
  output logic [3:0]   fab0_sop,
  output logic [3:0]   fab0_eop,
  output logic [1:0]   fab0_link,
  output logic         fab0_ready,
  input  logic         fab0_credit,
  output logic         fab1_valid,
  output logic [511:0] fab1_data,
  output logic [63:0]  fab1_parity,
  output logic [3:0]   fab1_slot_valid,
  output logic [3:0]   fab1_sop,
  output logic [3:0]   fab1_eop,
  output logic [1:0]   fab1_link,
  output logic         fab1_ready,
  input  logic         fab1_credit,
  output logic         fab2_valid,
  output logic [511:0] fab2_data,
  output logic [63:0]  fab2_parity,
  output logic [3:0]   fab2_slot_valid,
  output logic [3:0]   fab2_sop,
  output logic [3:0]   fab2_eop,
  output logic [1:0]   fab2_link,
  output logic         fab2_ready,
  input  logic         fab2_credit,
  output logic         fab3_valid,
  output logic [511:0] fab3_data,
  output logic [63:0]  fab3_parity,
  output logic [3:0]   fab3_slot_valid,
  output logic [3:0]   fab3_sop,
  output logic [3:0]   fab3_eop,
  output logic [1:0]   fab3_link,
  output logic         fab3_ready,
  input  logic         fab3_credit,
  input  logic         ring_in_valid,
  input  logic         ring_in_first,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_first,
  output logic [15:0]  ring_out_data
);

  // Station widths
  localparam int SQ_PULSES       = 7;
  localparam int SQ_DATA         = 608;
  localparam int QS_PULSES       = 16;
  localparam int QS_DATA         = 4;
  localparam int TRANSMIT_PULSES = 16;
  localparam int TRANSMIT_DATA   = 81;
  localparam int EVENT_PULSES    = 20;
  localparam int EVENT_DATA      = 8;

  // Resets
  logic [3:0]                      slice_rst;
  logic                            queue_rst;
  logic [3:0]                      station_rst;
  logic                            transmit_rst;
  logic                            node_rst;
  logic                            ring_rst;

  // Slice to queue, slice side
  logic [3:0]                      slice_sq_valid;
  logic [3:0][1:0]                 slice_sq_class;
  logic [3:0][WORD_BITS-1:0]       slice_sq_data;
  logic [3:0][3:0]                 slice_sq_slot_valid;
  logic [3:0][3:0]                 slice_sq_sop;
  logic [3:0][3:0]                 slice_sq_eop;
  logic [3:0][3:0]                 slice_sq_release;
  logic [3:0]                      slice_sq_request_valid;
  logic [3:0][1:0]                 slice_sq_request_class;
  logic [3:0]                      slice_sq_giveback_valid;
  logic [3:0][15:0]                slice_sq_giveback;

  // Slice to queue, queue side
  logic [3:0]                      queue_sq_valid;
  logic [3:0][1:0]                 queue_sq_class;
  logic [3:0][WORD_BITS-1:0]       queue_sq_data;
  logic [3:0][3:0]                 queue_sq_slot_valid;
  logic [3:0][3:0]                 queue_sq_sop;
  logic [3:0][3:0]                 queue_sq_eop;
  logic [3:0][3:0]                 queue_sq_release;
  logic [3:0]                      queue_sq_request_valid;
  logic [3:0][1:0]                 queue_sq_request_class;
  logic [3:0]                      queue_sq_giveback_valid;
  logic [3:0][15:0]                queue_sq_giveback;

  // Queue to slice
  logic [3:0][3:0]                 queue_qs_grant;
  logic [3:0][3:0]                 queue_qs_yield;
  logic [3:0][11:0]                queue_qs_class_credit;
  logic [3:0][3:0]                 slice_qs_grant;
  logic [3:0][3:0]                 slice_qs_yield;
  logic [3:0][11:0]                slice_qs_class_credit;

  // Transmit link layer
  logic [3:0]                      slice_tx_ack_valid;
  logic [3:0][7:0]                 slice_tx_ack_seq;
  logic [3:0]                      slice_tx_replay_req;
  logic [3:0][7:0]                 slice_tx_replay_seq;
  logic [3:0]                      slice_tx_init_req;
  logic [3:0]                      slice_tx_hold_credit;
  logic [3:0][11:0]                slice_tx_class_credit;
  logic [3:0]                      slice_tx_remote_valid;
  logic [3:0][63:0]                slice_tx_remote;
  logic [3:0][TRANSMIT_PULSES-1:0] transmit_pulse;
  logic [3:0][TRANSMIT_DATA-1:0]   transmit_data;

  // Events
  logic [3:0]                      slice_evt_group_ok;
  logic [3:0]                      slice_evt_crc_error;
  logic [3:0]                      slice_evt_seq_error;
  logic [3:0]                      slice_evt_replay;
  logic [3:0]                      slice_evt_init_done;
  logic [3:0]                      slice_evt_replay_wait;
  logic [3:0]                      queue_evt_word;
  logic [3:0]                      event_group_ok;
  logic [3:0]                      event_crc_error;
  logic [3:0]                      event_seq_error;
  logic [3:0]                      event_replay;
  logic [3:0]                      event_word;
  logic [3:0]                      event_init_done;
  logic [3:0]                      event_replay_wait;

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  reset_ctrl u_reset_ctrl (
    .clk          (clk),
    .rst_n        (rst_n),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .test_mode    (test_mode),
    .slice_rst    (slice_rst),
    .queue_rst    (queue_rst),
    .station_rst  (station_rst),
    .transmit_rst (transmit_rst),
    .node_rst     (node_rst),
    .ring_rst     (ring_rst)
  );

  // ------------------------------------------------------------------
  // Link slices
  // ------------------------------------------------------------------

  rxdl_slice u_slice0 (
    .clk               (clk),
    .rst               (slice_rst[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:0]),
    .scan_out          (scan_out[7:0]),
    .pcs_valid         (pcs0_valid),
    .pcs_kind          (pcs0_kind),
    .pcs_data          (pcs0_data),
    .tx_ack_valid      (slice_tx_ack_valid[0]),
    .tx_ack_seq        (slice_tx_ack_seq[0]),
    .tx_replay_req     (slice_tx_replay_req[0]),
    .tx_replay_seq     (slice_tx_replay_seq[0]),
    .tx_init_req       (slice_tx_init_req[0]),
    .tx_hold_credit    (slice_tx_hold_credit[0]),
    .tx_class_credit   (slice_tx_class_credit[0]),
    .tx_remote_valid   (slice_tx_remote_valid[0]),
    .tx_remote         (slice_tx_remote[0]),
    .sq_valid          (slice_sq_valid[0]),
    .sq_class          (slice_sq_class[0]),
    .sq_data           (slice_sq_data[0]),
    .sq_slot_valid     (slice_sq_slot_valid[0]),
    .sq_sop            (slice_sq_sop[0]),
    .sq_eop            (slice_sq_eop[0]),
    .sq_release        (slice_sq_release[0]),
    .sq_request_valid  (slice_sq_request_valid[0]),
    .sq_request_class  (slice_sq_request_class[0]),
    .sq_giveback_valid (slice_sq_giveback_valid[0]),
    .sq_giveback       (slice_sq_giveback[0]),
    .qs_grant          (slice_qs_grant[0]),
    .qs_yield          (slice_qs_yield[0]),
    .qs_class_credit   (slice_qs_class_credit[0]),
    .evt_group_ok      (slice_evt_group_ok[0]),
    .evt_crc_error     (slice_evt_crc_error[0]),
    .evt_seq_error     (slice_evt_seq_error[0]),
    .evt_replay        (slice_evt_replay[0]),
    .evt_init_done     (slice_evt_init_done[0]),
    .evt_replay_wait   (slice_evt_replay_wait[0])
  );

  rxdl_slice u_slice1 (
    .clk               (clk),
    .rst               (slice_rst[1]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:8]),
    .scan_out          (scan_out[15:8]),
    .pcs_valid         (pcs1_valid),
    .pcs_kind          (pcs1_kind),
    .pcs_data          (pcs1_data),
    .tx_ack_valid      (slice_tx_ack_valid[1]),
    .tx_ack_seq        (slice_tx_ack_seq[1]),
    .tx_replay_req     (slice_tx_replay_req[1]),
    .tx_replay_seq     (slice_tx_replay_seq[1]),
    .tx_init_req       (slice_tx_init_req[1]),
    .tx_hold_credit    (slice_tx_hold_credit[1]),
    .tx_class_credit   (slice_tx_class_credit[1]),
    .tx_remote_valid   (slice_tx_remote_valid[1]),
    .tx_remote         (slice_tx_remote[1]),
    .sq_valid          (slice_sq_valid[1]),
    .sq_class          (slice_sq_class[1]),
    .sq_data           (slice_sq_data[1]),
    .sq_slot_valid     (slice_sq_slot_valid[1]),
    .sq_sop            (slice_sq_sop[1]),
    .sq_eop            (slice_sq_eop[1]),
    .sq_release        (slice_sq_release[1]),
    .sq_request_valid  (slice_sq_request_valid[1]),
    .sq_request_class  (slice_sq_request_class[1]),
    .sq_giveback_valid (slice_sq_giveback_valid[1]),
    .sq_giveback       (slice_sq_giveback[1]),
    .qs_grant          (slice_qs_grant[1]),
    .qs_yield          (slice_qs_yield[1]),
    .qs_class_credit   (slice_qs_class_credit[1]),
    .evt_group_ok      (slice_evt_group_ok[1]),
    .evt_crc_error     (slice_evt_crc_error[1]),
    .evt_seq_error     (slice_evt_seq_error[1]),
    .evt_replay        (slice_evt_replay[1]),
    .evt_init_done     (slice_evt_init_done[1]),
    .evt_replay_wait   (slice_evt_replay_wait[1])
  );

  rxdl_slice u_slice2 (
    .clk               (clk),
    .rst               (slice_rst[2]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[23:16]),
    .scan_out          (scan_out[23:16]),
    .pcs_valid         (pcs2_valid),
    .pcs_kind          (pcs2_kind),
    .pcs_data          (pcs2_data),
    .tx_ack_valid      (slice_tx_ack_valid[2]),
    .tx_ack_seq        (slice_tx_ack_seq[2]),
    .tx_replay_req     (slice_tx_replay_req[2]),
    .tx_replay_seq     (slice_tx_replay_seq[2]),
    .tx_init_req       (slice_tx_init_req[2]),
    .tx_hold_credit    (slice_tx_hold_credit[2]),
    .tx_class_credit   (slice_tx_class_credit[2]),
    .tx_remote_valid   (slice_tx_remote_valid[2]),
    .tx_remote         (slice_tx_remote[2]),
    .sq_valid          (slice_sq_valid[2]),
    .sq_class          (slice_sq_class[2]),
    .sq_data           (slice_sq_data[2]),
    .sq_slot_valid     (slice_sq_slot_valid[2]),
    .sq_sop            (slice_sq_sop[2]),
    .sq_eop            (slice_sq_eop[2]),
    .sq_release        (slice_sq_release[2]),
    .sq_request_valid  (slice_sq_request_valid[2]),
    .sq_request_class  (slice_sq_request_class[2]),
    .sq_giveback_valid (slice_sq_giveback_valid[2]),
    .sq_giveback       (slice_sq_giveback[2]),
    .qs_grant          (slice_qs_grant[2]),
    .qs_yield          (slice_qs_yield[2]),
    .qs_class_credit   (slice_qs_class_credit[2]),
    .evt_group_ok      (slice_evt_group_ok[2]),
    .evt_crc_error     (slice_evt_crc_error[2]),
    .evt_seq_error     (slice_evt_seq_error[2]),
    .evt_replay        (slice_evt_replay[2]),
    .evt_init_done     (slice_evt_init_done[2]),
    .evt_replay_wait   (slice_evt_replay_wait[2])
  );

  rxdl_slice u_slice3 (
    .clk               (clk),
    .rst               (slice_rst[3]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[31:24]),
    .scan_out          (scan_out[31:24]),
    .pcs_valid         (pcs3_valid),
    .pcs_kind          (pcs3_kind),
    .pcs_data          (pcs3_data),
    .tx_ack_valid      (slice_tx_ack_valid[3]),
    .tx_ack_seq        (slice_tx_ack_seq[3]),
    .tx_replay_req     (slice_tx_replay_req[3]),
    .tx_replay_seq     (slice_tx_replay_seq[3]),
    .tx_init_req       (slice_tx_init_req[3]),
    .tx_hold_credit    (slice_tx_hold_credit[3]),
    .tx_class_credit   (slice_tx_class_credit[3]),
    .tx_remote_valid   (slice_tx_remote_valid[3]),
    .tx_remote         (slice_tx_remote[3]),
    .sq_valid          (slice_sq_valid[3]),
    .sq_class          (slice_sq_class[3]),
    .sq_data           (slice_sq_data[3]),
    .sq_slot_valid     (slice_sq_slot_valid[3]),
    .sq_sop            (slice_sq_sop[3]),
    .sq_eop            (slice_sq_eop[3]),
    .sq_release        (slice_sq_release[3]),
    .sq_request_valid  (slice_sq_request_valid[3]),
    .sq_request_class  (slice_sq_request_class[3]),
    .sq_giveback_valid (slice_sq_giveback_valid[3]),
    .sq_giveback       (slice_sq_giveback[3]),
    .qs_grant          (slice_qs_grant[3]),
    .qs_yield          (slice_qs_yield[3]),
    .qs_class_credit   (slice_qs_class_credit[3]),
    .evt_group_ok      (slice_evt_group_ok[3]),
    .evt_crc_error     (slice_evt_crc_error[3]),
    .evt_seq_error     (slice_evt_seq_error[3]),
    .evt_replay        (slice_evt_replay[3]),
    .evt_init_done     (slice_evt_init_done[3]),
    .evt_replay_wait   (slice_evt_replay_wait[3])
  );

  // ------------------------------------------------------------------
  // Station row
  // ------------------------------------------------------------------

  for (genvar link = 0; link < LINKS; link++) begin : g_station
    station #(
      .PULSE_WIDTH (SQ_PULSES),
      .DATA_WIDTH  (SQ_DATA)
    ) u_sq_station (
      .clk       (clk),
      .rst       (station_rst[link]),
      .pulse_in  ({slice_sq_release[link], slice_sq_giveback_valid[link], slice_sq_request_valid[link], slice_sq_valid[link]}),
      .data_in   ({slice_sq_giveback[link], slice_sq_request_class[link], slice_sq_eop[link], slice_sq_sop[link], slice_sq_slot_valid[link], slice_sq_class[link], slice_sq_data[link]}),
      .pulse_out ({queue_sq_release[link], queue_sq_giveback_valid[link], queue_sq_request_valid[link], queue_sq_valid[link]}),
      .data_out  ({queue_sq_giveback[link], queue_sq_request_class[link], queue_sq_eop[link], queue_sq_sop[link], queue_sq_slot_valid[link], queue_sq_class[link], queue_sq_data[link]})
    );

    station #(
      .PULSE_WIDTH (QS_PULSES),
      .DATA_WIDTH  (QS_DATA)
    ) u_qs_station (
      .clk       (clk),
      .rst       (station_rst[link]),
      .pulse_in  ({queue_qs_class_credit[link], queue_qs_grant[link]}),
      .data_in   (queue_qs_yield[link]),
      .pulse_out ({slice_qs_class_credit[link], slice_qs_grant[link]}),
      .data_out  (slice_qs_yield[link])
    );
  end

  // ------------------------------------------------------------------
  // Queue partition
  // ------------------------------------------------------------------

  rxdl_queue u_queue (
    .clk                (clk),
    .rst                (queue_rst),
    .scan_en            (scan_en),
    .scan_in            (scan_in[39:32]),
    .scan_out           (scan_out[39:32]),
    .fab0_valid         (fab0_valid),
    .fab0_data          (fab0_data),
    .fab0_parity        (fab0_parity),
    .fab0_slot_valid    (fab0_slot_valid),
    .fab0_sop           (fab0_sop),
    .fab0_eop           (fab0_eop),
    .fab0_link          (fab0_link),
    .fab0_ready         (fab0_ready),
    .fab0_credit        (fab0_credit),
    .fab1_valid         (fab1_valid),
    .fab1_data          (fab1_data),
    .fab1_parity        (fab1_parity),
    .fab1_slot_valid    (fab1_slot_valid),
    .fab1_sop           (fab1_sop),
    .fab1_eop           (fab1_eop),
    .fab1_link          (fab1_link),
    .fab1_ready         (fab1_ready),
    .fab1_credit        (fab1_credit),
    .fab2_valid         (fab2_valid),
    .fab2_data          (fab2_data),
    .fab2_parity        (fab2_parity),
    .fab2_slot_valid    (fab2_slot_valid),
    .fab2_sop           (fab2_sop),
    .fab2_eop           (fab2_eop),
    .fab2_link          (fab2_link),
    .fab2_ready         (fab2_ready),
    .fab2_credit        (fab2_credit),
    .fab3_valid         (fab3_valid),
    .fab3_data          (fab3_data),
    .fab3_parity        (fab3_parity),
    .fab3_slot_valid    (fab3_slot_valid),
    .fab3_sop           (fab3_sop),
    .fab3_eop           (fab3_eop),
    .fab3_link          (fab3_link),
    .fab3_ready         (fab3_ready),
    .fab3_credit        (fab3_credit),
    .sq0_valid          (queue_sq_valid[0]),
    .sq0_class          (queue_sq_class[0]),
    .sq0_data           (queue_sq_data[0]),
    .sq0_slot_valid     (queue_sq_slot_valid[0]),
    .sq0_sop            (queue_sq_sop[0]),
    .sq0_eop            (queue_sq_eop[0]),
    .sq0_release        (queue_sq_release[0]),
    .sq0_request_valid  (queue_sq_request_valid[0]),
    .sq0_request_class  (queue_sq_request_class[0]),
    .sq0_giveback_valid (queue_sq_giveback_valid[0]),
    .sq0_giveback       (queue_sq_giveback[0]),
    .qs0_grant          (queue_qs_grant[0]),
    .qs0_yield          (queue_qs_yield[0]),
    .qs0_class_credit   (queue_qs_class_credit[0]),
    .sq1_valid          (queue_sq_valid[1]),
    .sq1_class          (queue_sq_class[1]),
    .sq1_data           (queue_sq_data[1]),
    .sq1_slot_valid     (queue_sq_slot_valid[1]),
    .sq1_sop            (queue_sq_sop[1]),
    .sq1_eop            (queue_sq_eop[1]),
    .sq1_release        (queue_sq_release[1]),
    .sq1_request_valid  (queue_sq_request_valid[1]),
    .sq1_request_class  (queue_sq_request_class[1]),
    .sq1_giveback_valid (queue_sq_giveback_valid[1]),
    .sq1_giveback       (queue_sq_giveback[1]),
    .qs1_grant          (queue_qs_grant[1]),
    .qs1_yield          (queue_qs_yield[1]),
    .qs1_class_credit   (queue_qs_class_credit[1]),
    .sq2_valid          (queue_sq_valid[2]),
    .sq2_class          (queue_sq_class[2]),
    .sq2_data           (queue_sq_data[2]),
    .sq2_slot_valid     (queue_sq_slot_valid[2]),
    .sq2_sop            (queue_sq_sop[2]),
    .sq2_eop            (queue_sq_eop[2]),
    .sq2_release        (queue_sq_release[2]),
    .sq2_request_valid  (queue_sq_request_valid[2]),
    .sq2_request_class  (queue_sq_request_class[2]),
    .sq2_giveback_valid (queue_sq_giveback_valid[2]),
    .sq2_giveback       (queue_sq_giveback[2]),
    .qs2_grant          (queue_qs_grant[2]),
    .qs2_yield          (queue_qs_yield[2]),
    .qs2_class_credit   (queue_qs_class_credit[2]),
    .sq3_valid          (queue_sq_valid[3]),
    .sq3_class          (queue_sq_class[3]),
    .sq3_data           (queue_sq_data[3]),
    .sq3_slot_valid     (queue_sq_slot_valid[3]),
    .sq3_sop            (queue_sq_sop[3]),
    .sq3_eop            (queue_sq_eop[3]),
    .sq3_release        (queue_sq_release[3]),
    .sq3_request_valid  (queue_sq_request_valid[3]),
    .sq3_request_class  (queue_sq_request_class[3]),
    .sq3_giveback_valid (queue_sq_giveback_valid[3]),
    .sq3_giveback       (queue_sq_giveback[3]),
    .qs3_grant          (queue_qs_grant[3]),
    .qs3_yield          (queue_qs_yield[3]),
    .qs3_class_credit   (queue_qs_class_credit[3]),
    .evt_word           (queue_evt_word)
  );

  // ------------------------------------------------------------------
  // Transmit registers in the west column
  // ------------------------------------------------------------------

  for (genvar link = 0; link < LINKS; link++) begin : g_transmit
    station #(
      .PULSE_WIDTH (TRANSMIT_PULSES),
      .DATA_WIDTH  (TRANSMIT_DATA)
    ) u_tx_station (
      .clk       (clk),
      .rst       (transmit_rst),
      .pulse_in  ({slice_tx_class_credit[link], slice_tx_remote_valid[link], slice_tx_hold_credit[link], slice_tx_replay_req[link], slice_tx_ack_valid[link]}),
      .data_in   ({slice_tx_init_req[link], slice_tx_remote[link], slice_tx_replay_seq[link], slice_tx_ack_seq[link]}),
      .pulse_out (transmit_pulse[link]),
      .data_out  (transmit_data[link])
    );
  end

  assign tx0_ack_valid    = transmit_pulse[0][0];
  assign tx0_replay_req   = transmit_pulse[0][1];
  assign tx0_hold_credit  = transmit_pulse[0][2];
  assign tx0_remote_valid = transmit_pulse[0][3];
  assign tx0_class_credit = transmit_pulse[0][15:4];
  assign tx0_ack_seq      = transmit_data[0][7:0];
  assign tx0_replay_seq   = transmit_data[0][15:8];
  assign tx0_remote       = transmit_data[0][79:16];
  assign tx0_init_req     = transmit_data[0][80];

  assign tx1_ack_valid    = transmit_pulse[1][0];
  assign tx1_replay_req   = transmit_pulse[1][1];
  assign tx1_hold_credit  = transmit_pulse[1][2];
  assign tx1_remote_valid = transmit_pulse[1][3];
  assign tx1_class_credit = transmit_pulse[1][15:4];
  assign tx1_ack_seq      = transmit_data[1][7:0];
  assign tx1_replay_seq   = transmit_data[1][15:8];
  assign tx1_remote       = transmit_data[1][79:16];
  assign tx1_init_req     = transmit_data[1][80];

  assign tx2_ack_valid    = transmit_pulse[2][0];
  assign tx2_replay_req   = transmit_pulse[2][1];
  assign tx2_hold_credit  = transmit_pulse[2][2];
  assign tx2_remote_valid = transmit_pulse[2][3];
  assign tx2_class_credit = transmit_pulse[2][15:4];
  assign tx2_ack_seq      = transmit_data[2][7:0];
  assign tx2_replay_seq   = transmit_data[2][15:8];
  assign tx2_remote       = transmit_data[2][79:16];
  assign tx2_init_req     = transmit_data[2][80];

  assign tx3_ack_valid    = transmit_pulse[3][0];
  assign tx3_replay_req   = transmit_pulse[3][1];
  assign tx3_hold_credit  = transmit_pulse[3][2];
  assign tx3_remote_valid = transmit_pulse[3][3];
  assign tx3_class_credit = transmit_pulse[3][15:4];
  assign tx3_ack_seq      = transmit_data[3][7:0];
  assign tx3_replay_seq   = transmit_data[3][15:8];
  assign tx3_remote       = transmit_data[3][79:16];
  assign tx3_init_req     = transmit_data[3][80];

  // ------------------------------------------------------------------
  // Ring node
  // ------------------------------------------------------------------

  // Events cross the die, so they are registered before the counters
  station #(
    .PULSE_WIDTH (EVENT_PULSES),
    .DATA_WIDTH  (EVENT_DATA)
  ) u_event_station (
    .clk       (clk),
    .rst       (node_rst),
    .pulse_in  ({queue_evt_word, slice_evt_replay, slice_evt_seq_error, slice_evt_crc_error, slice_evt_group_ok}),
    .data_in   ({slice_evt_replay_wait, slice_evt_init_done}),
    .pulse_out ({event_word, event_replay, event_seq_error, event_crc_error, event_group_ok}),
    .data_out  ({event_replay_wait, event_init_done})
  );

  ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .clk            (clk),
    .core_rst       (node_rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data),
    .group_ok       (event_group_ok),
    .crc_error      (event_crc_error),
    .seq_error      (event_seq_error),
    .replay         (event_replay),
    .word           (event_word),
    .init_done      (event_init_done),
    .replay_wait    (event_replay_wait)
  );

  // ------------------------------------------------------------------
  // Scan
  // ------------------------------------------------------------------

  // The top's own chains are stitched after synthesis and tied low
  // until then.
  assign scan_out[44:40] = '0;

endmodule
