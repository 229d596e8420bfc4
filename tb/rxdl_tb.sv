// ----------------------------------------------------------------------
// rxdl_tb.sv
// Self-checking top-level testbench of Barberry-RXDL
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module rxdl_tb;

  import rxdl_tb_pkg::*;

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

  real period_ns = 0.709;
  int  period_ps = 709;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.709;
    period_ps = int'(period_ns * 1000.0);
    clk = 1'b0;
    forever begin
      #(real'(period_ps / 2) / 1000.0) clk = 1'b1;
      #(real'(period_ps - period_ps / 2) / 1000.0) clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #0.3;
    forever begin
      #2.0 ring_clk = 1'b1;
      #2.0 ring_clk = 1'b0;
    end
  end

  // ====================================================================
  // Bench state
  // ====================================================================

  string  test_name = "workload";
  int     seed      = 1;

  int     cycle     = 0;
  int     ring_cycle = 0;

  FarTx   far    [LINKS];
  RefRx   ref_rx [LINKS];
  Fabric  fabric [CLASSES];
  Counter class_words [CLASSES];

  // Core reset timeline in pin cycles
  bit     core_up        = 0;
  int     reset_low_at   = 0;
  int     reset_high_at  = 1000000;

  // Scoreboard
  Packet  expect_packets [CLASSES][LINKS][$];
  int     flit_position  [CLASSES][LINKS];
  int     open_link      [CLASSES];
  int     delivered      [CLASSES];
  int     flits_delivered [CLASSES];
  int     hold_returned  [LINKS];
  logic [63:0] last_remote [LINKS];
  bit     remote_known   [LINKS];
  logic [7:0]  last_ack_seq    [LINKS];
  logic [7:0]  last_replay_seq [LINKS];
  bit     ack_known      [LINKS];
  bit     replay_known   [LINKS];

  // Measurements
  bit     measure_latency     = 0;
  int     max_ack_latency     = 0;
  int     max_first_word      = 0;
  int     latency_samples     = 0;
  int     transfers_at_pins   [LINKS];
  int     words_at_pins       [CLASSES];
  int     watch_link          = -1;
  int     watch_class         = -1;
  int     watch_latency       = 0;
  int     credit_peak         [LINKS][CLASSES];
  int     credits_returned    [LINKS][CLASSES];
  bit     class_sent          [LINKS][CLASSES];
  int     first_word_at       [CLASSES];
  int     first_word_latency  [CLASSES];
  int     first_word_class    [$];
  int     first_word_delay    [$];
  int     narrow_words        [CLASSES];
  bit     port_used           [CLASSES];

  // Replay requests at the pins, and links whose repeats a test judges
  int     replay_pulse_at  [LINKS][$];
  int     replay_pulse_seq [LINKS][$];
  bit     repeat_own_check [LINKS];

  // Status history for ring reads
  logic [7:0] status_history [1024];

  // Possible SCRATCH contents
  logic [31:0] scratch_values [$];

  // Scripted resets
  int     core_reset_pending = 0;
  int     core_reset_left    = 20;
  int     ring_reset_pending = 0;
  int     ring_reset_left    = 6;
  bit     restart_on_release = 0;
  bit     core_noise         = 0;
  bit     ring_noise         = 0;
  bit     ring_frame_on_release = 0;

  // Watchdog, counted from the start of each test
  int     cycle_limit      = 30000;
  int     test_start_cycle = 0;

  initial begin
    for (int l = 0; l < LINKS; l++) begin
      far[l]               = new(l);
      ref_rx[l]            = new(l);
      hold_returned[l]     = 0;
      last_remote[l]       = '0;
      remote_known[l]      = 0;
      last_ack_seq[l]      = '0;
      last_replay_seq[l]   = '0;
      ack_known[l]         = 0;
      replay_known[l]      = 0;
      transfers_at_pins[l] = 0;
      repeat_own_check[l]  = 0;
      pcs_valid[l]         = 1'b0;
      pcs_kind[l]          = '0;
      pcs_data[l]          = '0;
      for (int c = 0; c < CLASSES; c++) begin
        credit_peak[l][c]      = 0;
        credits_returned[l][c] = 0;
        class_sent[l][c]       = 0;
      end
    end
    for (int c = 0; c < CLASSES; c++) begin
      fabric[c]        = new(c);
      class_words[c]   = new();
      open_link[c]     = -1;
      delivered[c]     = 0;
      flits_delivered[c] = 0;
      words_at_pins[c] = 0;
      fab_credit[c]    = 1'b0;
      for (int l = 0; l < LINKS; l++)
        flit_position[c][l] = 0;
    end
    for (int i = 0; i < 1024; i++)
      status_history[i] = '0;
  end

  // ====================================================================
  // Core reset tracking
  // ====================================================================

  function automatic bit core_defined(int at);
    return core_up && at >= reset_high_at + 12;
  endfunction

  function automatic bit core_quiet(int at);
    return at >= reset_low_at + 12 && (!core_up || at < reset_high_at + 8);
  endfunction

  function automatic void core_reset_started(int at);
    scratch_values.delete();
    scratch_values.push_back(32'd0);
    for (int l = 0; l < LINKS; l++) begin
      ref_rx[l].reset(at - 12, at + 40);
      ref_rx[l].accepted_transfers = 0;
      hold_returned[l]   = 0;
      remote_known[l]    = 0;
      ack_known[l]       = 0;
      replay_known[l]    = 0;
      for (int c = 0; c < CLASSES; c++)
        class_sent[l][c] = 0;
    end
    for (int c = 0; c < CLASSES; c++) begin
      port_used[c] = 0;
      fabric[c].reset();
      class_words[c].reset(at - 12, at + 40);
      open_link[c] = -1;
      for (int l = 0; l < LINKS; l++) begin
        expect_packets[c][l].delete();
        flit_position[c][l] = 0;
      end
    end
  endfunction

  // ====================================================================
  // Transmit-side checks
  // ====================================================================

  function automatic void check_link(int l, int at);
    RefRx r;
    r = ref_rx[l];

    // Ack
    if (tx_ack_valid[l]) begin
      if (r.acks.size() == 0)
        fail($sformatf("cycle %0d tx%0d_ack_valid with no accepted group", at, l));
      else begin
        int latency;
        latency = at - r.acks[0].at;
        if (tx_ack_seq[l] != 8'(r.acks[0].seq))
          fail($sformatf("cycle %0d tx%0d_ack_seq %0d, expected %0d", at, l,
                         tx_ack_seq[l], r.acks[0].seq));
        if (latency < 1 || latency > 10)
          fail($sformatf("cycle %0d tx%0d ack latency %0d", at, l, latency));
        if (measure_latency && latency > max_ack_latency)
          max_ack_latency = latency;
        void'(r.acks.pop_front());
      end
      last_ack_seq[l] = tx_ack_seq[l];
      ack_known[l]    = 1;
    end else if (ack_known[l] && tx_ack_seq[l] !== last_ack_seq[l])
      fail($sformatf("cycle %0d tx%0d_ack_seq changed without ack_valid", at, l));
    if (r.acks.size() > 0 && at - r.acks[0].at > 10) begin
      fail($sformatf("cycle %0d tx%0d ack of seq %0d missing", at, l, r.acks[0].seq));
      void'(r.acks.pop_front());
    end

    // Remote field
    if (tx_remote_valid[l]) begin
      if (r.remotes.size() == 0)
        fail($sformatf("cycle %0d tx%0d_remote_valid with no accepted group", at, l));
      else begin
        int latency;
        latency = at - r.remotes[0].at;
        if (tx_remote[l] !== r.remotes[0].remote)
          fail($sformatf("cycle %0d tx%0d_remote %h, expected %h", at, l,
                         tx_remote[l], r.remotes[0].remote));
        if (latency < 1 || latency > 10)
          fail($sformatf("cycle %0d tx%0d remote latency %0d", at, l, latency));
        void'(r.remotes.pop_front());
      end
      last_remote[l]  = tx_remote[l];
      remote_known[l] = 1;
    end else if (remote_known[l] && tx_remote[l] !== last_remote[l])
      fail($sformatf("cycle %0d tx%0d_remote changed without remote_valid", at, l));
    if (r.remotes.size() > 0 && at - r.remotes[0].at > 10) begin
      fail($sformatf("cycle %0d tx%0d remote of seq %0d missing", at, l, r.remotes[0].seq));
      void'(r.remotes.pop_front());
    end

    // Replay requests
    if (tx_replay_req[l]) begin
      r.replays.add(at);
      replay_pulse_at[l].push_back(at);
      replay_pulse_seq[l].push_back(int'(tx_replay_seq[l]));
      if (r.init)
        fail($sformatf("cycle %0d tx%0d_replay_req during link init", at, l));
      else if (r.request_expected) begin
        if (tx_replay_seq[l] != 8'(r.request_seq))
          fail($sformatf("cycle %0d tx%0d_replay_seq %0d, expected %0d", at, l,
                         tx_replay_seq[l], r.request_seq));
        if (at - r.request_due < 1)
          fail($sformatf("cycle %0d tx%0d replay request too early", at, l));
        r.request_expected = 0;
        r.last_request     = at;
      end else if (repeat_own_check[l])
        r.last_request = at;
      else begin
        bit legal;
        legal = (r.replay_wait || r.wait_end_at > r.last_request + REPLAY_REPEAT) &&
                at - r.last_request == REPEAT_DELAY &&
                tx_replay_seq[l] == 8'(r.replay_wait ? r.expected_seq : (r.expected_seq + 255) % 256);
        if (!legal)
          fail($sformatf("cycle %0d tx%0d unexpected replay request seq %0d, %0d cycles after the last",
                         at, l, tx_replay_seq[l], at - r.last_request));
        r.last_request = at;
      end
      last_replay_seq[l] = tx_replay_seq[l];
      replay_known[l]    = 1;
    end else if (replay_known[l] && tx_replay_seq[l] !== last_replay_seq[l])
      fail($sformatf("cycle %0d tx%0d_replay_seq changed without replay_req", at, l));
    if (r.request_expected && at - r.request_due > 16) begin
      fail($sformatf("cycle %0d tx%0d replay request for seq %0d missing", at, l, r.request_seq));
      r.request_expected = 0;
      r.last_request     = at;
    end
    if (r.replay_wait && !r.request_expected && at - r.last_request > REPEAT_DELAY &&
        !repeat_own_check[l]) begin
      fail($sformatf("cycle %0d tx%0d repeated replay request missing", at, l));
      r.last_request = at;
    end

    // Init request level
    if (r.init) begin
      if (!tx_init_req[l])
        fail($sformatf("cycle %0d tx%0d_init_req low during link init", at, l));
    end else if (at - r.init_done_at > 16 && tx_init_req[l])
      fail($sformatf("cycle %0d tx%0d_init_req high after link init", at, l));

    // Hold credits
    if (tx_hold_credit[l]) begin
      hold_returned[l]++;
      if (hold_returned[l] > r.accepted_transfers)
        fail($sformatf("cycle %0d tx%0d hold credits %0d exceed transfers accepted %0d",
                       at, l, hold_returned[l], r.accepted_transfers));
    end
  endfunction

  // Pulses while the core is held in reset
  function automatic void check_link_quiet(int l, int at);
    if (tx_ack_valid[l] || tx_replay_req[l] || tx_hold_credit[l] ||
        tx_class_credit[l] != 0 || tx_remote_valid[l])
      fail($sformatf("cycle %0d tx%0d pulse during core reset", at, l));
  endfunction

  // Class credit accounting of the far ends
  function automatic void check_credit_totals(int at);
    for (int c = 0; c < CLASSES; c++) begin
      int total;
      total = 0;
      for (int l = 0; l < LINKS; l++) begin
        if (far[l].up) begin
          total += far[l].class_credits[c];
          if (far[l].class_credits[c] > credit_peak[l][c])
            credit_peak[l][c] = far[l].class_credits[c];
          if (far[l].class_credits[c] > LINK_MAXIMUM)
            fail($sformatf("cycle %0d link %0d holds %0d class %0d credits", at, l,
                           far[l].class_credits[c], c));
        end
      end
      if (total > QUEUE_WORDS)
        fail($sformatf("cycle %0d class %0d credits held by far ends %0d", at, c, total));
    end
  endfunction

  // ====================================================================
  // Class port checks
  // ====================================================================

  function automatic void check_word(int c, int at);
    int           l;
    int           slots;
    logic [3:0]   marks;
    logic [127:0] flit;

    l     = int'(fab_link[c]);
    marks = fab_slot_valid[c];
    case (marks)
      4'b0001: slots = 1;
      4'b0011: slots = 2;
      4'b0111: slots = 3;
      4'b1111: slots = 4;
      default: begin
        slots = 0;
        fail($sformatf("cycle %0d fab%0d_slot_valid %b", at, c, marks));
      end
    endcase
    for (int i = 0; i < 64; i++)
      if (fab_parity[c][i] !== ^fab_data[c][8*i +: 8]) begin
        fail($sformatf("cycle %0d fab%0d_parity bit %0d wrong", at, c, i));
        break;
      end
    for (int s = slots; s < 4; s++)
      if (fab_sop[c][s] || fab_eop[c][s])
        fail($sformatf("cycle %0d fab%0d sop or eop on empty slot %0d", at, c, s));
    if (slots > 0 && slots < 4 && !fab_eop[c][slots-1])
      fail($sformatf("cycle %0d fab%0d short word not ending a packet", at, c));
    if (open_link[c] >= 0 && open_link[c] != l)
      fail($sformatf("cycle %0d fab%0d word of link %0d inside a packet of link %0d",
                     at, c, l, open_link[c]));

    class_words[c].add(at);
    words_at_pins[c]++;
    if (slots < 3)
      narrow_words[c]++;
    for (int s = 0; s < slots; s++) begin
      Packet p;
      int    position;
      flit = fab_data[c][128*s +: 128];
      if (expect_packets[c][l].size() == 0) begin
        fail($sformatf("cycle %0d fab%0d slot %0d flit from link %0d not expected", at, c, s, l));
        return;
      end
      p        = expect_packets[c][l][0];
      position = flit_position[c][l];
      if (flit !== p.flit[position])
        fail($sformatf("cycle %0d fab%0d slot %0d link %0d packet %0d flit %0d data %h, expected %h",
                       at, c, s, l, p.serial, position, flit, p.flit[position]));
      if (fab_sop[c][s] !== (position == 0))
        fail($sformatf("cycle %0d fab%0d slot %0d sop %b at flit %0d", at, c, s,
                       fab_sop[c][s], position));
      if (fab_eop[c][s] !== (position == p.flit.size() - 1))
        fail($sformatf("cycle %0d fab%0d slot %0d eop %b at flit %0d of %0d", at, c, s,
                       fab_eop[c][s], position, p.flit.size()));
      if (position == 0) begin
        int latency;
        latency               = at - p.accepted_at;
        first_word_at[c]      = at;
        first_word_class.push_back(c);
        first_word_delay.push_back(latency);
        first_word_latency[c] = latency;
        if (measure_latency) begin
          latency_samples++;
          if (latency > max_first_word)
            max_first_word = latency;
          if (latency > 22)
            fail($sformatf("cycle %0d fab%0d first word latency %0d", at, c, latency));
        end
        if (l == watch_link && c == watch_class && latency > watch_latency)
          watch_latency = latency;
      end
      open_link[c] = l;
      flits_delivered[c]++;
      if (position == p.flit.size() - 1) begin
        void'(expect_packets[c][l].pop_front());
        flit_position[c][l] = 0;
        open_link[c]        = -1;
        delivered[c]++;
      end else
        flit_position[c][l] = position + 1;
    end
  endfunction

  // ====================================================================
  // Core clock cycle
  // ====================================================================

  always @(posedge clk) begin : core_cycle
    int       at;
    tx_view_t view;
    cycle = cycle + 1;
    at    = cycle - 1;

    // Scripted core reset, driven on this edge
    if (core_reset_pending > 0) begin
      rst_n           <= 1'b0;
      core_reset_left  = core_reset_pending;
      core_reset_pending = 0;
    end else if (core_reset_left > 0) begin
      core_reset_left--;
      if (core_reset_left == 0) begin
        rst_n        <= 1'b1;
        reset_high_at = cycle;
        if (restart_on_release) begin
          restart_on_release = 0;
          far[0].on_wire        = null;
          far[0].restart(cycle);
        end
      end
    end

    // Reset edges
    if (rst_n !== 1'b1 && core_up) begin
      core_up      = 0;
      reset_low_at = at;
      core_reset_started(at);
    end else if (rst_n === 1'b1 && !core_up) begin
      core_up       = 1;
      reset_high_at = at;
    end

    // Transmit-side pins
    for (int l = 0; l < LINKS; l++) begin
      view.cycle        = at;
      view.ack_valid    = 0;
      view.ack_seq      = '0;
      view.replay_req   = 0;
      view.replay_seq   = '0;
      view.init_req     = 0;
      view.hold_credit  = 0;
      view.class_credit = '0;
      if (core_defined(at)) begin
        check_link(l, at);
        view.ack_valid    = tx_ack_valid[l];
        view.ack_seq      = tx_ack_seq[l];
        view.replay_req   = tx_replay_req[l];
        view.replay_seq   = tx_replay_seq[l];
        view.init_req     = tx_init_req[l];
        view.hold_credit  = tx_hold_credit[l];
        view.class_credit = tx_class_credit[l];
      end else if (core_quiet(at))
        check_link_quiet(l, at);
      far[l].observe(view, cycle);
    end
    check_credit_totals(at);
    check_hold_room(at);

    // Class credits only in classes that the link has used since reset.
    // The window from release to the first judged cycle is included,
    // because a credit there is lost to the far end unseen.
    if (at >= reset_low_at + 12) begin
      for (int l = 0; l < LINKS; l++)
        for (int c = 0; c < CLASSES; c++) begin
          logic [2:0] count;
          count = tx_class_credit[l][3*c +: 3];
          if (count !== 3'd0 && !class_sent[l][c])
            fail($sformatf("cycle %0d tx%0d returns %0d class %0d credits before any packet of the class",
                           at, l, count, c));
          if (core_defined(at))
            credits_returned[l][c] += int'(count);
        end
    end

    // A core reset clears the word fields of every class port until its
    // first word
    if (at >= reset_low_at + 12) begin
      for (int c = 0; c < CLASSES; c++) begin
        if (fab_valid[c] === 1'b1)
          port_used[c] = 1;
        else if (!port_used[c] && {fab_data[c], fab_parity[c], fab_slot_valid[c], fab_sop[c],
                                   fab_eop[c], fab_link[c]} !== '0)
          fail($sformatf("cycle %0d fab%0d word fields %b %b %b %0d not cleared by core reset", at, c,
                         fab_slot_valid[c], fab_sop[c], fab_eop[c], fab_link[c]));
      end
    end

    // Class ports
    for (int c = 0; c < CLASSES; c++) begin
      bit ready;
      bit valid;
      ready = 0;
      valid = 0;
      if (core_defined(at)) begin
        ready = fab_ready[c] === 1'b1;
        valid = fab_valid[c] === 1'b1;
        if (!ready)
          fail($sformatf("cycle %0d fab%0d_ready low out of reset", at, c));
        if (valid)
          check_word(c, at);
      end else if (core_quiet(at)) begin
        if (fab_valid[c] !== 1'b0 || (fab_ready[c] !== 1'b0 && (!core_up || at < reset_high_at + 2)))
          fail($sformatf("cycle %0d fab%0d valid or ready during core reset", at, c));
      end
      fab_credit[c] <= fabric[c].step(ready, valid, at);
    end

    // Status history
    begin
      logic [7:0] status;
      for (int l = 0; l < LINKS; l++) begin
        status[l]   = !ref_rx[l].init;
        status[4+l] = ref_rx[l].replay_wait;
      end
      status_history[at % 1024] = status;
    end

    // PCS transfers
    for (int l = 0; l < LINKS; l++) begin
      transfer_t t;
      t = far[l].next_transfer(cycle);
      pcs_valid[l] <= t.valid;
      pcs_kind[l]  <= t.valid ? t.kind : 8'h00;
      pcs_data[l]  <= t.data;
      if (t.valid) begin
        transfers_at_pins[l]++;
        for (int s = 0; s < 4; s++)
          if (t.kind[2*s +: 2] == KIND_HEADER)
            class_sent[l][int'(t.data[128*s +: 2])] = 1;
        ref_rx[l].transfer(t.kind, t.data, !core_up || cycle < reset_high_at + 12, cycle);
        while (ref_rx[l].accepted.size() > 0) begin
          Group g;
          g = ref_rx[l].accepted.pop_front();
          foreach (g.packets[i])
            expect_packets[g.packets[i].cls][l].push_back(g.packets[i]);
        end
      end
    end

    // Random inputs while the power-up reset is held
    if (core_noise) begin
      if (rst_n === 1'b1)
        core_noise = 0;
      else begin
        for (int l = 0; l < LINKS; l++) begin
          pcs_valid[l] <= 1'($urandom);
          pcs_kind[l]  <= 8'($urandom);
          pcs_data[l]  <= random_transfer_data();
        end
        for (int c = 0; c < CLASSES; c++)
          fab_credit[c] <= 1'($urandom);
      end
    end

    // Watchdog
    if (cycle - test_start_cycle > cycle_limit) begin
      fail($sformatf("watchdog at cycle %0d in test %s", cycle, test_name));
      finish_run();
    end
  end

  // ====================================================================
  // Register ring
  // ====================================================================

  class RingFrame;
    int          op;
    int          hops;
    int          address;
    logic [31:0] value;
    int          clk_in;
    int          clk_out;
    bit          done;
    bit          error;
    logic [31:0] result;
    logic [15:0] upper;
    bit          abandoned;
    bit          overlapped;
    int          gap_after;

    function new(int op, int hops, int address, logic [31:0] value);
      this.op      = op;
      this.hops    = hops;
      this.address = address;
      this.value   = value;
      clk_in       = 0;
      clk_out      = 0;
      done         = 0;
      error        = 0;
      result       = '0;
      upper        = '0;
      abandoned    = 0;
      overlapped   = 0;
      gap_after    = -1;
    endfunction
  endclass

  class RingHop;
    bit          valid;
    bit          first;
    logic [15:0] data;
    logic [15:0] out_data;
    int          role;
    RingFrame    frame;
    bit          seen;
    logic [15:0] seen_data;
  endclass

  localparam int HOP_PASS        = 0;
  localparam int HOP_RESPONSE    = 1;
  localparam int HOP_UPPER       = 2;
  localparam int HOP_LOWER       = 3;
  localparam int HOP_DIRECT      = 4;
  localparam int RING_LATENCY    = 8;
  localparam int REQUEST_SPACING = 10;

  RingFrame    ring_queue [$];
  RingFrame    ring_pending [$];
  RingHop      ring_history [$];
  int          ring_send_position = 0;
  int          ring_gap = 0;
  int          ring_last_consumed = -1000;
  bit          ring_up = 0;
  int          ring_low_at = 0;
  int          ring_high_at = 1000000;
  bit          ring_serialize   = 1;

  // Hops driven as they stand, for frames that the frame queue cannot form
  bit          ring_direct      = 0;
  RingHop      direct_hops [$];

  initial begin
    scratch_values.push_back(32'd0);
    ring_in_valid = 1'b0;
    ring_in_first = 1'b0;
    ring_in_data  = '0;
  end

  function automatic bit valid_address(int address);
    return address <= 'h012 || (address >= 'h014 && address <= 'h017);
  endfunction

  function automatic Counter counter_of(int address);
    if (address < 'h010) begin
      case (address % 4)
        0: return ref_rx[address/4].groups;
        1: return ref_rx[address/4].crc_errors;
        2: return ref_rx[address/4].seq_errors;
        default: return ref_rx[address/4].replays;
      endcase
    end
    if (address >= 'h014 && address <= 'h017)
      return class_words[address - 'h014];
    return null;
  endfunction

  // Core reset overlapping an access window
  function automatic bit reset_overlaps(int low, int high);
    if (!core_up)
      return 1;
    if (reset_high_at + 12 >= low - 4)
      return 1;
    return 0;
  endfunction

  function automatic void ring_check_response(RingFrame f);
    bit          overlap;
    Counter      counter;
    logic [7:0]  care;
    logic [7:0]  status_low;
    logic [7:0]  status_high;
    overlap = reset_overlaps(f.clk_in - 4, f.clk_out + 4);
    if (!core_up && f.clk_in >= reset_low_at + 4 && !f.error)
      fail($sformatf("ring access to %h answered during core reset without error", f.address));
    if (!valid_address(f.address)) begin
      if (!f.error)
        fail($sformatf("ring access to address %h answered without error", f.address));
      return;
    end
    if (f.error) begin
      if (!overlap && !f.overlapped)
        fail($sformatf("ring access to address %h answered with error out of reset", f.address));
      return;
    end
    if (f.op == 1) begin
      if (f.result !== f.value)
        fail($sformatf("ring write response to %h carries %h, expected %h", f.address,
                       f.result, f.value));
      counter = counter_of(f.address);
      if (counter != null)
        counter.clear(f.clk_in - 4, f.clk_out + 4);
      if (f.address == 'h012) begin
        if (!overlap)
          scratch_values.delete();
        scratch_values.push_back(f.value);
      end
      return;
    end
    if (overlap && f.address != 'h010)
      return;
    counter = counter_of(f.address);
    if (counter != null) begin
      int low;
      int high;
      if (counter.uncertain)
        return;
      low  = counter.lowest(f.clk_in - 4);
      high = counter.highest(f.clk_out + 4);
      if (int'(f.result) < low || int'(f.result) > high)
        fail($sformatf("ring read of counter %h gave %0d, expected %0d to %0d", f.address,
                       f.result, low, high));
      return;
    end
    case (f.address)
      'h010: if (f.result !== 32'h5258_4431)
        fail($sformatf("ring read of ID gave %h", f.result));
      'h011: begin
        care = 8'hFF;
        for (int t = f.clk_in - 16; t <= f.clk_out + 4; t++)
          care &= ~(status_history[t % 1024] ^ status_history[(f.clk_in - 16) % 1024]);
        if (f.result[31:8] != 0 || ((f.result[7:0] ^ status_history[(f.clk_in - 16) % 1024]) & care) != 0)
          fail($sformatf("ring read of STATUS gave %h, expected %h (mask %h)", f.result,
                         status_history[(f.clk_in - 16) % 1024], care));
      end
      'h012: begin
        bit found;
        found = 0;
        foreach (scratch_values[i])
          if (scratch_values[i] == f.result)
            found = 1;
        if (!found)
          fail($sformatf("ring read of SCRATCH gave %h", f.result));
        scratch_values.delete();
        scratch_values.push_back(f.result);
      end
      default: ;
    endcase
  endfunction

  // Next hop toward the ring input, with idle hops of random content
  function automatic RingHop ring_next_hop();
    RingHop hop;
    hop       = new();
    hop.valid = 0;
    hop.first = 1'($urandom);
    hop.data  = 16'($urandom);
    hop.role  = HOP_PASS;
    hop.frame = null;
    hop.out_data = hop.data;
    if (ring_noise && ring_rst_n !== 1'b1)
      hop.valid = 1'($urandom);
    else
      ring_noise = 0;
    if (ring_reset_left > 0 || ring_reset_pending > 0)
      return hop;
    if (ring_cycle < ring_high_at + 4 && !(ring_frame_on_release && ring_send_position == 0))
      return hop;
    ring_frame_on_release = 0;
    if (ring_direct) begin
      if (direct_hops.size() > 0)
        return direct_hops.pop_front();
      return hop;
    end
    if (ring_gap > 0) begin
      ring_gap--;
      return hop;
    end
    if (ring_queue.size() == 0)
      return hop;
    while (ring_pending.size() > 0 && ring_pending[0].done)
      void'(ring_pending.pop_front());

    // One register access at a time, because the node answers a request
    // that finds the core busy with the error flag.
    if (ring_send_position == 0 && ring_queue[0].op < 2 && ring_queue[0].hops == 0 &&
        ring_pending.size() > 0 && ring_serialize)
      return hop;
    begin
      RingFrame f;
      bit       consumed;
      f        = ring_queue[0];
      consumed = f.op < 2 && f.hops == 0;
      // Only a request closer than the minimum spacing to the last one may
      // be refused
      if (consumed && ring_send_position == 0 && ring_pending.size() > 0 &&
          ring_cycle - ring_last_consumed < REQUEST_SPACING)
        f.overlapped = 1;
      if (consumed && ring_send_position == 0)
        ring_last_consumed = ring_cycle;
      hop.valid = 1;
      hop.first = ring_send_position == 0;
      case (ring_send_position)
        0: begin
          hop.data = {2'(f.op), 4'(f.hops), 1'b0, 9'(f.address)};
          f.clk_in = cycle;
        end
        1: hop.data = f.value[31:16];
        default: hop.data = f.value[15:0];
      endcase
      if (consumed) begin
        hop.role  = ring_send_position == 0 ? HOP_RESPONSE :
                    ring_send_position == 1 ? HOP_UPPER : HOP_LOWER;
        hop.frame = f;
      end
      hop.out_data = hop.data;
      if (!consumed && ring_send_position == 0 && f.op < 2)
        hop.out_data = {2'(f.op), 4'(f.hops - 1), hop.data[9:0]};
      ring_send_position++;
      if (ring_send_position == 3) begin
        ring_send_position = 0;
        void'(ring_queue.pop_front());
        if (consumed)
          ring_pending.push_back(f);
        else
          f.done = 1;
        ring_gap = f.gap_after >= 0 ? f.gap_after : pick(0, 2);
      end
    end
    return hop;
  endfunction

  always @(posedge ring_clk) begin : ring_cycle_block
    int     at;
    RingHop hop;
    ring_cycle = ring_cycle + 1;
    at         = ring_cycle - 1;

    // Scripted ring reset, driven on this edge
    if (ring_reset_pending > 0) begin
      ring_rst_n      <= 1'b0;
      ring_reset_left  = ring_reset_pending;
      ring_reset_pending = 0;
      if (ring_send_position != 0) begin
        RingFrame f;
        f                  = ring_queue.pop_front();
        f.abandoned        = 1;
        f.done             = 1;
        ring_send_position = 0;
      end
    end else if (ring_reset_left > 0) begin
      ring_reset_left--;
      if (ring_reset_left == 0) begin
        ring_rst_n  <= 1'b1;
        ring_high_at = ring_cycle;
      end
    end

    // Ring reset edges
    if (ring_rst_n !== 1'b1 && ring_up) begin
      ring_up     = 0;
      ring_low_at = at;
    end else if (ring_rst_n === 1'b1 && !ring_up) begin
      ring_up      = 1;
      ring_high_at = at;
    end

    // Output check against the input of eight cycles before
    while (ring_history.size() > RING_LATENCY + 1)
      void'(ring_history.pop_front());
    if (ring_history.size() == RING_LATENCY + 1) begin
      RingHop expected;
      bit     checked;
      expected = ring_history[0];
      checked  = ring_up && at >= ring_high_at + 12;
      if (!checked && at >= ring_low_at + 3 && at < ring_high_at + RING_LATENCY &&
          ring_out_valid !== 1'b0)
        fail($sformatf("ring cycle %0d ring_out_valid during ring reset", at));
      if (!checked && expected.frame != null)
        expected.frame.abandoned = 1;
      if (checked && expected.role == HOP_DIRECT) begin
        expected.seen      = 1;
        expected.seen_data = ring_out_data;
      end
      if (checked) begin
        if (ring_out_valid !== expected.valid)
          fail($sformatf("ring cycle %0d ring_out_valid %b, expected %b", at, ring_out_valid,
                         expected.valid));
        else if (ring_out_first !== expected.first)
          fail($sformatf("ring cycle %0d ring_out_first %b, expected %b", at, ring_out_first,
                         expected.first));
        else begin
          RingFrame f;
          f = expected.frame;
          case (expected.role)
            HOP_PASS: if (ring_out_data !== expected.out_data)
              fail($sformatf("ring cycle %0d ring_out_data %h, expected %h", at, ring_out_data,
                             expected.out_data));
            HOP_RESPONSE: begin
              f.error = ring_out_data[9];
              if (ring_out_data[15:10] !== {2'(f.op + 2), 4'd0} || ring_out_data[8:0] !== 9'(f.address))
                fail($sformatf("ring cycle %0d response header %h to request %0d at %h", at,
                               ring_out_data, f.op, f.address));
            end
            HOP_UPPER: f.upper = ring_out_data;
            HOP_DIRECT: ;
            default: begin
              f.result  = {f.upper, ring_out_data};
              f.clk_out = cycle;
              if (!f.abandoned)
                ring_check_response(f);
              f.done = 1;
            end
          endcase
        end
      end else if (expected.frame != null && expected.role == HOP_LOWER)
        expected.frame.done = 1;
    end

    // Drive the next hop
    hop = ring_next_hop();
    ring_history.push_back(hop);
    ring_in_valid <= hop.valid;
    ring_in_first <= hop.first;
    ring_in_data  <= hop.data;
  end

  // ====================================================================
  // Test helpers
  // ====================================================================

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_ring(int n);
    repeat (n) @(posedge ring_clk);
  endtask

  task automatic core_reset(int length);
    core_reset_pending = length;
    @(posedge clk);
    while (core_reset_pending > 0 || core_reset_left > 0)
      @(posedge clk);
    @(posedge clk);
  endtask

  task automatic ring_reset(int length);
    ring_reset_pending = length;
    @(posedge ring_clk);
    while (ring_reset_pending > 0 || ring_reset_left > 0)
      @(posedge ring_clk);
    @(posedge ring_clk);
  endtask

  task automatic both_resets(int core_length, int ring_length);
    core_reset_pending = core_length;
    ring_reset_pending = ring_length;
    @(posedge clk);
    while (core_reset_pending > 0 || core_reset_left > 0 ||
           ring_reset_pending > 0 || ring_reset_left > 0)
      @(posedge clk);
    @(posedge clk);
  endtask

  task automatic wait_init();
    int start;
    start = cycle;
    forever begin
      bit all;
      all = 1;
      for (int l = 0; l < LINKS; l++)
        if (ref_rx[l].init || !core_defined(cycle - 1))
          all = 0;
      if (all)
        break;
      if (cycle - start > 2000) begin
        fail("link initialization did not complete");
        break;
      end
      @(posedge clk);
    end
    wait_cycles(20);
  endtask

  function automatic bit all_delivered();
    for (int c = 0; c < CLASSES; c++)
      for (int l = 0; l < LINKS; l++)
        if (expect_packets[c][l].size() > 0)
          return 0;
    return 1;
  endfunction

  function automatic bit links_idle();
    for (int l = 0; l < LINKS; l++) begin
      if (!far[l].idle() || ref_rx[l].replay_wait || far[l].enabled)
        return 0;
      if (ref_rx[l].acks.size() > 0)
        return 0;
    end
    return 1;
  endfunction

  task automatic drain(int limit);
    int start;
    start = cycle;
    for (int l = 0; l < LINKS; l++)
      far[l].enabled = 0;
    while (!(links_idle() && all_delivered())) begin
      if (cycle - start > limit) begin
        for (int c = 0; c < CLASSES; c++)
          for (int l = 0; l < LINKS; l++)
            if (expect_packets[c][l].size() > 0)
              fail($sformatf("cycle %0d class %0d link %0d: %0d packets not delivered", cycle,
                             c, l, expect_packets[c][l].size()));
        for (int l = 0; l < LINKS; l++)
          if (!far[l].idle() || ref_rx[l].replay_wait)
            fail($sformatf("cycle %0d link %0d still busy (replay wait %0d)", cycle, l,
                           ref_rx[l].replay_wait));
        break;
      end
      @(posedge clk);
    end
    wait_cycles(40);
  endtask

  // Hold credits all back and class credits at exactly the reserve, once
  // the far ends have sent their last giveback groups
  task automatic check_credits_home();
    int start;
    int longest;
    start   = cycle;
    longest = 0;
    forever begin
      bit quiet;
      quiet = 1;
      for (int l = 0; l < LINKS; l++)
        if (cycle - far[l].last_sent < 100)
          quiet = 0;
      if (quiet || cycle - start > 1000)
        break;
      @(posedge clk);
    end
    for (int l = 0; l < LINKS; l++)
      longest = far[l].round_trip > longest ? far[l].round_trip : longest;
    wait_cycles(longest + 20);
    for (int l = 0; l < LINKS; l++) begin
      if (hold_returned[l] != ref_rx[l].accepted_transfers)
        fail($sformatf("link %0d returned %0d hold credits for %0d transfers accepted", l,
                       hold_returned[l], ref_rx[l].accepted_transfers));
      if (far[l].up && far[l].hold_credits != HOLD_CREDITS)
        fail($sformatf("link %0d far end holds %0d hold credits after drain (%0d transfers sent, %0d accepted)",
                       l, far[l].hold_credits, far[l].transfers_sent, ref_rx[l].accepted_transfers));
      for (int c = 0; c < CLASSES; c++)
        if (far[l].up && far[l].class_credits[c] != CLASS_RESERVE)
          fail($sformatf("link %0d far end holds %0d class %0d credits after drain", l,
                         far[l].class_credits[c], c));
    end
  endtask

  function automatic RingFrame ring_access(int op, int hops, int address, logic [31:0] value);
    RingFrame f;
    f = new(op, hops, address, value);
    ring_queue.push_back(f);
    return f;
  endfunction

  task automatic ring_wait(RingFrame f);
    int start;
    start = ring_cycle;
    while (!f.done) begin
      if (ring_cycle - start > 400) begin
        fail($sformatf("ring access to %h got no response", f.address));
        break;
      end
      @(posedge ring_clk);
    end
  endtask

  task automatic ring_read(int address, output logic [31:0] value);
    RingFrame f;
    f = ring_access(0, 0, address, $urandom);
    ring_wait(f);
    value = f.result;
  endtask

  task automatic ring_write(int address, logic [31:0] value);
    RingFrame f;
    f = ring_access(1, 0, address, value);
    ring_wait(f);
  endtask

  // Every register, once the links are quiet
  task automatic read_all_registers();
    RingFrame frames [$];
    for (int a = 0; a < 'h018; a++)
      frames.push_back(ring_access(0, 0, a, $urandom));
    foreach (frames[i])
      ring_wait(frames[i]);
  endtask

  task automatic set_traffic(int l, int weights[CLASSES], int length_min, int length_max,
                             int group_min, int group_max, int gap);
    for (int c = 0; c < CLASSES; c++)
      far[l].class_weight[c] = weights[c];
    far[l].length_min  = length_min;
    far[l].length_max  = length_max;
    far[l].group_min   = group_min;
    far[l].group_max   = group_max;
    far[l].gap_percent   = gap;
    far[l].group_packets = 0;
    far[l].group_gap     = 0;
    far[l].enabled       = 1;
  endtask

  function automatic Packet make_packet(int l, int cls, int flits);
    Packet p;
    p = new(l, cls, flits);
    return p;
  endfunction

  function automatic int rate_percent(int count, int window);
    return (100 * count + window / 2) / window;
  endfunction

  // ====================================================================
  // Tests
  // ====================================================================

  // Isolated packets with the header in each transfer of a group
  task automatic latency_phase();
    measure_latency = 1;
    for (int position = 0; position < 8; position++) begin
      Packet p;
      Packet packets [$];
      int    offsets [$];
      int    l;
      l = position % LINKS;
      p = make_packet(l, (position + 1) % CLASSES, 1 + position % 3);
      packets.push_back(p);
      offsets.push_back(4 * position);
      while (far[l].on_wire != null || far[l].pending != null)
        @(posedge clk);
      far[l].queue_layout(packets, offsets, 8);
      wait_cycles(30);
      drain(200);
      wait_cycles(30);
    end
    measure_latency = 0;
    if (latency_samples != 8)
      fail($sformatf("latency phase measured %0d packets of 8", latency_samples));
  endtask

  // One-transfer group holding a single packet, sent as soon as the
  // link is free
  task automatic send_alone(Packet p);
    Packet packets [$];
    int    offsets [$];
    packets.push_back(p);
    offsets.push_back(0);
    while (far[p.link].on_wire != null || far[p.link].pending != null)
      @(posedge clk);
    far[p.link].queue_layout(packets, offsets, 1);
  endtask

  task automatic wait_first_word(int c, output int at, output int latency);
    int start;
    start = cycle;
    first_word_at[c] = -1;
    while (first_word_at[c] < 0 && cycle - start < 200)
      @(posedge clk);
    at      = first_word_at[c];
    latency = first_word_latency[c];
  endtask

  // Idle release of an owned class, seen as the first-word latency of a
  // second packet queued a given number of cycles after the first word.
  // The class is released after exactly 16 idle cycles, which the
  // pipeline from the slice to the class pins and from the PCS pins to
  // the grant check places between gaps 3 and 4.
  task automatic release_phase();
    for (int c = 0; c < CLASSES; c++) begin
      int first [2];
      int second [2];
      for (int i = 0; i < 2; i++) begin
        int at;
        drain(300);
        wait_cycles(40);
        send_alone(make_packet(0, c, 1));
        wait_first_word(c, at, first[i]);
        while (cycle - at < RELEASE_GAP - 1 + i)
          @(posedge clk);
        send_alone(make_packet(0, c, 1));
        wait_first_word(c, at, second[i]);
      end
      if (second[1] <= second[0])
        fail($sformatf("class %0d still owned %0d cycles after a word (latency %0d, owned %0d)",
                       c, RELEASE_GAP, second[1], second[0]));
      if (first[0] <= second[0] || first[1] <= second[0])
        fail($sformatf("class %0d still owned after 40 idle cycles (latency %0d and %0d, owned %0d)",
                       c, first[0], first[1], second[0]));
    end
  endtask

  // Spaced groups of 1-flit packets in all four classes on link 0, so
  // that the class output queues fill in bursts with no transfer being
  // written. Seven-transfer groups move the group edges across the hold
  // buffer entries on every pass.
  task automatic burst_phase();
    for (int g = 0; g < 20; g++) begin
      Packet packets [$];
      int    offsets [$];
      for (int f = 0; f < 27; f++) begin
        packets.push_back(make_packet(0, f % CLASSES, 1));
        offsets.push_back(f);
      end
      while (far[0].on_wire != null || far[0].pending != null)
        @(posedge clk);
      far[0].queue_layout(packets, offsets, 7);
      wait_cycles(45);
    end
    drain(600);
  endtask

  // Directed group once the link is free and holds the class credits
  task automatic send_layout(int l, Packet packets[$], int offsets[$], int transfers);
    forever begin
      int need [CLASSES];
      bit ready;
      ready = far[l].on_wire == null && far[l].pending == null;
      for (int c = 0; c < CLASSES; c++)
        need[c] = 0;
      foreach (packets[p])
        need[packets[p].cls] += packets[p].words();
      for (int c = 0; c < CLASSES; c++)
        if (far[l].class_credits[c] < need[c])
          ready = 0;
      if (ready)
        break;
      @(posedge clk);
    end
    far[l].queue_layout(packets, offsets, transfers);

    // The classes count as in use. Otherwise the far end gives its lent
    // credits back in a stream of control-only groups.
    foreach (packets[p])
      far[l].last_header[packets[p].cls] = cycle;
  endtask

  // Slice output queue held full
  //
  // The first four transfers of each group hold three flits of class c and
  // a short packet of another class. The three short words take the
  // slice's word port while class c fills a word every cycle, so the class
  // c output queue fills and the hold buffer read must wait for room. The
  // class turns every round, and the transfers that follow carry no flit
  // of it until its queue has drained.
  task automatic crowd_phase(int rounds);
    for (int r = 0; r < rounds; r++) begin
      Packet packets [$];
      int    offsets [$];
      int    c;
      int    other [3];
      c = r % CLASSES;
      for (int k = 0; k < 3; k++)
        other[k] = (c + 1 + k) % CLASSES;

      // Lone packet of class c
      packets = '{make_packet(0, c, 1)};
      offsets = '{0};
      send_layout(0, packets, offsets, 1);

      // Crowding group
      packets = '{make_packet(0, other[0], 1), make_packet(0, c, 6), make_packet(0, other[0], 1),
                  make_packet(0, c, 3), make_packet(0, other[1], 1), make_packet(0, c, 3),
                  make_packet(0, other[2], 1), make_packet(0, c, 15)};
      offsets = '{0, 1, 7, 8, 11, 12, 15, 16};
      send_layout(0, packets, offsets, 8);

      // Gap that lets the reads catch up, short of the idle release
      while (far[0].on_wire != null || far[0].pending != null)
        @(posedge clk);
      wait_cycles(5);
    end
    drain(1000);
  endtask

  // Link 0 idle, with its hold credits home and its classes released.
  // The classes count as in use meanwhile, so that no giveback group goes
  // out and moves the hold buffer entries of the next run.
  task automatic wait_link0_idle();
    int start;
    bit idle;
    start = cycle;
    forever begin
      idle = far[0].idle() && far[0].on_wire == null && far[0].hold_credits == HOLD_CREDITS &&
             ref_rx[0].acks.size() == 0 && all_delivered() && cycle - far[0].last_sent > 40;
      for (int c = 0; c < CLASSES; c++) begin
        far[0].last_header[c] = cycle;
        if (far[0].class_credits[c] < CLASS_RESERVE)
          idle = 0;
      end
      if (idle)
        break;
      if (cycle - start > 2000) begin
        fail($sformatf("cycle %0d link 0 not idle", cycle));
        break;
      end
      @(posedge clk);
    end
  endtask

  // Directed groups back to back on an idle link 0. The layout gives each
  // group as a string of classes, one 1-flit packet a slot, with spaces
  // between groups, and "-" for a group with only the control flit.
  // The timeline lists the cycles of link 0's hold credits and of the
  // words on the class ports, counted from the first group.
  task automatic run_layout(string layout, output string timeline);
    string groups [$];
    string group;
    int    start;
    int    next;
    int    transfers;
    int    pulses;

    // Groups of the layout
    group = "";
    for (int i = 0; i <= layout.len(); i++) begin
      if (i == layout.len() || layout.substr(i, i) == " ") begin
        if (group != "")
          groups.push_back(group);
        group = "";
      end else
        group = {group, layout.substr(i, i)};
    end

    wait_link0_idle();
    start     = cycle;
    next      = 0;
    transfers = 0;
    pulses    = 0;
    timeline  = "";
    while (next < groups.size() || pulses < transfers || !all_delivered()) begin
      if (next < groups.size() && far[0].pending == null) begin
        Packet packets [$];
        int    offsets [$];
        int    need [CLASSES];
        bit    ready;
        for (int c = 0; c < CLASSES; c++)
          need[c] = 0;
        if (groups[next] != "-")
          for (int i = 0; i < groups[next].len(); i++) begin
            packets.push_back(make_packet(0, groups[next].substr(i, i).atoi(), 1));
            offsets.push_back(i);
            need[packets[i].cls]++;
          end

        // Sent once the far end holds the class credits
        ready = 1;
        for (int c = 0; c < CLASSES; c++)
          if (far[0].class_credits[c] < need[c])
            ready = 0;
        if (ready) begin
          far[0].queue_layout(packets, offsets, packets.size() / 4 + 1);
          transfers += packets.size() / 4 + 1;
          next++;
        end
      end
      for (int c = 0; c < CLASSES; c++)
        far[0].last_header[c] = cycle;
      @(posedge clk);

      if (tx_hold_credit[0] === 1'b1) begin
        pulses++;
        timeline = {timeline, $sformatf(" h%0d", cycle - start)};
      end
      for (int c = 0; c < CLASSES; c++)
        if (fab_valid[c] === 1'b1)
          timeline = {timeline, $sformatf(" w%0d:%0d", c, cycle - start)};
      if (cycle - start > 1000) begin
        fail($sformatf("cycle %0d layout '%s' not delivered", cycle, layout));
        break;
      end
    end
  endtask

  // Same layout from every hold buffer entry
  //
  // The group waits for four class grants, so its first transfers are read
  // in parts and later ones back to back. With classes counted modulo 4,
  // the third transfer completes a word in class k and one in class k + 3
  // together. The word port sends the class k + 3 word first, because the
  // run before ended on class k + 2, so the slice's class k output queue
  // has no room while the sixth transfer, which holds no class k flit, is
  // read. The closing group moves the entries on by nine a run, so 64 runs
  // start at every entry.
  task automatic entry_phase();
    string base;
    string layout;
    string first;
    string timeline;
    base = "0123301233003011302211220123012 -";
    for (int k = 0; k < CLASSES; k++) begin
      layout = base;
      for (int i = 0; i < layout.len(); i++)
        if (layout[i] >= "0" && layout[i] <= "3")
          layout[i] = 8'("0" + (layout[i] - "0" + k) % CLASSES);
      drain(1000);
      run_layout(layout, first);
      run_layout(layout, first);
      for (int r = 0; r < HOLD_CREDITS; r++) begin
        run_layout(layout, timeline);
        if (timeline != first) begin
          fail($sformatf("cycle %0d run %0d of layout %s gave%s, expected%s", cycle, r, layout,
                         timeline, first));
          break;
        end
      end
    end

    // Giveback groups of the far end, ahead of the credit checks
    wait_cycles(GIVEBACK_IDLE + 10);
  endtask

  task automatic test_workload();
    int weights [CLASSES];
    int start [LINKS];
    int lowest;
    wait_init();
    latency_phase();
    for (int l = 0; l < LINKS; l++) begin
      for (int c = 0; c < CLASSES; c++)
        weights[c] = (c == l) ? 1 : 0;
      set_traffic(l, weights, 1, 17, 8, 8, 0);
    end
    wait_cycles(1000);
    for (int l = 0; l < LINKS; l++)
      start[l] = transfers_at_pins[l];
    wait_cycles(4000);
    lowest = 100;
    for (int l = 0; l < LINKS; l++) begin
      int rate;
      rate = rate_percent(transfers_at_pins[l] - start[l], 4000);
      $display("link %0d rate %0d%%", l, rate);
      if (rate < lowest)
        lowest = rate;
    end
    drain(1000);
    check_credits_home();
    $display("FIGURE single_class_rate_pct %0d", lowest);
    $display("FIGURE ack_latency_cycles %0d", max_ack_latency);
    $display("FIGURE first_word_latency_cycles %0d", max_first_word);
    if (lowest < 98)
      fail($sformatf("single class rate %0d%% below 98%%", lowest));
  endtask

  task automatic test_errors();
    int weights [CLASSES];
    int base;
    wait_init();

    // Each link in its own class, so that the sequence wraps in the run
    for (int l = 0; l < LINKS; l++) begin
      for (int c = 0; c < CLASSES; c++)
        weights[c] = (c == l);
      set_traffic(l, weights, 1, 17, 1, 3, 5);
    end
    base = cycle;

    // Single, back-to-back and replayed-group errors
    wait_cycles(100);
    far[0].corrupt_count = 1;
    wait_cycles(150);
    far[0].corrupt_count = 2;
    wait_cycles(150);
    far[1].lose_count = 1;
    wait_cycles(150);
    far[2].corrupt_count       = 1;
    far[2].ignore_replay_count = 1;
    wait_cycles(200);
    far[3].malform_count  = 1;
    far[2].overlong_count = 1;
    wait_cycles(150);
    far[0].corrupt_count        = 1;
    far[0].corrupt_replay_count = 1;
    wait_cycles(150);
    far[3].lose_count = 2;
    wait_cycles(150);

    // Two lost replay requests on link 0, answered by the second repeat
    far[0].corrupt_count       = 1;
    far[0].ignore_replay_count = 2;
    wait_cycles(250);
    far[1].malform_count = 1;
    far[1].corrupt_count = 1;

    // Errors across the sequence wrap
    while (ref_rx[2].expected_seq < 253 && cycle - base < 3000)
      @(posedge clk);
    far[2].corrupt_count = 1;
    while (ref_rx[3].expected_seq != 255 && cycle - base < 3000)
      @(posedge clk);
    far[3].lose_count = 1;
    while (ref_rx[0].expected_seq > 2 && cycle - base < 3000)
      @(posedge clk);
    far[0].malform_count = 1;
    wait_cycles(300);
    for (int l = 0; l < LINKS; l++)
      if (ref_rx[l].accepted_groups < 260)
        fail($sformatf("link %0d accepted only %0d groups, no sequence wrap", l,
                       ref_rx[l].accepted_groups));
    drain(1500);
    check_credits_home();
    read_all_registers();
    for (int l = 0; l < LINKS; l++)
      $display("link %0d: %0d groups sent, %0d replays seen, %0d ignored, %0d lost", l,
               far[l].groups_sent, far[l].replays_seen, far[l].replays_ignored, far[l].lost_total);
  endtask

  task automatic test_deadlock();
    wait_init();

    // Two links and two classes in crossed order
    for (int round = 0; round < 10; round++) begin
      int lengths [6];
      for (int i = 0; i < 6; i++)
        lengths[i] = pick(1, 17);
      far[0].script.push_back(make_packet(0, 1, lengths[0]));
      far[0].script.push_back(make_packet(0, 2, lengths[1]));
      far[0].script.push_back(make_packet(0, 1, lengths[2]));
      wait_cycles(pick(0, 8));
      far[1].script.push_back(make_packet(1, 2, lengths[3]));
      far[1].script.push_back(make_packet(1, 1, lengths[4]));
      far[1].script.push_back(make_packet(1, 2, lengths[5]));
      drain(600);
    end

    // Partly filled words with owned classes
    far[0].script.push_back(make_packet(0, 3, 1));
    far[1].script.push_back(make_packet(1, 2, 1));
    wait_cycles(2);
    far[0].script.push_back(make_packet(0, 3, 5));
    far[0].script.push_back(make_packet(0, 2, 17));
    far[0].script.push_back(make_packet(0, 3, 4));
    far[1].script.push_back(make_packet(1, 2, 5));
    far[1].script.push_back(make_packet(1, 3, 17));
    far[1].script.push_back(make_packet(1, 2, 4));
    drain(600);

    // Unaligned stream against a second requester
    begin
      int weights [CLASSES];
      weights = '{1, 0, 0, 0};
      far[0].script.push_back(make_packet(0, 0, 1));
      set_traffic(0, weights, 4, 4, 8, 8, 0);
      wait_cycles(300);
      watch_link    = 1;
      watch_class   = 0;
      watch_latency = 0;
      far[1].script.push_back(make_packet(1, 0, 3));
      wait_cycles(300);
      far[1].script.push_back(make_packet(1, 0, 9));
      wait_cycles(300);
      drain(800);
      $display("FIGURE grant_wait_cycles %0d", watch_latency);
      if (watch_latency == 0 || watch_latency > 150)
        fail($sformatf("class 0 request of link 1 waited %0d cycles", watch_latency));
      watch_link = -1;
    end
    release_phase();
    burst_phase();
    crowd_phase(64);
    entry_phase();
    check_credits_home();
  endtask

  task automatic test_stall();
    int weights [CLASSES];
    int start [CLASSES];
    int prior [CLASSES];
    int lowest;
    wait_init();
    for (int c = 0; c < CLASSES; c++)
      weights[c] = 1;
    for (int l = 0; l < LINKS; l++)
      set_traffic(l, weights, 1, 17, 4, 8, 0);
    wait_cycles(300);
    for (int c = 0; c < CLASSES; c++)
      prior[c] = words_at_pins[c];
    wait_cycles(1200);
    for (int c = 0; c < CLASSES; c++)
      prior[c] = words_at_pins[c] - prior[c];
    fabric[2].stalled = 1;
    wait_cycles(300);
    for (int c = 0; c < CLASSES; c++)
      start[c] = words_at_pins[c];
    wait_cycles(1200);

    // Classes beside the stalled one keep their own rate before the stall
    lowest = 100;
    for (int c = 0; c < CLASSES; c++) begin
      int rate;
      int share;
      rate  = rate_percent(words_at_pins[c] - start[c], 1200);
      share = prior[c] == 0 ? 0 : (100 * (words_at_pins[c] - start[c])) / prior[c];
      $display("class %0d word rate %0d%% before and %0d%% during the stall", c,
               rate_percent(prior[c], 1200), rate);
      if (c == 2 && rate != 0)
        fail($sformatf("stalled class 2 sent %0d words", words_at_pins[c] - start[c]));
      if (c != 2 && share < lowest)
        lowest = share;
    end
    $display("FIGURE stall_other_class_rate_pct %0d", lowest);
    if (lowest < 67)
      fail($sformatf("a class beside the stalled one fell to %0d%% of its rate before", lowest));
    fabric[2].stalled = 0;
    drain(2500);
    check_credits_home();

    // Each class queue full in turn
    for (int c = 0; c < CLASSES; c++)
      fill_phase(c);
    check_credits_home();
  endtask

  // Class c stalled while the links send 4-flit packets in it. Each packet
  // is one word and one credit, so the class queue fills to all 128 words
  // and the far ends keep no credit of the class. The links take turns,
  // because a class passed between waiting links moves one word per grant.
  // The fabric then takes words at half rate, so that the exit queue runs
  // with gaps in its credits. Last, link 0 sends packets of one to three
  // flits four cycles apart, so that each closes a short word, and keeps
  // the class queue full behind a quarter-rate fabric until more than 128
  // of these words have been written through its rows.
  task automatic fill_phase(int c);
    int weights [CLASSES];
    int held;
    int words;
    for (int k = 0; k < CLASSES; k++)
      weights[k] = (k == c);
    fabric[c].stalled = 1;
    for (int l = 0; l < LINKS; l++) begin
      set_traffic(l, weights, 4, 4, 8, 8, 0);
      wait_cycles(l == 0 ? 300 : 100);
      far[l].enabled = 0;
    end
    held = 0;
    for (int l = 0; l < LINKS; l++)
      held += far[l].class_credits[c];
    if (held != 0)
      fail($sformatf("cycle %0d far ends hold %0d class %0d credits with the class queue full",
                     cycle, held, c));
    fabric[c].consume_percent = 50;
    fabric[c].stalled         = 0;
    drain(1500);

    // Mixed lengths in every class, with class c stalled again
    for (int k = 0; k < CLASSES; k++)
      weights[k] = 1;
    fabric[c].stalled = 1;
    for (int l = 0; l < LINKS; l++)
      set_traffic(l, weights, 1, 17, 1, 8, 0);
    wait_cycles(400);
    fabric[c].stalled = 0;
    drain(1500);

    // Short words through every row of the class queue
    for (int k = 0; k < CLASSES; k++)
      weights[k] = (k == c);
    fabric[c].stalled = 1;
    set_traffic(0, weights, 1, 3, 1, 1, 0);
    far[0].group_packets = 1;
    far[0].group_gap     = 3;
    narrow_words[c]      = 0;
    words                = words_at_pins[c];
    wait_cycles(400);
    fabric[c].consume_percent = 25;
    fabric[c].stalled         = 0;
    wait_cycles(400);
    fabric[c].consume_percent = 100;
    drain(1500);
    $display("class %0d words of one or two flits %0d of %0d", c, narrow_words[c],
             words_at_pins[c] - words);
  endtask

  task automatic test_single(int flits, string figure, int minimum);
    int weights [CLASSES];
    int start;
    int rate;
    wait_init();
    weights = '{1, 0, 0, 0};
    set_traffic(0, weights, flits, flits, 8, 8, 0);
    wait_cycles(500);
    start = transfers_at_pins[0];
    wait_cycles(2000);
    rate = rate_percent(transfers_at_pins[0] - start, 2000);
    drain(1000);
    check_credits_home();
    $display("FIGURE %s %0d", figure, rate);
    if (rate < minimum)
      fail($sformatf("%s %0d%% below %0d%%", figure, rate, minimum));
  endtask

  // 1-flit stream from a prompt far end, in packet flits at the class
  // port against line rate (31 flits in eight transfers)
  task automatic flit_rate_phase();
    int weights [CLASSES];
    int start;
    int window;
    int rate;
    int minimum;
    weights = '{1, 0, 0, 0};
    window  = 4000;
    // A third of line rate is the requirement at one entry
    minimum = rxdl_pkg::CLASS_ENTRIES == 1 ? 33 : 50;
    far[0].prompt = 1;
    set_traffic(0, weights, 1, 1, 8, 8, 0);
    wait_cycles(500);

    start = flits_delivered[0];
    wait_cycles(window);
    rate = (800 * (flits_delivered[0] - start) + 31 * window / 2) / (31 * window);

    drain(1000);
    far[0].prompt = 0;
    check_credits_home();
    $display("FIGURE class_entries %0d", rxdl_pkg::CLASS_ENTRIES);
    $display("FIGURE single1_flit_rate_pct %0d", rate);
    if (rate < minimum)
      fail($sformatf("single1_flit_rate_pct %0d%% below %0d%%", rate, minimum));
  endtask

  // A link alone in a class sends one 1-flit packet with the pool full.
  // Its own credit comes back, and so does one pool credit for every
  // cycle of its activity window, which either edge of the window may
  // add one to.
  task automatic lending_phase();
    for (int round = 0; round < CLASSES; round++) begin
      int returned [LINKS];
      for (int l = 0; l < LINKS; l++) begin
        int c;
        c           = (l + round) % CLASSES;
        returned[l] = credits_returned[l][c];
        send_alone(make_packet(l, c, 1));
      end
      wait_cycles(200);
      for (int l = 0; l < LINKS; l++) begin
        int c;
        int lent;
        c    = (l + round) % CLASSES;
        lent = credits_returned[l][c] - returned[l] - 1;
        if (lent < ACTIVE_WINDOW || lent > ACTIVE_WINDOW + 1)
          fail($sformatf("cycle %0d link %0d lent %0d class %0d pool credits for one word",
                         cycle, l, lent, c));
      end
      check_credits_home();
    end
  endtask

  task automatic test_shared();
    int weights [CLASSES];
    int start;
    int rate;
    wait_init();

    // Link 0 alone in class 1, then in class 3
    weights = '{0, 1, 0, 0};
    set_traffic(0, weights, 1, 17, 8, 8, 0);
    wait_cycles(1000);
    $display("link 0 peak class 1 credits %0d", credit_peak[0][1]);
    weights = '{0, 0, 0, 1};
    set_traffic(0, weights, 1, 17, 8, 8, 0);
    wait_cycles(200);

    // Link 2 takes class 1 over
    weights = '{0, 1, 0, 0};
    set_traffic(2, weights, 1, 17, 8, 8, 0);
    wait_cycles(400);
    start = transfers_at_pins[2];
    wait_cycles(1000);
    rate = rate_percent(transfers_at_pins[2] - start, 1000);
    $display("FIGURE shared_rate_pct %0d", rate);
    if (rate < 95)
      fail($sformatf("second link in class 1 reached %0d%%", rate));

    // Both links in class 1
    weights = '{0, 1, 0, 0};
    set_traffic(0, weights, 1, 17, 4, 8, 0);
    wait_cycles(600);
    drain(1500);
    check_credits_home();

    // Pool lending, one link and class at a time
    lending_phase();
    idle_return_phase();
  endtask

  // Link 2 fills class 1 behind a stalled fabric and then goes idle, so
  // that its far end gives its excess back. The words it left in the class
  // queue must then free their credits into the pool, and link 2 gets back
  // no more than its reserve while the queue drains.
  task automatic idle_return_phase();
    int weights [CLASSES];
    int returned;
    int words;
    weights = '{0, 1, 0, 0};
    fabric[1].stalled = 1;
    set_traffic(2, weights, 4, 4, 8, 8, 0);
    wait_cycles(250);
    far[2].enabled = 0;
    while (!far[2].idle())
      @(posedge clk);
    while (cycle - far[2].last_header[1] < GIVEBACK_IDLE + 60)
      @(posedge clk);
    fabric[1].stalled = 0;
    returned = credits_returned[2][1];
    words    = words_at_pins[1];
    wait_cycles(400);
    returned = credits_returned[2][1] - returned;
    $display("link 2 idle in class 1, %0d words freed, %0d credits returned", words_at_pins[1] - words,
             returned);
    if (returned > CLASS_RESERVE)
      fail($sformatf("cycle %0d idle link 2 got back %0d class 1 credits", cycle, returned));
    drain(800);
    check_credits_home();
  endtask

  // Every link sends in every class, with packets of length_min to
  // length_max flits. The far ends draw each packet as they send it, so
  // every class always has packets waiting there. Returns the fewest words
  // that one class port carried in the window, and the words of all four.
  task automatic share_phase(string label, int length_min, int length_max, int window,
                             output int fewest, output int total);
    int weights [CLASSES];
    int words [CLASSES];
    int flits;
    int hundredths;
    weights = '{1, 1, 1, 1};
    for (int l = 0; l < LINKS; l++)
      set_traffic(l, weights, length_min, length_max, 8, 8, 0);
    wait_cycles(800);

    flits = 0;
    for (int c = 0; c < CLASSES; c++) begin
      words[c] = words_at_pins[c];
      flits   -= flits_delivered[c];
    end
    wait_cycles(window);

    fewest = window;
    total  = 0;
    for (int c = 0; c < CLASSES; c++) begin
      words[c] = words_at_pins[c] - words[c];
      total   += words[c];
      flits   += flits_delivered[c];
      if (words[c] < fewest)
        fewest = words[c];
    end
    hundredths = (100 * flits + window / 2) / window;
    $display("%s, %0d to %0d flits: class shares %0d%% %0d%% %0d%% %0d%%, %0d.%02d packet flits per cycle",
             label, length_min, length_max, rate_percent(words[0], window),
             rate_percent(words[1], window), rate_percent(words[2], window),
             rate_percent(words[3], window), hundredths / 100, hundredths % 100);
  endtask

  // Full contention at far-end round trips of 1 to 24 cycles. The fabric
  // model returns each credit on the pin in the third cycle after the word.
  task automatic test_class_share();
    int window;
    int fewest;
    int total;
    int round_trips [LINKS];
    window      = 4000;
    round_trips = '{1, 8, 16, 24};
    for (int l = 0; l < LINKS; l++)
      far[l].round_trip = round_trips[l];
    wait_init();

    // Mixed lengths, judged. A port's count over the window strays by
    // up to a tenth from the mean of the four, so the mean is held to 18%
    // and each port to 16%.
    share_phase("mixed", 1, 17, window, fewest, total);
    $display("FIGURE class_share_pct %0d", rate_percent(fewest, window));
    $display("FIGURE class_share_mean_pct %0d", rate_percent(total, CLASSES * window));
    if (100 * total < 18 * CLASSES * window)
      fail($sformatf("class ports carried %0d words in %0d cycles, a mean below 18%%", total,
                     window));
    if (100 * fewest < 16 * window)
      fail($sformatf("lowest class port carried %0d words in %0d cycles, below 16%%", fewest,
                     window));

    // Short and long packets, figures only
    share_phase("short", 2, 5, window, fewest, total);
    $display("FIGURE class_share_short_pct %0d", rate_percent(fewest, window));
    share_phase("long", 16, 16, window, fewest, total);
    $display("FIGURE class_share_long_pct %0d", rate_percent(fewest, window));

    drain(2500);
    check_credits_home();
  endtask

  // Request pairs with headers exactly the minimum spacing apart, over
  // the phases of ring_clk against clk. Neither may be refused.
  task automatic spacing_phase();
    RingFrame first;
    RingFrame second;
    ring_serialize = 0;
    for (int i = 0; i < 24; i++) begin
      wait_ring(i % 4);
      first           = ring_access(i % 2, 0, 'h012, 32'(i));
      first.gap_after = REQUEST_SPACING - 3;
      second          = ring_access(0, 0, 'h010 + i % 3, 32'(i));
      ring_wait(second);
      ring_wait(first);
      wait_ring(4);
    end
    ring_serialize = 1;
  endtask

  task automatic test_ring();
    logic [31:0] value;
    RingFrame    frames [$];
    int          weights [CLASSES];
    wait_init();

    // Identity, status and scratch
    ring_read('h010, value);
    ring_read('h011, value);
    if (value[3:0] != 4'hF)
      fail($sformatf("STATUS %h after link init", value));
    ring_read('h012, value);
    ring_write('h012, 32'hA5C3_0F1E);
    ring_read('h012, value);
    ring_write('h012, 32'h0000_0001);
    ring_write('h010, 32'h0);
    ring_write('h011, 32'hFFFF_FFFF);
    ring_read('h010, value);
    ring_read('h012, value);

    // Unlisted addresses
    frames.delete();
    frames.push_back(ring_access(0, 0, 'h013, 0));
    frames.push_back(ring_access(1, 0, 'h018, 32'h1234_5678));
    frames.push_back(ring_access(0, 0, 'h1FF, 0));
    frames.push_back(ring_access(0, 0, 'h100, 0));

    // Forwarded requests and passing responses
    for (int i = 0; i < 6; i++)
      frames.push_back(ring_access(i % 2, pick(1, 15), pick(0, 511), $urandom));
    frames.push_back(ring_access(2, 0, 'h010, $urandom));
    frames.push_back(ring_access(3, 5, 'h012, $urandom));
    foreach (frames[i])
      ring_wait(frames[i]);

    // Back-to-back requests, which may find the core busy
    ring_serialize = 0;
    frames.delete();
    for (int i = 0; i < 6; i++)
      frames.push_back(ring_access(0, 0, 'h010 + i % 3, $urandom));
    frames.push_back(ring_access(1, 0, 'h012, 32'h0BAD_F00D));
    foreach (frames[i])
      ring_wait(frames[i]);
    ring_serialize = 1;
    ring_read('h012, value);

    // Counters after traffic with errors
    for (int c = 0; c < CLASSES; c++)
      weights[c] = 1;
    for (int l = 0; l < LINKS; l++)
      set_traffic(l, weights, 1, 17, 1, 4, 10);
    wait_cycles(100);
    far[1].corrupt_count = 1;
    far[2].lose_count    = 1;
    wait_cycles(200);
    far[3].malform_count = 1;
    wait_cycles(200);
    drain(1000);
    read_all_registers();

    // Clear when idle reads zero
    ring_write('h004, 32'hDEAD_BEEF);
    ring_write('h015, 32'h0);
    ring_read('h004, value);
    if (value != 0)
      fail($sformatf("LINK1_GROUPS reads %0d after a clear", value));

    // Clear and read during increments
    weights = '{1, 0, 0, 0};
    set_traffic(0, weights, 1, 3, 1, 1, 0);
    wait_cycles(100);
    ring_write('h000, 32'h0);
    ring_read('h014, value);
    ring_read('h000, value);
    wait_cycles(50);
    drain(800);
    ring_read('h000, value);
    ring_read('h014, value);
    read_all_registers();
    spacing_phase();
  endtask

  // Same layout after a core reset that follows a word of class 3 and
  // after one that follows a word of class 0. The group needs two class
  // grants before its words are packed, so words of classes 0 and 1 wait
  // together in the slice and the word port's order after reset shows.
  task automatic history_phase();
    string first;
    string timeline;
    int    last [2];
    last = '{3, 0};
    foreach (last[r]) begin
      drain(1000);
      send_alone(make_packet(0, last[r], 1));
      drain(300);
      core_reset(16);
      wait_init();
      run_layout("010", timeline);
      if (r == 0)
        first = timeline;
      else if (timeline != first)
        fail($sformatf("cycle %0d layout after a reset that followed class %0d gave%s, after class %0d%s",
                       cycle, last[r], timeline, last[0], first));
    end
    wait_cycles(GIVEBACK_IDLE + 10);
  endtask

  task automatic test_resets();
    int          weights [CLASSES];
    logic [31:0] value;
    RingFrame    frame;
    wait_init();
    for (int c = 0; c < CLASSES; c++)
      weights[c] = 1;
    for (int l = 0; l < LINKS; l++)
      set_traffic(l, weights, 1, 17, 2, 6, 10);
    wait_cycles(300);

    // Core reset alone in mid-traffic, with the ring busy
    frame = ring_access(0, 3, 'h001, 32'h5555_AAAA);
    frame = ring_access(0, 0, 'h000, 32'h0);
    core_reset_pending = 200;
    wait_cycles(60);
    frame = ring_access(0, 0, 'h011, 32'h0);
    frame = ring_access(0, 2, 'h011, 32'h0);
    frame = ring_access(1, 0, 'h012, 32'h1111_2222);
    frame = ring_access(0, 0, 'h010, 32'h0);
    ring_wait(frame);
    while (core_reset_left > 0)
      @(posedge clk);
    wait_init();
    wait_cycles(300);
    ring_read('h012, value);

    // Ring reset alone in mid-traffic
    frame = ring_access(0, 0, 'h010, 32'h0);
    wait_ring(2);
    ring_reset(4);
    wait_ring(30);
    ring_read('h000, value);
    ring_read('h010, value);

    // Accesses in the first cycle after each reset
    drain(1000);
    for (int i = 0; i < 3; i++)
      far[0].script.push_back(make_packet(0, i, 5));
    restart_on_release = 1;
    core_reset(16);
    wait_init();
    ring_reset_pending = 4;
    @(posedge ring_clk);
    frame = ring_access(0, 0, 'h010, 32'h0);
    ring_frame_on_release = 1;
    while (ring_reset_left > 0)
      @(posedge ring_clk);
    wait_ring(30);
    ring_read('h010, value);

    // Both resets together at their minimum lengths
    for (int l = 0; l < LINKS; l++)
      set_traffic(l, weights, 1, 17, 2, 6, 10);
    wait_cycles(200);
    both_resets(16, 4);
    wait_init();
    wait_ring(20);
    ring_read('h011, value);
    ring_read('h012, value);
    if (value != 0)
      fail($sformatf("SCRATCH %h after a core reset", value));

    // Core reset in each cycle of a ring-to-core access
    drain(1000);
    for (int offset = 0; offset < 48; offset += 4) begin
      logic [31:0] pattern;
      pattern = $urandom;
      frame = ring_access(1, 0, 'h012, pattern);
      while (frame.clk_in == 0)
        @(posedge clk);
      wait_cycles(offset);
      core_reset(16);
      ring_wait(frame);
      wait_init();
      ring_read('h012, value);
      if (value != 0 && !(value == pattern && !frame.error))
        fail($sformatf("SCRATCH %h after a write %s at reset offset %0d", value,
                       frame.error ? "refused" : "accepted", offset));
      ring_read('h010, value);
    end

    // Ring reset in each cycle of a ring-to-core access
    for (int offset = 0; offset < 10; offset++) begin
      frame = ring_access(0, 0, 'h000, 32'h0);
      while (frame.clk_in == 0)
        @(posedge clk);
      wait_ring(offset);
      ring_reset(4);
      wait_ring(12);
      ring_read('h010, value);
    end

    // Core reset in mid-traffic with the reset synchronizers bypassed
    for (int l = 0; l < LINKS; l++)
      set_traffic(l, weights, 1, 17, 2, 6, 10);
    wait_cycles(200);
    test_mode = 1'b1;
    core_reset(16);
    wait_cycles(4);
    test_mode = 1'b0;
    wait_init();
    ring_read('h011, value);
    for (int l = 0; l < LINKS; l++)
      set_traffic(l, weights, 1, 17, 2, 6, 10);
    wait_cycles(300);
    drain(1500);
    history_phase();
    check_credits_home();
    read_all_registers();
  endtask

  task automatic test_random();
    int weights [CLASSES];
    wait_init();
    for (int l = 0; l < LINKS; l++) begin
      for (int c = 0; c < CLASSES; c++)
        weights[c] = pick(0, 2);
      weights[l] = 1;
      set_traffic(l, weights, 1, 17, 1, 8, 20);
    end
    wait_cycles(200);
    far[pick(0, 3)].corrupt_count = 1;
    wait_cycles(500);
    drain(1500);
    check_credits_home();
    read_all_registers();
  endtask

  // ====================================================================
  // Directed ring frames
  // ====================================================================

  class RingRequest;
    int          op;
    int          hops;
    int          address;
    int          length;
    int          at;
    logic [15:0] upper;
    logic [15:0] lower;
    RingHop      sent [$];

    function new(int op, int hops, int address, int length, int at);
      this.op      = op;
      this.hops    = hops;
      this.address = address;
      this.length  = length;
      this.at      = at;
      upper        = 16'($urandom);
      lower        = 16'($urandom);
    endfunction

    function string text();
      string name;
      name = op == 0 ? "read" : op == 1 ? "write" : op == 2 ? "read response" : "write response";
      return $sformatf("%s %h of %0d hops at %0d", name, 9'(address), length, at);
    endfunction
  endclass

  // Values that reads of the listed registers return while the links
  // are quiet
  logic [31:0] ring_values [int];

  function automatic RingRequest ring_request(int op, int address, int length, int at);
    RingRequest r;
    r = new(op, 0, address, length, at);
    return r;
  endfunction

  function automatic RingHop idle_hop();
    RingHop hop;
    hop          = new();
    hop.valid    = 0;
    hop.first    = 1'($urandom);
    hop.data     = 16'($urandom);
    hop.out_data = hop.data;
    hop.role     = HOP_PASS;
    hop.frame    = null;
    return hop;
  endfunction

  // Frames with their headers at given ring cycles, sent to an idle node
  // and checked against the node's busy window. A request to a listed
  // address that finds the node idle opens a window of REQUEST_SPACING
  // cycles from its header, whether it is answered or not.
  task automatic ring_scenario(string label, RingRequest requests[$]);
    localparam int LEAD = 16;
    RingHop hops [$];
    int     span;
    int     start;
    int     busy_until;

    // Hops of the frames, with idle hops around them
    span = 0;
    foreach (requests[i])
      if (requests[i].at + requests[i].length > span)
        span = requests[i].at + requests[i].length;
    for (int t = 0; t < span + 2 * LEAD; t++)
      hops.push_back(idle_hop());
    foreach (requests[i]) begin
      RingRequest r;
      r = requests[i];
      for (int h = 0; h < r.length; h++) begin
        RingHop hop;
        hop           = new();
        hop.valid     = 1;
        hop.first     = h == 0;
        hop.data      = h == 0 ? {2'(r.op), 4'(r.hops), 1'b0, 9'(r.address)} :
                        h == 1 ? r.upper : r.lower;
        hop.out_data  = hop.data;
        hop.role      = HOP_DIRECT;
        hop.frame     = null;
        hop.seen      = 0;
        if (hops[LEAD + r.at + h].valid)
          fail($sformatf("%s: frame %0d overlaps another", label, i));
        hops[LEAD + r.at + h] = hop;
        r.sent.push_back(hop);
      end
    end

    // Sent once the frame queue is empty
    start = ring_cycle;
    while (ring_queue.size() > 0 || ring_send_position != 0) begin
      if (ring_cycle - start > 1000) begin
        fail($sformatf("%s: ring frame queue busy", label));
        return;
      end
      @(posedge ring_clk);
    end
    foreach (hops[i])
      direct_hops.push_back(hops[i]);
    ring_direct = 1;
    while (direct_hops.size() > 0)
      @(posedge ring_clk);
    wait_ring(RING_LATENCY + 4);
    ring_direct = 0;

    // Responses
    busy_until = -1000000;
    foreach (requests[i]) begin
      RingRequest  r;
      bit          error;
      logic [15:0] header;
      logic [31:0] value;
      r      = requests[i];
      header = r.sent[0].data;
      value  = {r.upper, r.lower};
      if (r.op < 2 && r.hops == 0) begin
        bit taken;
        taken = valid_address(r.address) && r.at >= busy_until;
        if (taken)
          busy_until = r.at + REQUEST_SPACING;
        error  = !taken || r.length < 3;
        header = {2'(r.op + 2), 4'd0, error, 9'(r.address)};
        if (!error && r.op == 0) begin
          if (!ring_values.exists(r.address))
            fail($sformatf("%s: no known value of register %h", label, r.address));
          else
            value = ring_values[r.address];
        end
        if (!error && r.op == 1 && ring_values.exists(r.address))
          ring_values[r.address] = r.address == 'h012 ? value : 32'd0;
      end else if (r.op < 2)
        header[13:10] = 4'(r.hops - 1);
      begin
        string out;
        string want;
        bit    wrong;
        out   = "";
        want  = "";
        wrong = 0;
        foreach (r.sent[h]) begin
          logic [15:0] expected;
          expected = h == 0 ? header : h == 1 ? value[31:16] : value[15:0];
          if (!r.sent[h].seen)
            fail($sformatf("%s: %s, hop %0d never left the node", label, r.text(), h));
          else if (r.sent[h].seen_data !== expected)
            wrong = 1;
          out  = {out, $sformatf(" %h", r.sent[h].seen_data)};
          want = {want, $sformatf(" %h", expected)};
        end
        if (wrong)
          fail($sformatf("%s: %s, error %b, expected %b, hops out%s, expected%s", label, r.text(),
                         r.sent[0].seen_data[9], header[9], out, want));
      end
    end
  endtask

  // Known register values, read through the frame queue
  task automatic ring_values_prepare();
    logic [31:0] value;
    ring_values.delete();
    ring_values['h010] = 32'h5258_4431;
    ring_write('h012, 32'h6C1E_93B5);
    ring_values['h012] = 32'h6C1E_93B5;
    ring_read('h000, value);
    if (value == 0)
      fail("LINK0_GROUPS reads 0 after link init, so a clear cannot show");
    ring_values['h000] = value;
  endtask

  task automatic test_ring_spacing();
    RingRequest requests [$];
    wait_init();
    ring_values_prepare();

    // Second read after a whole read
    for (int k = 3; k <= 12; k++)
      ring_scenario($sformatf("ring_spacing read %0d after a whole read", k),
                    '{ring_request(0, 'h010, 3, 0), ring_request(0, 'h010, 3, k)});

    // Read after a write cut short after one or two hops
    for (int cut = 1; cut <= 2; cut++)
      for (int k = 3; k <= 12; k++)
        ring_scenario($sformatf("ring_spacing read %0d after a write of %0d hops", k, cut),
                      '{ring_request(1, 'h012, cut, 0), ring_request(0, 'h010, 3, k)});

    // A refused request does not extend the window
    for (int s = 3; s <= 7; s++)
      ring_scenario($sformatf("ring_spacing reads at 0, %0d and 10", s),
                    '{ring_request(0, 'h010, 3, 0), ring_request(0, 'h010, 3, s),
                      ring_request(0, 'h010, 3, 10)});
    for (int s = 3; s <= 8; s++)
      ring_scenario($sformatf("ring_spacing read at 0, cut write at %0d, read at 10", s),
                    '{ring_request(0, 'h010, 3, 0), ring_request(1, 'h012, 1, s),
                      ring_request(0, 'h010, 3, 10)});
    ring_scenario("ring_spacing reads at 0, 9 and 12",
                  '{ring_request(0, 'h010, 3, 0), ring_request(0, 'h012, 3, 9),
                    ring_request(0, 'h010, 3, 12)});

    // Unlisted, forwarded and response frames leave the node idle
    ring_scenario("ring_spacing read after an unlisted read",
                  '{ring_request(0, 'h013, 3, 0), ring_request(0, 'h010, 3, 3)});
    ring_scenario("ring_spacing read after an unlisted write",
                  '{ring_request(1, 'h100, 3, 0), ring_request(0, 'h012, 3, 3)});
    requests = '{ring_request(0, 'h010, 3, 0), ring_request(0, 'h010, 3, 3)};
    requests[0].hops = 2;
    ring_scenario("ring_spacing read after a forwarded read", requests);
    requests = '{ring_request(2, 'h010, 3, 0), ring_request(0, 'h010, 3, 3)};
    ring_scenario("ring_spacing read after a read response", requests);
    read_all_registers();
  endtask

  task automatic test_ring_cut();
    wait_init();
    ring_values_prepare();

    // Reads cut by a gap
    for (int cut = 1; cut <= 2; cut++) begin
      ring_scenario($sformatf("ring_cut read of %0d hops", cut),
                    '{ring_request(0, 'h010, cut, 0), ring_request(0, 'h010, 3, 12)});
      ring_scenario($sformatf("ring_cut SCRATCH read of %0d hops", cut),
                    '{ring_request(0, 'h012, cut, 0), ring_request(0, 'h012, 3, 12)});
    end

    // Reads cut by a new first hop
    for (int cut = 1; cut <= 2; cut++)
      ring_scenario($sformatf("ring_cut read of %0d hops before a new frame", cut),
                    '{ring_request(0, 'h010, cut, 0), ring_request(0, 'h010, 3, cut),
                      ring_request(0, 'h010, 3, 12)});

    // Writes cut short change nothing
    for (int cut = 1; cut <= 2; cut++) begin
      ring_scenario($sformatf("ring_cut SCRATCH write of %0d hops", cut),
                    '{ring_request(1, 'h012, cut, 0), ring_request(0, 'h012, 3, 12)});
      ring_scenario($sformatf("ring_cut SCRATCH write of %0d hops before a new frame", cut),
                    '{ring_request(1, 'h012, cut, 0), ring_request(1, 'h012, 3, cut),
                      ring_request(0, 'h012, 3, 12)});
    end

    // A counter is neither read nor cleared by an access cut short
    for (int cut = 1; cut <= 2; cut++) begin
      ring_scenario($sformatf("ring_cut LINK0_GROUPS read of %0d hops", cut),
                    '{ring_request(0, 'h000, cut, 0), ring_request(0, 'h000, 3, 12)});
      ring_scenario($sformatf("ring_cut LINK0_GROUPS write of %0d hops", cut),
                    '{ring_request(1, 'h000, cut, 0), ring_request(0, 'h000, 3, 12)});
    end
    read_all_registers();
  endtask

  // ====================================================================
  // Replay repeat window
  // ====================================================================

  // Cycles with link 0's classes kept in use, so that its far end sends
  // no giveback group in between
  task automatic link0_hold(int cycles);
    repeat (cycles) begin
      for (int c = 0; c < CLASSES; c++)
        far[0].last_header[c] = cycle;
      @(posedge clk);
    end
  endtask

  // A one-transfer group with a bad CRC on link 0, whose clean copy the
  // far end resends so that it is at the PCS pins the given number of
  // cycles after the replay request, or not at all for a negative delay
  task automatic replay_case(int delay);
    Packet packets [$];
    int    offsets [$];
    int    seq;
    int    first;
    int    request_at;
    int    start;

    wait_link0_idle();
    seq                        = far[0].seq_next;
    first                      = replay_pulse_at[0].size();
    far[0].ignore_replay_count = 1000;
    far[0].corrupt_count       = 1;
    far[0].queue_layout(packets, offsets, 1);

    // Request for the bad group
    start = cycle;
    while (replay_pulse_at[0].size() == first && cycle - start < 100)
      link0_hold(1);
    if (replay_pulse_at[0].size() == first) begin
      fail($sformatf("cycle %0d replay_window no replay request for seq %0d", cycle, seq));
      far[0].ignore_replay_count = 0;
      return;
    end
    request_at = replay_pulse_at[0][first];
    if (replay_pulse_seq[0][first] != seq)
      fail($sformatf("cycle %0d replay_window request for seq %0d, expected %0d", request_at,
                     replay_pulse_seq[0][first], seq));

    // Resend, then a window past two repeats
    if (delay >= 0) begin
      far[0].resend_seq   = seq;
      far[0].resend_cycle = request_at + delay;
    end
    while (cycle - 1 < request_at + 2 * REPEAT_DELAY + 10)
      link0_hold(1);

    if (delay > REPLAY_REPEAT) begin
      int repeats;
      repeats = replay_pulse_at[0].size() - first - 1;
      if (repeats != 1 || replay_pulse_at[0][first + 1] - request_at != REPEAT_DELAY)
        fail($sformatf("cycle %0d replay_window %0d repeats%s with group %0d at request + %0d, expected one at + %0d",
                       cycle, repeats, repeats > 0 ? $sformatf(", the first at request + %0d",
                       replay_pulse_at[0][first + 1] - request_at) : "", seq, delay, REPEAT_DELAY));
    end else if (delay >= 0) begin
      for (int i = first + 1; i < replay_pulse_at[0].size(); i++)
        fail($sformatf("cycle %0d replay_window tx0_replay_req for seq %0d repeated at request + %0d, though group %0d was at the PCS pins at request + %0d",
                       replay_pulse_at[0][i], replay_pulse_seq[0][i],
                       replay_pulse_at[0][i] - request_at, seq, delay));
    end
    if (delay >= 0) begin
      if (ref_rx[0].replay_wait || ref_rx[0].expected_seq != (seq + 1) % 256)
        fail($sformatf("cycle %0d replay_window resent group %0d not accepted", cycle, seq));
      $display("replay_window group at request + %0d: %0d repeats", delay,
               replay_pulse_at[0].size() - first - 1);
    end else begin
      for (int i = 1; i <= 2; i++) begin
        if (replay_pulse_at[0].size() <= first + i) begin
          fail($sformatf("cycle %0d replay_window repeat %0d of the request of cycle %0d missing",
                         cycle, i, request_at));
          break;
        end
        $display("replay_window no group: repeat %0d at request + %0d", i,
                 replay_pulse_at[0][first + i] - request_at);
        if (replay_pulse_at[0][first + i] - request_at != i * REPEAT_DELAY)
          fail($sformatf("cycle %0d replay_window repeat %0d at request + %0d, expected + %0d",
                         replay_pulse_at[0][first + i], i, replay_pulse_at[0][first + i] - request_at,
                         i * REPEAT_DELAY));
        if (replay_pulse_seq[0][first + i] != seq)
          fail($sformatf("cycle %0d replay_window repeat for seq %0d, expected %0d",
                         replay_pulse_at[0][first + i], replay_pulse_seq[0][first + i], seq));
      end

      // The wait ends with the resent group
      far[0].resend_seq   = seq;
      far[0].resend_cycle = cycle + 1;
      start = cycle;
      while (ref_rx[0].replay_wait && cycle - start < 200)
        link0_hold(1);
      if (ref_rx[0].replay_wait)
        fail($sformatf("cycle %0d replay_window wait not ended by the resent group", cycle));
    end

    // Requests still on their way to the far end are ignored too
    link0_hold(far[0].round_trip + 80);
    far[0].ignore_replay_count = 0;
  endtask

  task automatic test_replay_window();
    wait_init();
    repeat_own_check[0] = 1;
    for (int delay = REPLAY_REPEAT - 5; delay <= REPLAY_REPEAT + 1; delay++)
      replay_case(delay);
    replay_case(-1);
    repeat_own_check[0] = 0;
    drain(500);
    check_credits_home();
    read_all_registers();
  endtask

  // ====================================================================
  // First-word latency of directed groups
  // ====================================================================

  // One group from an idle block, with every packet's first word held
  // to the bound of 22 cycles from the group's last transfer
  task automatic latency_group(string label, int l, Packet packets[$], int offsets[$],
                               int transfers, inout int worst);
    int    first;
    int    seen [CLASSES];
    string delays;
    bit    late;

    drain(300);
    wait_cycles(30);
    first = first_word_class.size();
    send_layout(l, packets, offsets, transfers);
    drain(300);

    // First words in class order, matched to the group's packets
    for (int c = 0; c < CLASSES; c++)
      seen[c] = 0;
    delays = "";
    late   = 0;
    foreach (packets[p]) begin
      int found;
      int count;
      found = -1;
      count = 0;
      for (int i = first; i < first_word_class.size(); i++)
        if (first_word_class[i] == packets[p].cls) begin
          if (count == seen[packets[p].cls])
            found = i;
          count++;
        end
      seen[packets[p].cls]++;
      if (found < 0) begin
        fail($sformatf("%s: no first word of the class %0d packet", label, packets[p].cls));
        continue;
      end
      delays = {delays, $sformatf(" %0d", first_word_delay[found])};
      if (first_word_delay[found] > worst)
        worst = first_word_delay[found];
      if (first_word_delay[found] > 22)
        late = 1;
    end
    if (late)
      fail($sformatf("%s: first words at%s cycles after the group, bound 22", label, delays));
  endtask

  // Packets of several classes in turn in one group of one link
  task automatic test_latency_classes();
    string orders [$];
    int    worst;
    int    shape;
    orders = '{"01", "10", "23", "31", "012", "210", "132", "302", "0123", "3210", "1302",
               "2031"};
    worst  = 0;
    shape  = 0;
    wait_init();
    foreach (orders[o]) begin
      for (int variant = 0; variant < 3; variant++) begin
        Packet packets [$];
        int    offsets [$];
        int    used;
        int    transfers;
        int    l;
        string lengths;
        string slots;
        string label;
        l       = shape % LINKS;
        used    = 0;
        lengths = "";
        slots   = "";

        // Variant 0 packs 1-flit packets, the others draw lengths and gaps
        for (int i = 0; i < orders[o].len(); i++) begin
          int flits;
          int gap;
          flits = variant == 0 ? 1 : pick(1, 4);
          gap   = variant == 0 ? 0 : pick(0, 2);
          if (i > 0)
            used += gap;
          packets.push_back(make_packet(l, orders[o].substr(i, i).atoi(), flits));
          offsets.push_back(used);
          lengths = {lengths, $sformatf(" %0d", flits)};
          slots   = {slots, $sformatf(" %0d", used)};
          used += flits;
        end
        transfers = (used + 4) / 4;
        if (variant == 2)
          transfers = pick(transfers, 8);
        label = $sformatf("latency_classes link %0d classes %s, flits%s at slots%s, %0d transfers",
                          l, orders[o], lengths, slots, transfers);
        latency_group(label, l, packets, offsets, transfers, worst);
        shape++;
      end
    end
    check_credits_home();
    $display("FIGURE classes_first_word_latency_cycles %0d", worst);
  endtask

  // Lone packets spread over two or more transfers, from each header slot
  // of the first transfer to each slot of the last
  task automatic test_latency_spread();
    int worst;
    int shape;
    wait_init();
    latency_phase();
    worst = max_first_word;
    shape = 0;
    for (int transfers = 2; transfers <= 5; transfers++)
      for (int header = 0; header < 4; header++)
        for (int tail = 0; tail < 3; tail++) begin
          Packet packets [$];
          int    offsets [$];
          int    flits;
          int    l;
          flits = 4 * (transfers - 1) + tail - header + 1;
          if (flits > 17)
            continue;
          l = shape % LINKS;
          packets.push_back(make_packet(l, (shape / LINKS) % CLASSES, flits));
          offsets.push_back(header);
          latency_group($sformatf("latency_spread link %0d, %0d flits from slot %0d of %0d transfers",
                                  l, flits, header, transfers), l, packets, offsets, transfers, worst);
          shape++;
        end
    check_credits_home();
    $display("FIGURE class_entries %0d", rxdl_pkg::CLASS_ENTRIES);
    $display("FIGURE spread_first_word_latency_cycles %0d", worst);
  endtask

  // ====================================================================
  // Grants held ahead of their packets
  // ====================================================================

  // Groups queued on several links in the same cycle, once every one of
  // those links is free and holds the class credits of its group
  task automatic send_together(Packet packets [LINKS][$], int offsets [LINKS][$],
                               int transfers [LINKS]);
    forever begin
      bit ready;
      ready = 1;
      for (int l = 0; l < LINKS; l++) begin
        int need [CLASSES];
        if (packets[l].size() == 0)
          continue;
        if (far[l].on_wire != null || far[l].pending != null)
          ready = 0;
        for (int c = 0; c < CLASSES; c++)
          need[c] = 0;
        foreach (packets[l][p])
          need[packets[l][p].cls] += packets[l][p].words();
        for (int c = 0; c < CLASSES; c++)
          if (far[l].class_credits[c] < need[c])
            ready = 0;
      end
      if (ready)
        break;
      @(posedge clk);
    end
    for (int l = 0; l < LINKS; l++)
      if (packets[l].size() > 0) begin
        far[l].queue_layout(packets[l], offsets[l], transfers[l]);
        foreach (packets[l][p])
          far[l].last_header[packets[l][p].cls] = cycle;
      end
  endtask

  // Links 0 and 1 each send A (1 flit), X (4 flits) and Y (1 flit) in one
  // group of three transfers, link 0 in classes 1, 2, 1 and link 1 in
  // classes 2, 1, 2, at several slot layouts
  task automatic test_grant_ahead();
    int layouts [$][3];
    layouts = '{'{0, 1, 5}, '{0, 4, 8}, '{0, 5, 10}, '{3, 4, 8}, '{3, 4, 10}, '{1, 4, 10},
                '{2, 3, 7}, '{0, 6, 10}};
    wait_init();

    // Three passes, so that the groups start at other hold buffer entries
    for (int round = 0; round < 3; round++)
      foreach (layouts[k]) begin
        Packet packets   [LINKS][$];
        int    offsets   [LINKS][$];
        int    transfers [LINKS];
        for (int l = 0; l < 2; l++) begin
          int mine;
          int other;
          mine  = l == 0 ? 1 : 2;
          other = l == 0 ? 2 : 1;
          packets[l] = '{make_packet(l, mine, 1), make_packet(l, other, 4),
                         make_packet(l, mine, 1)};
          offsets[l] = '{layouts[k][0], layouts[k][1], layouts[k][2]};
          transfers[l] = 3;
        end

        // Classes unowned before every case
        drain(300);
        wait_cycles(30);
        send_together(packets, offsets, transfers);
        drain(600);
      end
    check_credits_home();
  endtask

  // All four links at once, each a group of four to eight packets whose
  // classes come in a different order on every link
  task automatic test_grant_ahead_all();
    wait_init();
    for (int round = 0; round < 48; round++) begin
      Packet packets   [LINKS][$];
      int    offsets   [LINKS][$];
      int    transfers [LINKS];
      for (int l = 0; l < LINKS; l++) begin
        int count;
        int used;
        int step;
        count = pick(4, 8);
        step  = (l % 2 == 0) ? 1 : 3;
        used  = 0;
        for (int p = 0; p < count; p++) begin
          int flits;
          int cls;
          flits = pick(1, 4);
          cls   = round % 3 == 2 ? pick(0, CLASSES - 1) : (l + step * p) % CLASSES;
          if (used + flits + 1 > 32)
            break;
          packets[l].push_back(make_packet(l, cls, flits));
          offsets[l].push_back(used);
          used += flits;
          if (p < count - 1)
            used += pick(0, 1);
        end
        transfers[l] = pick((used + 4) / 4, 8);
      end
      drain(300);
      wait_cycles(30);
      send_together(packets, offsets, transfers);
      drain(600);
    end
    check_credits_home();
  endtask

  // ====================================================================
  // First-word latency over group shapes
  // ====================================================================

  // First word of each packet of one group from an idle block, in packet
  // order, or -1 for a packet whose first word was not seen
  task automatic group_first_words(int l, Packet packets[$], int offsets[$], int transfers,
                                   output int delays[$]);
    int first;
    int seen [CLASSES];
    drain(300);
    wait_cycles(30);
    first = first_word_class.size();
    send_layout(l, packets, offsets, transfers);
    drain(300);

    for (int c = 0; c < CLASSES; c++)
      seen[c] = 0;
    delays.delete();
    foreach (packets[p]) begin
      int found;
      int count;
      found = -1;
      count = 0;
      for (int i = first; i < first_word_class.size(); i++)
        if (first_word_class[i] == packets[p].cls) begin
          if (count == seen[packets[p].cls])
            found = i;
          count++;
        end
      seen[packets[p].cls]++;
      delays.push_back(found < 0 ? -1 : first_word_delay[found]);
    end
  endtask

  // One shape from letters that name its classes in turn ("abca"), with
  // lengths, gaps, lead and alignment as drawn by the caller
  task automatic group_shape(string letters, int classes [CLASSES], int flits [$], int gaps [$],
                             int lead, bit tail, int transfers, int l, output Packet packets[$],
                             output int offsets[$], output int used_transfers);
    int span;
    int start;
    int at;
    span = 0;
    foreach (flits[p])
      span += flits[p] + (p > 0 ? gaps[p] : 0);
    used_transfers = transfers;
    if (4 * used_transfers - 1 < span + lead)
      used_transfers = (span + lead + 4) / 4;
    start = tail ? 4 * used_transfers - 1 - span : lead;
    packets.delete();
    offsets.delete();
    at = start;
    foreach (flits[p]) begin
      if (p > 0)
        at += gaps[p];
      packets.push_back(make_packet(l, classes[letters[p] - "a"], flits[p]));
      offsets.push_back(at);
      at += flits[p];
    end
  endtask

  // One shape of up to four packets, held to the bound of 22 cycles where
  // it applies and measured otherwise
  task automatic shape_latency(int l, Packet packets[$], int offsets[$], int transfers,
                               inout int checked_count, inout int checked_worst,
                               inout int open_count, inout int open_worst);
    int    delays [$];
    int    kinds;
    bit    bounded;
    bit    late;
    string text;

    // At CLASS_ENTRIES 1 only distinct classes, or one class in at most
    // three transfers
    kinds = 0;
    for (int c = 0; c < CLASSES; c++)
      foreach (packets[p])
        if (packets[p].cls == c) begin
          kinds++;
          break;
        end
    bounded = rxdl_pkg::CLASS_ENTRIES > 1 || kinds == packets.size() ||
              (kinds == 1 && transfers <= 3);

    group_first_words(l, packets, offsets, transfers, delays);
    text = "";
    late = 0;
    foreach (packets[p]) begin
      text = {text, $sformatf(" %0d:%0d@%0d=%0d", packets[p].cls, packets[p].length + 1,
                              offsets[p], delays[p])};
      if (delays[p] < 0 || (bounded && delays[p] > 22))
        late = 1;
      if (bounded && delays[p] > checked_worst)
        checked_worst = delays[p];
      if (!bounded && delays[p] > open_worst)
        open_worst = delays[p];
    end
    if (late)
      fail($sformatf("latency_groups link %0d, %0d transfers, class:flits@slot=first word%s, bound 22",
                     l, transfers, text));
    if (bounded)
      checked_count++;
    else
      open_count++;
  endtask

  // Groups of up to four packets, held to the bound where the Latency
  // section of the interface specification gives it, and larger groups,
  // measured only
  task automatic test_latency_groups();
    string patterns [$];
    int    edge_shapes [$][$];
    int    checked_count;
    int    checked_worst;
    int    open_count;
    int    open_worst;
    int    large_count;
    int    large_worst;
    int    shape;

    // Class patterns up to renaming, as restricted growth strings
    for (int n = 1; n <= 4; n++)
      for (int code = 0; code < (1 << (2 * n)); code++) begin
        string letters;
        int    highest;
        bit    valid;
        letters = "";
        highest = -1;
        valid   = 1;
        for (int p = 0; p < n; p++) begin
          int digit;
          digit = (code >> (2 * p)) & 3;
          if (digit > highest + 1)
            valid = 0;
          if (digit > highest)
            highest = digit;
          letters = {letters, string'(8'("a" + digit))};
        end
        if (valid)
          patterns.push_back(letters);
      end

    edge_shapes = '{'{3, 1, 4, 1, 1, 4, 5, 1, 1, 10}, '{3, 1, 1, 0, 1, 4, 1, 1, 3, 7, 1, 1, 10},
                    '{3, 2, 4, 0, 2, 2, 4, 2, 2, 6, 2, 1, 8}, '{4, 3, 4, 1, 0, 1, 6, 2, 2, 7, 1, 4, 11},
                    '{4, 0, 4, 2, 3, 1, 6, 2, 4, 7, 1, 2, 12}, '{7, 3, 4, 17, 1, 2, 21, 2, 4, 23},
                    '{7, 2, 1, 16, 1, 4, 18, 3, 1, 22, 0, 4, 23}};
    checked_count = 0;
    checked_worst = 0;
    open_count = 0;
    open_worst = 0;
    large_count = 0;
    large_worst = 0;
    shape = 0;
    cycle_limit = 60000;
    wait_init();

    // Up to four packets, six shapes a pattern. The patterns that stay
    // bounded at CLASS_ENTRIES 1 (distinct classes, or one class in at most
    // three transfers) get eight more.
    foreach (patterns[k])
      for (int variant = 0; variant < 14; variant++) begin
        Packet packets [$];
        int    offsets [$];
        int    flits [$];
        int    gaps [$];
        int    classes [CLASSES];
        int    transfers;
        int    lead;
        int    span;
        int    letter_kinds;
        bit    tail;
        int    l;

        letter_kinds = 0;
        foreach (patterns[k][p])
          if (patterns[k][p] - "a" + 1 > letter_kinds)
            letter_kinds = patterns[k][p] - "a" + 1;
        if (variant >= 6 && letter_kinds > 1 && letter_kinds < patterns[k].len())
          continue;

        l = shape % LINKS;
        classes = '{0, 1, 2, 3};
        classes.shuffle();
        do begin
          flits.delete();
          gaps.delete();
          span = 0;
          for (int p = 0; p < patterns[k].len(); p++) begin
            case (variant)
              0: flits.push_back(1);
              1: flits.push_back(4);
              5: flits.push_back(4);
              default: flits.push_back(pick(1, 4));
            endcase
            case (variant)
              0, 1: gaps.push_back(0);
              5: gaps.push_back(2);
              default: gaps.push_back(pick(0, 2));
            endcase
            span += flits[p] + (p > 0 ? gaps[p] : 0);
          end
          lead = variant == 3 || variant >= 6 ? pick(0, 3) : 0;
        end while (variant >= 6 && letter_kinds == 1 && span + lead + 1 > 12);
        tail      = variant == 2 || variant == 4 || variant == 5 || (variant >= 6 && variant % 2 == 1);
        transfers = variant >= 3 ? pick(1, variant >= 6 && letter_kinds == 1 ? 3 : 8) : 1;
        group_shape(patterns[k], classes, flits, gaps, lead, tail, transfers, l, packets,
                    offsets, transfers);

        shape_latency(l, packets, offsets, transfers, checked_count, checked_worst, open_count,
                      open_worst);
        shape++;
      end

    // Shapes at the edge of the bound, as transfers then class, flits and
    // slot of each packet
    foreach (edge_shapes[e]) begin
      Packet packets [$];
      int    offsets [$];
      int    l;
      l = shape % LINKS;
      for (int i = 1; i + 2 < edge_shapes[e].size(); i += 3) begin
        packets.push_back(make_packet(l, edge_shapes[e][i], edge_shapes[e][i+1]));
        offsets.push_back(edge_shapes[e][i+2]);
      end
      shape_latency(l, packets, offsets, edge_shapes[e][0], checked_count, checked_worst,
                    open_count, open_worst);
      shape++;
    end

    // Five to sixteen packets of two to four classes
    for (int round = 0; round < 24; round++) begin
      Packet packets [$];
      int    offsets [$];
      int    delays [$];
      int    flits [$];
      int    gaps [$];
      int    classes [CLASSES];
      int    per_class [CLASSES];
      int    count;
      int    kinds;
      int    transfers;
      int    l;
      string letters;

      l = shape % LINKS;
      classes = '{0, 1, 2, 3};
      classes.shuffle();
      count = round % 2 == 0 ? pick(5, 8) : pick(9, 16);
      kinds = pick(2, 4);
      letters = "";
      for (int c = 0; c < CLASSES; c++)
        per_class[c] = 0;

      // At most the class credit reserve of 1-word packets in one class
      for (int p = 0; p < count; p++) begin
        int letter;
        letter = p;
        if (p >= kinds)
          do
            letter = pick(0, kinds - 1);
          while (per_class[letter] >= CLASS_RESERVE);
        per_class[letter]++;
        letters = {letters, string'(8'("a" + letter))};
        flits.push_back(round % 2 == 0 ? pick(1, 3) : 1);
        gaps.push_back(pick(0, 1));
      end
      group_shape(letters, classes, flits, gaps, 0, round % 4 == 1, pick(1, 8), l, packets,
                  offsets, transfers);
      group_first_words(l, packets, offsets, transfers, delays);
      foreach (delays[p]) begin
        if (delays[p] < 0)
          fail($sformatf("latency_groups link %0d: no first word of the class %0d packet %0d of %0d",
                         l, packets[p].cls, p, count));
        if (delays[p] > large_worst)
          large_worst = delays[p];
      end
      large_count++;
      shape++;
    end

    check_credits_home();
    $display("FIGURE class_entries %0d", rxdl_pkg::CLASS_ENTRIES);
    $display("FIGURE groups_checked %0d", checked_count);
    $display("FIGURE groups_first_word_latency_cycles %0d", checked_worst);
    $display("FIGURE groups_unbounded %0d", open_count);
    if (open_count > 0)
      $display("FIGURE unbounded_groups_first_word_latency_cycles %0d", open_worst);
    $display("FIGURE large_groups %0d", large_count);
    $display("FIGURE large_groups_first_word_latency_cycles %0d", large_worst);
  endtask

  // ====================================================================
  // Go-back-N recovery
  // ====================================================================

  localparam int RECOVERY_CYCLES   = 1000;
  localparam int INIT_CYCLES       = 500;
  localparam int BLACKOUT_CYCLES   = 300;
  localparam int LOSS_RECOVERY     = 128;

  bit room_reported [LINKS];

  // Hold buffer entries in use, counted at the pins: accepted transfers
  // not yet returned, and the transfers of the group still open
  function automatic int hold_in_use(int l);
    return ref_rx[l].accepted_transfers - hold_returned[l] + ref_rx[l].kind.size();
  endfunction

  // Credits at the far end, and those on their way back to it, must fit
  // in the free entries. An excess overruns the buffer once spent.
  function automatic void check_hold_room(int at);
    for (int l = 0; l < LINKS; l++) begin
      int used;
      int credits;
      used    = hold_in_use(l);
      credits = far[l].hold_credits + far[l].returns_in_flight();
      if (used > HOLD_CREDITS) begin
        if (!room_reported[l])
          fail($sformatf("cycle %0d link %0d hold buffer overrun, %0d transfers held", at, l, used));
        room_reported[l] = 1;
      end else if (credits + used > HOLD_CREDITS) begin
        if (!room_reported[l])
          fail($sformatf("cycle %0d link %0d far end holds %0d hold credits (%0d returning) with %0d free entries",
                         at, l, far[l].hold_credits, far[l].returns_in_flight(),
                         HOLD_CREDITS - used));
        room_reported[l] = 1;
      end else
        room_reported[l] = 0;
    end
  endfunction

  // Links 1 to 3 stream classes 1 and 2. Link 0 sends mostly class 0 with
  // a class 1 or 2 packet now and then, which holds up the reads behind it
  // until its grant comes, so that link 0's far end runs short of hold
  // credits. Class 0 has no other sender, so its class credits do not run
  // out first.
  task automatic contend_link0(int length_min, int length_max, int group_min, int group_max);
    int weights [CLASSES];
    weights = '{0, 1, 1, 0};
    for (int l = 1; l < LINKS; l++)
      set_traffic(l, weights, 17, 17, 5, 8, 0);
    weights = '{2, 1, 1, 0};
    set_traffic(0, weights, length_min, length_max, group_min, group_max, 0);
    far[0].credit_per_transfer = 1;
  endtask

  // +former_rules gives link 0's far end the replay and init rules from
  // before closing transfers and probes, under which these runs fail.
  // +former_probe gives it the former probe trigger, under which
  // stalled_resend fails.
  function automatic void select_rules();
    far[0].former_rules = $test$plusargs("former_rules");
    far[0].former_probe = $test$plusargs("former_probe");
  endfunction

  task automatic recover_and_check(string name);
    int start;
    start = cycle;
    drain(RECOVERY_CYCLES);
    check_credits_home();
    $display("%s: link 0 drained %0d cycles after traffic stopped, %0d replays seen, %0d stalled cycles",
             name, cycle - start, far[0].replays_seen, far[0].stalled_cycles);
  endtask

  // A one-transfer group E fails while link 0's far end is short of hold
  // credits, so that the request may find it in mid-group without the
  // credits to finish. It must then close that group at once and end the
  // resent E within 40 cycles of the request, which the far-end model
  // checks. Attempts go on until three requests have found it so.
  task automatic test_replay_late();
    int attempt;
    select_rules();
    wait_init();
    contend_link0(1, 7, 1, 8);
    attempt = 0;
    while (attempt < 30 && far[0].short_closes < 3) begin
      int request;
      int requests;
      int short_closes;
      wait_cycles(pick(20, 60));
      while (far[0].hold_credits > 8)
        @(posedge clk);
      short_closes          = far[0].short_closes;
      far[0].corrupt_length = 1;
      send_alone(make_packet(0, 0, 1));
      while (far[0].corrupt_length != 0)
        @(posedge clk);
      while (ref_rx[0].last_request <= far[0].corrupt_sent_at &&
             cycle - far[0].corrupt_sent_at < 300)
        @(posedge clk);
      request = ref_rx[0].last_request;
      while (far[0].resend_at == 0 && cycle - request < 400)
        @(posedge clk);
      wait_cycles(150);
      requests = ref_rx[0].replays.count_between(far[0].corrupt_sent_at, cycle);
      $display("replay_late: attempt %0d, group %0d failed at %0d, request at %0d, %s, resent group ended %0d cycles after the request",
               attempt, far[0].corrupt_seq, far[0].corrupt_sent_at, request,
               far[0].short_closes > short_closes ? "closed short" : "not short",
               far[0].resend_delay);
      if (requests != 1)
        fail($sformatf("replay_late: %0d replay requests after the error in group %0d", requests,
                       far[0].corrupt_seq));
      attempt++;
    end
    if (far[0].short_closes == 0)
      fail($sformatf("replay_late: in %0d attempts no request found the far end short of hold credits in mid-group",
                     attempt));
    recover_and_check("replay_late");
  endtask

  // Every group that link 0 sends for 300 cycles is lost, so its far end
  // spends its whole credit window on groups that the slice never sees
  task automatic test_window_loss();
    int weights [CLASSES];
    int groups;
    int loss_end;
    select_rules();
    wait_init();
    far[0].round_trip = 12;
    weights = '{0, 1, 0, 0};
    set_traffic(0, weights, 7, 7, 8, 8, 0);
    wait_cycles(300);
    far[0].blackout_from  = cycle;
    far[0].blackout_until = cycle + BLACKOUT_CYCLES;
    loss_end              = far[0].blackout_until;
    wait_cycles(BLACKOUT_CYCLES);
    $display("window_loss: %0d groups lost, far end at %0d hold credits", far[0].lost_total,
             far[0].hold_credits);
    if (far[0].hold_credits != 0)
      fail("window_loss: link 0's far end kept hold credits through the loss");
    groups = ref_rx[0].accepted_groups;
    while (ref_rx[0].accepted_groups == groups && cycle - loss_end < RECOVERY_CYCLES)
      @(posedge clk);
    if (ref_rx[0].accepted_groups == groups || cycle - loss_end > LOSS_RECOVERY)
      fail($sformatf("window_loss: first group accepted on link 0 %0d cycles after the loss, bound %0d",
                     cycle - loss_end, LOSS_RECOVERY));
    $display("window_loss: first group accepted %0d cycles after the loss, %0d probes sent",
             cycle - loss_end, far[0].probes_sent);
    wait_cycles(300);
    recover_and_check("window_loss");
    read_all_registers();
  endtask

  // Core reset while link 0's far end holds no hold credit in mid-group
  task automatic test_reset_midgroup();
    int start;
    int closes;
    select_rules();
    wait_init();
    contend_link0(7, 17, 8, 8);
    start = cycle;
    // No credit may be on its way back either, since one that arrives
    // before the init request lets the far end end its group normally
    while (!(far[0].hold_credits == 0 && far[0].returns_in_flight() == 0 && far[0].on_wire != null) &&
           cycle - start < 3000)
      @(posedge clk);
    if (far[0].hold_credits != 0 || far[0].returns_in_flight() != 0 || far[0].on_wire == null) begin
      fail("reset_midgroup: link 0's far end never ran out of hold credits in mid-group");
      finish_run();
    end
    $display("reset_midgroup: reset at %0d with the far end at group %0d, transfer %0d",
             cycle, far[0].on_wire.seq, far[0].wire_position);
    closes = far[0].closes_sent;
    core_reset(16);
    start = cycle;
    while (ref_rx[0].init && cycle - start < INIT_CYCLES)
      @(posedge clk);
    if (far[0].closes_sent == closes && !far[0].former_rules)
      fail("reset_midgroup: link 0's far end restarted without a closing transfer");
    if (ref_rx[0].init)
      fail($sformatf("reset_midgroup: link 0 not initialized %0d cycles after the reset, tx0_init_req %b",
                     INIT_CYCLES, tx_init_req[0]));
    else
      $display("reset_midgroup: link 0 initialized %0d cycles after the reset", cycle - start);
    wait_cycles(300);
    recover_and_check("reset_midgroup");
  endtask

  // ====================================================================
  // Resend stalled for hold credits
  // ====================================================================

  localparam int STALL_ATTEMPTS = 8;

  // Link 0 group of the given number of transfers with one 1-flit packet
  // of class 0, or with none
  task automatic send_sparse(int transfers, bit packet);
    Packet packets [$];
    int    offsets [$];
    if (packet) begin
      packets = '{make_packet(0, 0, 1)};
      offsets = '{0};
    end
    send_layout(0, packets, offsets, transfers);
  endtask

  // A group E fails while link 0's far end is short of hold credits in
  // the group X behind it, so that X is closed short and resent whole.
  // The reads stop behind two groups of 1-flit packets of classes 1 and
  // 2, which links 1 to 3 keep busy, so that the resent X waits for hold
  // credits for more than the probe silence with every group ahead of it
  // acknowledged. No probe may end it there, since the request that such
  // a probe raises finds only the credits of the copy it ended. The
  // resent E must end within 40 cycles of the request, which the far-end
  // model checks, and the credits must come home.
  task automatic test_stalled_resend();
    int weights [CLASSES];
    int attempt;
    select_rules();
    wait_init();
    far[0].round_trip          = 4;
    far[0].credit_per_transfer = 1;
    weights = '{0, 1, 1, 0};
    for (int l = 1; l < LINKS; l++)
      set_traffic(l, weights, 17, 17, 5, 8, 0);
    wait_cycles(100);
    attempt = 0;
    while (attempt < STALL_ATTEMPTS && far[0].silent_resends == 0) begin
      Packet packets [$];
      int    offsets [$];
      int    requests;
      int    seq;
      int    start;
      start = cycle;
      while (!(far[0].idle() && far[0].hold_credits == HOLD_CREDITS) && cycle - start < 2000)
        @(posedge clk);
      if (far[0].hold_credits != HOLD_CREDITS) begin
        fail($sformatf("stalled_resend: link 0's far end holds %0d hold credits before attempt %0d",
                       far[0].hold_credits, attempt));
        break;
      end

      // Reads held up behind classes 1 and 2
      for (int g = 0; g < 2; g++) begin
        packets.delete();
        offsets.delete();
        for (int k = 0; k < 7; k++) begin
          packets.push_back(make_packet(0, 1 + (g + k) % 2, 1));
          offsets.push_back(k);
        end
        send_layout(0, packets, offsets, 2);
      end

      // Hold buffer filled up to six credits, then E with a CRC error and
      // X behind it
      forever begin
        while (far[0].on_wire != null || far[0].pending != null)
          @(posedge clk);
        if (far[0].hold_credits <= 6)
          break;
        send_sparse(far[0].hold_credits - 6 > 8 ? 8 : far[0].hold_credits - 6, 0);
      end
      seq                   = far[0].seq_next;
      far[0].corrupt_length = 1;
      send_sparse(1, 1);
      send_sparse(8, 1);
      while (far[0].corrupt_length != 0)
        @(posedge clk);
      while (ref_rx[0].last_request <= far[0].corrupt_sent_at &&
             cycle - far[0].corrupt_sent_at < 300)
        @(posedge clk);
      while (far[0].resend_at == 0 && cycle - far[0].corrupt_sent_at < 400)
        @(posedge clk);
      while (!far[0].idle() && cycle - far[0].corrupt_sent_at < 1500)
        @(posedge clk);
      requests = ref_rx[0].replays.count_between(far[0].corrupt_sent_at, cycle);
      $display("stalled_resend: attempt %0d, group %0d failed at %0d, %0d requests, %0d short closes, %0d silent resends, %0d probes",
               attempt, seq, far[0].corrupt_sent_at, requests, far[0].short_closes,
               far[0].silent_resends, far[0].probes_sent + far[0].probe_closes);
      if (requests != 1)
        fail($sformatf("stalled_resend: %0d replay requests after the error in group %0d", requests,
                       seq));
      if (far[0].probes_sent + far[0].probe_closes != 0)
        fail($sformatf("stalled_resend: link 0's far end sent %0d probes with every group ahead acknowledged",
                       far[0].probes_sent + far[0].probe_closes));
      attempt++;
    end
    if (far[0].silent_resends == 0)
      fail($sformatf("stalled_resend: in %0d attempts no resent group waited %0d cycles for hold credits",
                     attempt, PROBE_SILENCE));
    recover_and_check("stalled_resend");
  endtask

  // ====================================================================
  // Run control
  // ====================================================================

  string test_list [$];
  string failed_tests [$];
  int    test_start_errors = 0;
  int    tests_ended       = 0;

  function automatic bit known_test(string name);
    case (name)
      "workload", "errors", "deadlock", "stall", "single1", "single17", "shared", "ring",
      "resets", "random_start", "ring_spacing", "ring_cut", "replay_window",
      "latency_classes", "latency_spread", "latency_groups", "grant_ahead",
      "grant_ahead_all", "replay_late", "window_loss", "reset_midgroup",
      "class_share", "stalled_resend": return 1;
      default: return 0;
    endcase
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload":        test_workload();
      "errors":          test_errors();
      "deadlock":        test_deadlock();
      "stall":           test_stall();
      "single1": begin
        test_single(1, "single1_rate_pct", 30);
        flit_rate_phase();
      end
      "single17":        test_single(17, "single17_rate_pct", 98);
      "shared":          test_shared();
      "ring":            test_ring();
      "resets":          test_resets();
      "random_start":    test_random();
      "ring_spacing":    test_ring_spacing();
      "ring_cut":        test_ring_cut();
      "replay_window":   test_replay_window();
      "latency_classes": test_latency_classes();
      "latency_spread":  test_latency_spread();
      "latency_groups":  test_latency_groups();
      "grant_ahead":     test_grant_ahead();
      "grant_ahead_all": test_grant_ahead_all();
      "replay_late":     test_replay_late();
      "window_loss":     test_window_loss();
      "reset_midgroup":  test_reset_midgroup();
      "class_share":     test_class_share();
      "stalled_resend":  test_stalled_resend();
      default:           fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Comma-separated list of +test
  function automatic void split_tests(string text);
    int from;
    from = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        test_list.push_back(text.substr(from, i - 1));
        from = i + 1;
      end
  endfunction

  function automatic string joined(string names [$]);
    string text;
    text = "";
    foreach (names[i])
      text = i == 0 ? names[i] : {text, ",", names[i]};
    return text;
  endfunction

  function automatic void note_failure();
    if (error_count > test_start_errors && (failed_tests.size() == 0 ||
                                            failed_tests[$] != test_name))
      failed_tests.push_back(test_name);
  endfunction

  task automatic finish_run();
    if (tests_ended != test_list.size())
      fail($sformatf("%0d of %0d tests ended", tests_ended, test_list.size()));
    if (test_list.size() > 0)
      note_failure();
    $display("packets delivered %0d %0d %0d %0d", delivered[0], delivered[1], delivered[2],
             delivered[3]);
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test %s", error_count, joined(failed_tests));
    $finish;
  endtask

  // Between two tests of a list the traffic drains without judgement,
  // both resets are applied at their minimum lengths, and the far ends,
  // fabric ports, counters and every setting a test may change are built
  // anew while the core is held in reset, as they are at power-up.
  task automatic restart_bench();
    int start;
    test_start_cycle = cycle;
    cycle_limit      = 30000;

    // Drain
    for (int l = 0; l < LINKS; l++)
      far[l].enabled = 0;
    for (int c = 0; c < CLASSES; c++) begin
      fabric[c].stalled         = 0;
      fabric[c].consume_percent = 100;
    end
    start = cycle;
    while (!(links_idle() && all_delivered()) && cycle - start < 2000)
      @(posedge clk);
    wait_cycles(40);

    // Core side, rebuilt in the first cycle of the reset
    core_reset_pending = 16;
    ring_reset_pending = 4;
    while (core_up || core_reset_pending > 0)
      @(posedge clk);
    for (int l = 0; l < LINKS; l++) begin
      far[l]                  = new(l);
      far[l].last_sent        = cycle;
      far[l].last_launch      = cycle;
      far[l].last_transfer_at = cycle;
      ref_rx[l]               = new(l);
      hold_returned[l]        = 0;
      last_remote[l]          = '0;
      remote_known[l]         = 0;
      last_ack_seq[l]         = '0;
      last_replay_seq[l]      = '0;
      ack_known[l]            = 0;
      replay_known[l]         = 0;
      transfers_at_pins[l]    = 0;
      repeat_own_check[l]     = 0;
      room_reported[l]        = 0;
      replay_pulse_at[l].delete();
      replay_pulse_seq[l].delete();
      for (int c = 0; c < CLASSES; c++) begin
        credit_peak[l][c]      = 0;
        credits_returned[l][c] = 0;
        class_sent[l][c]       = 0;
      end
    end
    for (int c = 0; c < CLASSES; c++) begin
      fabric[c]             = new(c);
      class_words[c]        = new();
      open_link[c]          = -1;
      delivered[c]          = 0;
      words_at_pins[c]      = 0;
      first_word_at[c]      = 0;
      first_word_latency[c] = 0;
      narrow_words[c]       = 0;
      port_used[c]          = 0;
      for (int l = 0; l < LINKS; l++) begin
        expect_packets[c][l].delete();
        flit_position[c][l] = 0;
      end
    end
    first_word_class.delete();
    first_word_delay.delete();
    scratch_values.delete();
    scratch_values.push_back(32'd0);
    for (int i = 0; i < 1024; i++)
      status_history[i] = '0;
    measure_latency    = 0;
    max_ack_latency    = 0;
    max_first_word     = 0;
    latency_samples    = 0;
    watch_link         = -1;
    watch_class        = -1;
    watch_latency      = 0;
    restart_on_release = 0;

    // Ring side, cleared once the ring reset is seen
    while (ring_up || ring_reset_pending > 0)
      @(posedge ring_clk);
    ring_queue.delete();
    ring_pending.delete();
    ring_history.delete();
    direct_hops.delete();
    ring_values.delete();
    ring_direct           = 0;
    ring_serialize        = 1;
    ring_gap              = 0;
    ring_last_consumed    = -1000;
    ring_frame_on_release = 0;

    // Release
    while (core_reset_left > 0 || ring_reset_left > 0)
      @(posedge clk);
    @(posedge clk);
  endtask

  initial begin
    string tests;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    scan_en    = 1'b0;
    test_mode  = 1'b0;
    scan_in    = '0;
    tests      = test_name;
    if ($value$plusargs("test=%s", tests))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    void'($urandom(seed));
    split_tests(tests);

    // The random start holds both power-up resets for their minimum lengths
    if (test_name == "random_start") begin
      core_noise      = 1;
      ring_noise      = 1;
      core_reset_left = 16;
      ring_reset_left = 4;
    end
    crc_build_table();
    if (!crc_self_test())
      fail("CRC-32/MPEG-2 check value wrong");

    // Every name is checked before the first test starts. random_start
    // needs the power-up reset, so it can only come first.
    foreach (test_list[i]) begin
      if (!known_test(test_list[i])) begin
        fail($sformatf("unknown test \"%s\" at position %0d of the list", test_list[i], i + 1));
        failed_tests.push_back(test_list[i]);
      end else if (test_list[i] == "random_start" && i > 0) begin
        fail($sformatf("random_start at position %0d of the list, it must come first", i + 1));
        failed_tests.push_back(test_list[i]);
      end
    end
    if (failed_tests.size() > 0) begin
      test_list.delete();
      finish_run();
    end
    test_name = test_list[0];

    // Power-up reset of both domains is scripted in the clock processes
    @(posedge clk);

    foreach (test_list[i]) begin
      if (i > 0) begin
        restart_bench();
        void'($urandom(seed));
      end
      test_name         = test_list[i];
      test_start_cycle  = cycle;
      test_start_errors = error_count;
      $display("TEST %s started at cycle %0d", test_name, cycle);
      run_test(test_name);
      wait_cycles(20);
      note_failure();
      tests_ended++;
      $display("TEST %s ended at cycle %0d, %0d errors, packets delivered %0d %0d %0d %0d",
               test_name, cycle, error_count - test_start_errors, delivered[0], delivered[1],
               delivered[2], delivered[3]);
    end
    finish_run();
  end

endmodule
