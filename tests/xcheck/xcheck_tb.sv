// ----------------------------------------------------------------------
// xcheck_tb.sv
// Known outputs and gated registers after reset
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module xcheck_tb;

  // ====================================================================
  // Settings
  // ====================================================================

  // The contract minimums are 16 clk and 4 ring_clk cycles. One more
  // rising edge of each clock is given, because the release is
  // asynchronous and a synchronizer may need a cycle more to see it.
  localparam int CORE_RESET_CYCLES = 16 + 1;
  localparam int RING_RESET_CYCLES = 4 + 1;

  // The core reset takes three clk edges to reach the partitions, so
  // their gates pass clk from the fourth reset cycle on. The check of
  // the gate clocks starts two cycles later.
  localparam int GATE_OPEN_CYCLE   = 6;

  localparam int CHECK_CYCLES      = 1200;
  localparam int GATED_CYCLES      = 200;
  localparam int TIMEOUT_CYCLES    = 4000;

  localparam int LINKS             = 4;
  localparam int CLASSES           = 4;

  // ====================================================================
  // Pins
  // ====================================================================

  logic         clk;
  logic         rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         scan_en;
  logic         test_mode;
  logic [44:0]  scan_in;
  logic [44:0]  scan_out;

  logic         pcs_valid       [LINKS];
  logic [7:0]   pcs_kind        [LINKS];
  logic [511:0] pcs_data        [LINKS];

  logic         tx_ack_valid    [LINKS];
  logic [7:0]   tx_ack_seq      [LINKS];
  logic         tx_replay_req   [LINKS];
  logic [7:0]   tx_replay_seq   [LINKS];
  logic         tx_init_req     [LINKS];
  logic         tx_hold_credit  [LINKS];
  logic [11:0]  tx_class_credit [LINKS];
  logic         tx_remote_valid [LINKS];
  logic [63:0]  tx_remote       [LINKS];

  logic         fab_valid       [CLASSES];
  logic [511:0] fab_data        [CLASSES];
  logic [63:0]  fab_parity      [CLASSES];
  logic [3:0]   fab_slot_valid  [CLASSES];
  logic [3:0]   fab_sop         [CLASSES];
  logic [3:0]   fab_eop         [CLASSES];
  logic [1:0]   fab_link        [CLASSES];
  logic         fab_ready       [CLASSES];
  logic         fab_credit      [CLASSES];

  logic         ring_in_valid;
  logic         ring_in_first;
  logic [15:0]  ring_in_data;
  logic         ring_out_valid;
  logic         ring_out_first;
  logic [15:0]  ring_out_data;

  // ====================================================================
  // Design under test
  // ====================================================================

  rxdl dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .pcs0_valid       (pcs_valid[0]),
    .pcs0_kind        (pcs_kind[0]),
    .pcs0_data        (pcs_data[0]),
    .pcs1_valid       (pcs_valid[1]),
    .pcs1_kind        (pcs_kind[1]),
    .pcs1_data        (pcs_data[1]),
    .pcs2_valid       (pcs_valid[2]),
    .pcs2_kind        (pcs_kind[2]),
    .pcs2_data        (pcs_data[2]),
    .pcs3_valid       (pcs_valid[3]),
    .pcs3_kind        (pcs_kind[3]),
    .pcs3_data        (pcs_data[3]),
    .tx0_ack_valid    (tx_ack_valid[0]),
    .tx0_ack_seq      (tx_ack_seq[0]),
    .tx0_replay_req   (tx_replay_req[0]),
    .tx0_replay_seq   (tx_replay_seq[0]),
    .tx0_init_req     (tx_init_req[0]),
    .tx0_hold_credit  (tx_hold_credit[0]),
    .tx0_class_credit (tx_class_credit[0]),
    .tx0_remote_valid (tx_remote_valid[0]),
    .tx0_remote       (tx_remote[0]),
    .tx1_ack_valid    (tx_ack_valid[1]),
    .tx1_ack_seq      (tx_ack_seq[1]),
    .tx1_replay_req   (tx_replay_req[1]),
    .tx1_replay_seq   (tx_replay_seq[1]),
    .tx1_init_req     (tx_init_req[1]),
    .tx1_hold_credit  (tx_hold_credit[1]),
    .tx1_class_credit (tx_class_credit[1]),
    .tx1_remote_valid (tx_remote_valid[1]),
    .tx1_remote       (tx_remote[1]),
    .tx2_ack_valid    (tx_ack_valid[2]),
    .tx2_ack_seq      (tx_ack_seq[2]),
    .tx2_replay_req   (tx_replay_req[2]),
    .tx2_replay_seq   (tx_replay_seq[2]),
    .tx2_init_req     (tx_init_req[2]),
    .tx2_hold_credit  (tx_hold_credit[2]),
    .tx2_class_credit (tx_class_credit[2]),
    .tx2_remote_valid (tx_remote_valid[2]),
    .tx2_remote       (tx_remote[2]),
    .tx3_ack_valid    (tx_ack_valid[3]),
    .tx3_ack_seq      (tx_ack_seq[3]),
    .tx3_replay_req   (tx_replay_req[3]),
    .tx3_replay_seq   (tx_replay_seq[3]),
    .tx3_init_req     (tx_init_req[3]),
    .tx3_hold_credit  (tx_hold_credit[3]),
    .tx3_class_credit (tx_class_credit[3]),
    .tx3_remote_valid (tx_remote_valid[3]),
    .tx3_remote       (tx_remote[3]),
    .fab0_valid       (fab_valid[0]),
    .fab0_data        (fab_data[0]),
    .fab0_parity      (fab_parity[0]),
    .fab0_slot_valid  (fab_slot_valid[0]),
    .fab0_sop         (fab_sop[0]),
    .fab0_eop         (fab_eop[0]),
    .fab0_link        (fab_link[0]),
    .fab0_ready       (fab_ready[0]),
    .fab0_credit      (fab_credit[0]),
    .fab1_valid       (fab_valid[1]),
    .fab1_data        (fab_data[1]),
    .fab1_parity      (fab_parity[1]),
    .fab1_slot_valid  (fab_slot_valid[1]),
    .fab1_sop         (fab_sop[1]),
    .fab1_eop         (fab_eop[1]),
    .fab1_link        (fab_link[1]),
    .fab1_ready       (fab_ready[1]),
    .fab1_credit      (fab_credit[1]),
    .fab2_valid       (fab_valid[2]),
    .fab2_data        (fab_data[2]),
    .fab2_parity      (fab_parity[2]),
    .fab2_slot_valid  (fab_slot_valid[2]),
    .fab2_sop         (fab_sop[2]),
    .fab2_eop         (fab_eop[2]),
    .fab2_link        (fab_link[2]),
    .fab2_ready       (fab_ready[2]),
    .fab2_credit      (fab_credit[2]),
    .fab3_valid       (fab_valid[3]),
    .fab3_data        (fab_data[3]),
    .fab3_parity      (fab_parity[3]),
    .fab3_slot_valid  (fab_slot_valid[3]),
    .fab3_sop         (fab_sop[3]),
    .fab3_eop         (fab_eop[3]),
    .fab3_link        (fab_link[3]),
    .fab3_ready       (fab_ready[3]),
    .fab3_credit      (fab_credit[3]),
    .ring_in_valid    (ring_in_valid),
    .ring_in_first    (ring_in_first),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_first   (ring_out_first),
    .ring_out_data    (ring_out_data)
  );

  // ====================================================================
  // Clocks
  // ====================================================================

  initial begin
    clk = 1'b0;
    forever begin
      #0.354 clk = 1'b1;
      #0.355 clk = 1'b0;
    end
  end

  // The ring clock starts off phase so that its edges never meet clk's
  initial begin
    ring_clk = 1'b0;
    #0.3;
    forever begin
      #2.0 ring_clk = 1'b1;
      #2.0 ring_clk = 1'b0;
    end
  end

  int cycle      = 0;
  int ring_cycle = 0;

  always @(posedge clk)      cycle      <= cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // ====================================================================
  // Idle inputs
  // ====================================================================

  initial begin
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = '0;
    ring_in_valid = 1'b0;
    ring_in_first = 1'b0;
    ring_in_data  = '0;
    for (int n = 0; n < LINKS; n++) begin
      pcs_valid[n] = 1'b0;
      pcs_kind[n]  = '0;
      pcs_data[n]  = '0;
    end
    for (int c = 0; c < CLASSES; c++) begin
      fab_credit[c] = 1'b0;
    end
  end

  // ====================================================================
  // Output checks
  // ====================================================================

  bit    core_checking = 1'b0;
  bit    ring_checking = 1'b0;
  bit    failed        = 1'b0;
  bit    reported [string];
  string phase         = "first reset";
  int    release_at    = 0;

  // Every name is reported once, at its first failure, so that a fault
  // case can look for the line of its own probe.
  task automatic report(string name, string text);
    failed = 1'b1;
    if (!reported.exists(name)) begin
      reported[name] = 1'b1;
      $display("XCHECK FAIL %s %s", name, text);
    end
  endtask

  task automatic check_port(bit unknown, string name);
    if (unknown) begin
      report(name, $sformatf("unknown at clk cycle %0d (%0d after the %s)",
                             cycle, cycle - release_at, phase));
    end
  endtask

  // Top-level control outputs
  //
  // Core outputs are sampled on the falling edge of clk, between updates.
  always @(negedge clk) begin
    if (core_checking) begin
      for (int n = 0; n < LINKS; n++) begin
        check_port($isunknown(tx_ack_valid[n]),    $sformatf("tx%0d_ack_valid", n));
        check_port($isunknown(tx_replay_req[n]),   $sformatf("tx%0d_replay_req", n));
        check_port($isunknown(tx_init_req[n]),     $sformatf("tx%0d_init_req", n));
        check_port($isunknown(tx_hold_credit[n]),  $sformatf("tx%0d_hold_credit", n));
        check_port($isunknown(tx_class_credit[n]), $sformatf("tx%0d_class_credit", n));
        check_port($isunknown(tx_remote_valid[n]), $sformatf("tx%0d_remote_valid", n));
      end
      for (int c = 0; c < CLASSES; c++) begin
        check_port($isunknown(fab_valid[c]),       $sformatf("fab%0d_valid", c));
        check_port($isunknown(fab_slot_valid[c]),  $sformatf("fab%0d_slot_valid", c));
        check_port($isunknown(fab_sop[c]),         $sformatf("fab%0d_sop", c));
        check_port($isunknown(fab_eop[c]),         $sformatf("fab%0d_eop", c));
        check_port($isunknown(fab_ready[c]),       $sformatf("fab%0d_ready", c));
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checking) begin
      check_port($isunknown(ring_out_valid), "ring_out_valid");
      check_port($isunknown(ring_out_first), "ring_out_first");
    end
  end

  // Partition outputs
  //
  // The partitions are hardened on their own, so their control ports must
  // be known as well. A register behind a clock gate shows here first,
  // because the stations and the valid bits mask it from the top pins.
  // The data ports sq_data, tx_remote and fab0_data come straight from
  // gated registers.
`define XCHECK_SLICE(N) \
      check_port($isunknown(dut.u_slice``N.sq_valid),          $sformatf("u_slice%0d.sq_valid", N)); \
      check_port($isunknown(dut.u_slice``N.sq_class),          $sformatf("u_slice%0d.sq_class", N)); \
      check_port($isunknown(dut.u_slice``N.sq_slot_valid),     $sformatf("u_slice%0d.sq_slot_valid", N)); \
      check_port($isunknown(dut.u_slice``N.sq_sop),            $sformatf("u_slice%0d.sq_sop", N)); \
      check_port($isunknown(dut.u_slice``N.sq_eop),            $sformatf("u_slice%0d.sq_eop", N)); \
      check_port($isunknown(dut.u_slice``N.sq_release),        $sformatf("u_slice%0d.sq_release", N)); \
      check_port($isunknown(dut.u_slice``N.sq_request_valid),  $sformatf("u_slice%0d.sq_request_valid", N)); \
      check_port($isunknown(dut.u_slice``N.sq_request_class),  $sformatf("u_slice%0d.sq_request_class", N)); \
      check_port($isunknown(dut.u_slice``N.sq_giveback_valid), $sformatf("u_slice%0d.sq_giveback_valid", N)); \
      check_port($isunknown(dut.u_slice``N.evt_group_ok),      $sformatf("u_slice%0d.evt_group_ok", N)); \
      check_port($isunknown(dut.u_slice``N.evt_crc_error),     $sformatf("u_slice%0d.evt_crc_error", N)); \
      check_port($isunknown(dut.u_slice``N.evt_seq_error),     $sformatf("u_slice%0d.evt_seq_error", N)); \
      check_port($isunknown(dut.u_slice``N.evt_replay),        $sformatf("u_slice%0d.evt_replay", N)); \
      check_port($isunknown(dut.u_slice``N.evt_init_done),     $sformatf("u_slice%0d.evt_init_done", N)); \
      check_port($isunknown(dut.u_slice``N.evt_replay_wait),   $sformatf("u_slice%0d.evt_replay_wait", N)); \
      check_port($isunknown(dut.u_slice``N.sq_data),           $sformatf("u_slice%0d.sq_data", N)); \
      check_port($isunknown(dut.u_slice``N.tx_remote),         $sformatf("u_slice%0d.tx_remote", N));

`define XCHECK_QUEUE(N) \
      check_port($isunknown(dut.u_queue.qs``N``_grant),        $sformatf("u_queue.qs%0d_grant", N)); \
      check_port($isunknown(dut.u_queue.qs``N``_yield),        $sformatf("u_queue.qs%0d_yield", N)); \
      check_port($isunknown(dut.u_queue.qs``N``_class_credit), $sformatf("u_queue.qs%0d_class_credit", N));

  always @(negedge clk) begin
    if (core_checking) begin
      `XCHECK_SLICE(0)
      `XCHECK_SLICE(1)
      `XCHECK_SLICE(2)
      `XCHECK_SLICE(3)
      `XCHECK_QUEUE(0)
      `XCHECK_QUEUE(1)
      `XCHECK_QUEUE(2)
      `XCHECK_QUEUE(3)
      check_port($isunknown(dut.u_queue.evt_word), "u_queue.evt_word");
      check_port($isunknown(dut.u_queue.fab0_data), "u_queue.fab0_data");
    end
  end

`undef XCHECK_SLICE
`undef XCHECK_QUEUE

  // ====================================================================
  // Clock gates
  // ====================================================================

  // One register behind each gate is checked with the control outputs.
  // The gates of the hold buffer's read data and of the queue lanes' exit
  // entries load register file data, which stays unknown until written.
  // The realign carry data and the slice output queue words are known
  // after the first unknown clock edge in the RTL, which loads known data
  // or takes no branch on an unknown select. The clock output of these
  // four gates is checked instead. It must pulse in every reset cycle
  // from GATE_OPEN_CYCLE on.
  //
  // The final netlists keep the flop and gate names of the RTL. Their
  // flops have only an inverted output.
`ifdef XCHECK_NETLIST
`define XCHECK_FLOP(flop) (flop.QN)
`else
`define XCHECK_FLOP(flop) (flop)
`endif

  logic [3:0] slice_mark_clock;
  logic [3:0] slice_carry_clock;
  logic [3:0] slice_entry;
  logic [3:0] slice_lane_clock;
  logic [3:0] slice_fields;
  logic [3:0] slice_data_clock;
  logic       queue_exit;
  logic       queue_meta;
  logic       queue_input;
  logic       queue_write;
  logic       queue_entry_clock;

`ifdef XCHECK_NETLIST
  assign slice_mark_clock[0]  = dut.u_slice0.\u_word_sender.u_mark_gate.u_icg .GCLK;
  assign slice_mark_clock[1]  = dut.u_slice1.\u_word_sender.u_mark_gate.u_icg .GCLK;
  assign slice_mark_clock[2]  = dut.u_slice2.\u_word_sender.u_mark_gate.u_icg .GCLK;
  assign slice_mark_clock[3]  = dut.u_slice3.\u_word_sender.u_mark_gate.u_icg .GCLK;
  assign slice_carry_clock[0] = dut.u_slice0.\u_realign.g_class[0].u_carry_gate.u_icg .GCLK;
  assign slice_carry_clock[1] = dut.u_slice1.\u_realign.g_class[0].u_carry_gate.u_icg .GCLK;
  assign slice_carry_clock[2] = dut.u_slice2.\u_realign.g_class[0].u_carry_gate.u_icg .GCLK;
  assign slice_carry_clock[3] = dut.u_slice3.\u_realign.g_class[0].u_carry_gate.u_icg .GCLK;
  assign slice_entry[0]       = `XCHECK_FLOP(dut.u_slice0.\g_queue[0].u_class_out_queue.g_entry[0].slot_valid[0]$_DFF_P_ );
  assign slice_entry[1]       = `XCHECK_FLOP(dut.u_slice1.\g_queue[0].u_class_out_queue.g_entry[0].slot_valid[0]$_DFF_P_ );
  assign slice_entry[2]       = `XCHECK_FLOP(dut.u_slice2.\g_queue[0].u_class_out_queue.g_entry[0].slot_valid[0]$_DFF_P_ );
  assign slice_entry[3]       = `XCHECK_FLOP(dut.u_slice3.\g_queue[0].u_class_out_queue.g_entry[0].slot_valid[0]$_DFF_P_ );
  assign slice_lane_clock[0]  = dut.u_slice0.\g_queue[0].u_class_out_queue.g_entry[0].g_lane[0].u_lane_gate.u_icg .GCLK;
  assign slice_lane_clock[1]  = dut.u_slice1.\g_queue[0].u_class_out_queue.g_entry[0].g_lane[0].u_lane_gate.u_icg .GCLK;
  assign slice_lane_clock[2]  = dut.u_slice2.\g_queue[0].u_class_out_queue.g_entry[0].g_lane[0].u_lane_gate.u_icg .GCLK;
  assign slice_lane_clock[3]  = dut.u_slice3.\g_queue[0].u_class_out_queue.g_entry[0].g_lane[0].u_lane_gate.u_icg .GCLK;
  assign slice_fields[0]      = `XCHECK_FLOP(dut.u_slice0.\u_seq_check.verdict_seq[0]$_DFF_P_ );
  assign slice_fields[1]      = `XCHECK_FLOP(dut.u_slice1.\u_seq_check.verdict_seq[0]$_DFF_P_ );
  assign slice_fields[2]      = `XCHECK_FLOP(dut.u_slice2.\u_seq_check.verdict_seq[0]$_DFF_P_ );
  assign slice_fields[3]      = `XCHECK_FLOP(dut.u_slice3.\u_seq_check.verdict_seq[0]$_DFF_P_ );
  assign slice_data_clock[0]  = dut.u_slice0.\u_hold_buffer.u_data_gate.u_icg .GCLK;
  assign slice_data_clock[1]  = dut.u_slice1.\u_hold_buffer.u_data_gate.u_icg .GCLK;
  assign slice_data_clock[2]  = dut.u_slice2.\u_hold_buffer.u_data_gate.u_icg .GCLK;
  assign slice_data_clock[3]  = dut.u_slice3.\u_hold_buffer.u_data_gate.u_icg .GCLK;
  assign queue_exit           = `XCHECK_FLOP(dut.u_queue.\g_class[0].u_ctrl.g_entry[0].entry[0]$_DFF_P_ );
  assign queue_meta           = `XCHECK_FLOP(dut.u_queue.\g_class[0].u_ctrl.u_meta_store.g_row[0].row[0]$_DFF_P_ );
  assign queue_input          = `XCHECK_FLOP(dut.u_queue.\g_lane[0].u_lane.g_class[0].input_word[0]$_DFF_P_ );
  assign queue_write          = `XCHECK_FLOP(dut.u_queue.\g_lane[0].u_lane.g_class[0].write_word[0]$_DFF_P_ );
  assign queue_entry_clock    = dut.u_queue.\g_lane[0].u_lane.g_class[0].g_entry[0].u_entry_gate.u_icg .GCLK;
`else
  assign slice_mark_clock[0]  = dut.u_slice0.u_word_sender.u_mark_gate.u_icg.GCLK;
  assign slice_mark_clock[1]  = dut.u_slice1.u_word_sender.u_mark_gate.u_icg.GCLK;
  assign slice_mark_clock[2]  = dut.u_slice2.u_word_sender.u_mark_gate.u_icg.GCLK;
  assign slice_mark_clock[3]  = dut.u_slice3.u_word_sender.u_mark_gate.u_icg.GCLK;
  assign slice_carry_clock[0] = dut.u_slice0.u_realign.g_class[0].u_carry_gate.u_icg.GCLK;
  assign slice_carry_clock[1] = dut.u_slice1.u_realign.g_class[0].u_carry_gate.u_icg.GCLK;
  assign slice_carry_clock[2] = dut.u_slice2.u_realign.g_class[0].u_carry_gate.u_icg.GCLK;
  assign slice_carry_clock[3] = dut.u_slice3.u_realign.g_class[0].u_carry_gate.u_icg.GCLK;
  assign slice_entry[0]       = dut.u_slice0.g_queue[0].u_class_out_queue.g_entry[0].slot_valid[0];
  assign slice_entry[1]       = dut.u_slice1.g_queue[0].u_class_out_queue.g_entry[0].slot_valid[0];
  assign slice_entry[2]       = dut.u_slice2.g_queue[0].u_class_out_queue.g_entry[0].slot_valid[0];
  assign slice_entry[3]       = dut.u_slice3.g_queue[0].u_class_out_queue.g_entry[0].slot_valid[0];
  assign slice_lane_clock[0]  = dut.u_slice0.g_queue[0].u_class_out_queue.g_entry[0].g_lane[0].u_lane_gate.u_icg.GCLK;
  assign slice_lane_clock[1]  = dut.u_slice1.g_queue[0].u_class_out_queue.g_entry[0].g_lane[0].u_lane_gate.u_icg.GCLK;
  assign slice_lane_clock[2]  = dut.u_slice2.g_queue[0].u_class_out_queue.g_entry[0].g_lane[0].u_lane_gate.u_icg.GCLK;
  assign slice_lane_clock[3]  = dut.u_slice3.g_queue[0].u_class_out_queue.g_entry[0].g_lane[0].u_lane_gate.u_icg.GCLK;
  assign slice_fields[0]      = dut.u_slice0.u_seq_check.verdict_seq[0];
  assign slice_fields[1]      = dut.u_slice1.u_seq_check.verdict_seq[0];
  assign slice_fields[2]      = dut.u_slice2.u_seq_check.verdict_seq[0];
  assign slice_fields[3]      = dut.u_slice3.u_seq_check.verdict_seq[0];
  assign slice_data_clock[0]  = dut.u_slice0.u_hold_buffer.u_data_gate.u_icg.GCLK;
  assign slice_data_clock[1]  = dut.u_slice1.u_hold_buffer.u_data_gate.u_icg.GCLK;
  assign slice_data_clock[2]  = dut.u_slice2.u_hold_buffer.u_data_gate.u_icg.GCLK;
  assign slice_data_clock[3]  = dut.u_slice3.u_hold_buffer.u_data_gate.u_icg.GCLK;
  assign queue_exit           = dut.u_queue.g_class[0].u_ctrl.g_entry[0].entry[0];
  assign queue_meta           = dut.u_queue.g_class[0].u_ctrl.u_meta_store.g_row[0].row[0];
  assign queue_input          = dut.u_queue.g_lane[0].u_lane.g_class[0].input_word[0];
  assign queue_write          = dut.u_queue.g_lane[0].u_lane.g_class[0].write_word[0];
  assign queue_entry_clock    = dut.u_queue.g_lane[0].u_lane.g_class[0].g_entry[0].u_entry_gate.u_icg.GCLK;
`endif

`undef XCHECK_FLOP

  // Gated registers
  //
  // The mark gate of the word sender is seen at sq_class and its lane
  // gates at sq_data, the remote gate at tx_remote and the queue lanes'
  // output gates at fab0_data. These ports are checked with the other
  // partition outputs after reset and with the registers at the start.
  task automatic check_gated_registers(bit after_reset);
    for (int n = 0; n < LINKS; n++) begin
      check_gated(slice_entry[n],  $sformatf("u_slice%0d.g_queue[0].u_class_out_queue.g_entry[0].slot_valid[0]", n), after_reset);
      check_gated(slice_fields[n], $sformatf("u_slice%0d.u_seq_check.verdict_seq[0]", n), after_reset);
    end
    check_gated(queue_exit,  "u_queue.g_class[0].u_ctrl.g_entry[0].entry[0]", after_reset);
    check_gated(queue_meta,  "u_queue.g_class[0].u_ctrl.u_meta_store.g_row[0].row[0]", after_reset);
    check_gated(queue_input, "u_queue.g_lane[0].u_lane.g_class[0].input_word[0]", after_reset);
    check_gated(queue_write, "u_queue.g_lane[0].u_lane.g_class[0].write_word[0]", after_reset);
  endtask

  task automatic check_gated(logic value, string name, bit after_reset);
    if (after_reset) begin
      check_port($isunknown(value), name);
    end else begin
      check_start($isunknown(value), name);
    end
  endtask

  // Before reset reaches the partitions every probe must be unknown, or
  // it would pass whether the gate opens or not.
  task automatic check_start(bit unknown, string name);
    if (!unknown) begin
      report(name, $sformatf("known at clk cycle %0d before reset reached it", cycle));
    end
  endtask

  always @(negedge clk) begin
    if (core_checking) begin
      check_gated_registers(1'b1);
    end
  end

  // Gate clocks in reset
  //
  // Sampled in the high phase of clk, where an open gate passes it.
  int reset_cycle = 0;

  always @(posedge clk) begin
    reset_cycle <= rst_n ? 0 : reset_cycle + 1;
  end

  task automatic check_open(logic gclk, string name);
    if (gclk !== 1'b1) begin
      report(name, $sformatf("closed in reset at clk cycle %0d (reset cycle %0d of the %s)",
                             cycle, reset_cycle, phase));
    end
  endtask

  always @(posedge clk) begin
    #0.1;
    if (!rst_n && reset_cycle >= GATE_OPEN_CYCLE) begin
      for (int n = 0; n < LINKS; n++) begin
        check_open(slice_carry_clock[n], $sformatf("u_slice%0d.u_realign.g_class[0].u_carry_gate", n));
        check_open(slice_data_clock[n],  $sformatf("u_slice%0d.u_hold_buffer.u_data_gate", n));
        check_open(slice_lane_clock[n],  $sformatf("u_slice%0d.g_queue[0].u_class_out_queue.g_entry[0].g_lane[0].u_lane_gate", n));
      end
      check_open(queue_entry_clock, "u_queue.g_lane[0].u_lane.g_class[0].g_entry[0].u_entry_gate");
    end
  end

  // A start without unknowns would make every later check vacuous. The
  // reset takes three clk edges to reach the leaves, so the transmit
  // outputs and the gated registers must still be unknown after the
  // first edge.
  initial begin
    @(negedge clk);
    check_start($isunknown(tx_ack_valid[0]), "tx_ack_valid0");
    check_gated_registers(1'b0);
`define XCHECK_START(N) \
    check_start($isunknown(dut.u_slice``N.sq_class),  $sformatf("u_slice%0d.sq_class", N)); \
    check_start($isunknown(dut.u_slice``N.sq_data),   $sformatf("u_slice%0d.sq_data", N)); \
    check_start($isunknown(dut.u_slice``N.tx_remote), $sformatf("u_slice%0d.tx_remote", N));
    `XCHECK_START(0)
    `XCHECK_START(1)
    `XCHECK_START(2)
    `XCHECK_START(3)
`undef XCHECK_START
    check_start($isunknown(dut.u_queue.fab0_data), "u_queue.fab0_data");
  end

  // ====================================================================
  // Sequence
  // ====================================================================

  // Both resets are asserted together and each is released on a falling
  // edge of its own clock once its length is reached.
  task automatic hold_resets();
    fork
      begin
        rst_n = 1'b0;
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        release_at    = cycle;
        core_checking = 1'b1;
      end
      begin
        ring_rst_n = 1'b0;
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_checking = 1'b1;
      end
    join
  endtask

  // The second reset is meant to find the gates closed
  task automatic check_closed(logic gclk, string name);
    if (gclk !== 1'b0) begin
      report(name, $sformatf("not closed at clk cycle %0d before the second reset", cycle));
    end
  endtask

  initial begin
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;

    // First reset from the unknown start
    hold_resets();
    $display("XCHECK first reset released at clk cycle %0d", release_at);
    repeat (CHECK_CYCLES) @(posedge clk);

    // Idle with every clock gate closed, then reset again
    phase = "idle run";
    release_at = cycle;
    repeat (GATED_CYCLES) @(posedge clk);
    #0.1;
    for (int n = 0; n < LINKS; n++) begin
      check_closed(slice_mark_clock[n],  $sformatf("u_slice%0d.u_word_sender.u_mark_gate", n));
      check_closed(slice_carry_clock[n], $sformatf("u_slice%0d.u_realign.g_class[0].u_carry_gate", n));
      check_closed(slice_data_clock[n],  $sformatf("u_slice%0d.u_hold_buffer.u_data_gate", n));
      check_closed(slice_lane_clock[n],  $sformatf("u_slice%0d.g_queue[0].u_class_out_queue.g_entry[0].g_lane[0].u_lane_gate", n));
    end
    check_closed(queue_entry_clock, "u_queue.g_lane[0].u_lane.g_class[0].g_entry[0].u_entry_gate");
    @(negedge clk);
    phase = "second reset";
    hold_resets();
    $display("XCHECK second reset released at clk cycle %0d", release_at);
    repeat (CHECK_CYCLES) @(posedge clk);

    @(negedge clk);
    if (failed) begin
      $error("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS %0d clk cycles checked after each reset, %0d idle",
               CHECK_CYCLES, GATED_CYCLES);
    end
    $finish;
  end

  initial begin
    #(TIMEOUT_CYCLES * 0.709);
    $error("XCHECK FAIL time-out at clk cycle %0d", cycle);
    $finish;
  end

endmodule
