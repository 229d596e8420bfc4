// ----------------------------------------------------------------------
// rxdl_queue.sv
// Queue partition: crossbar, class queues, class ports
// ----------------------------------------------------------------------

module rxdl_queue
  import rxdl_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,


  // Link 0
  input  logic         sq0_valid,
  input  logic [1:0]   sq0_class,
  input  logic [575:0] sq0_data,
  input  logic [3:0]   sq0_slot_valid,
  input  logic [3:0]   sq0_sop,
  input  logic [3:0]   sq0_eop,
  input  logic [3:0]   sq0_release,
  input  logic         sq0_request_valid,
  input  logic [1:0]   sq0_request_class,
  input  logic         sq0_giveback_valid,
  input  logic [15:0]  sq0_giveback,
  output logic [3:0]   qs0_grant,
  output logic [3:0]   qs0_yield,
  output logic [11:0]  qs0_class_credit,


  // Link 1
  input  logic         sq1_valid,
  input  logic [1:0]   sq1_class,
  input  logic [575:0] sq1_data,
  input  logic [3:0]   sq1_slot_valid,
  input  logic [3:0]   sq1_sop,
  input  logic [3:0]   sq1_eop,
  input  logic [3:0]   sq1_release,
  input  logic         sq1_request_valid,
  input  logic [1:0]   sq1_request_class,
  input  logic         sq1_giveback_valid,
  input  logic [15:0]  sq1_giveback,
  output logic [3:0]   qs1_grant,
  output logic [3:0]   qs1_yield,
  output logic [11:0]  qs1_class_credit,


  // Link 2
  input  logic         sq2_valid,
  input  logic [1:0]   sq2_class,
  input  logic [575:0] sq2_data,
  input  logic [3:0]   sq2_slot_valid,
  input  logic [3:0]   sq2_sop,
  input  logic [3:0]   sq2_eop,
  input  logic [3:0]   sq2_release,
  input  logic         sq2_request_valid,
  input  logic [1:0]   sq2_request_class,
  input  logic         sq2_giveback_valid,
  input  logic [15:0]  sq2_giveback,
  output logic [3:0]   qs2_grant,
  output logic [3:0]   qs2_yield,
  output logic [11:0]  qs2_class_credit,


  // Link 3
  input  logic         sq3_valid,
  input  logic [1:0]   sq3_class,
  input  logic [575:0] sq3_data,
  input  logic [3:0]   sq3_slot_valid,
  input  logic [3:0]   sq3_sop,
  input  logic [3:0]   sq3_eop,
  input  logic [3:0]   sq3_release,
  input  logic         sq3_request_valid,
  input  logic [1:0]   sq3_request_class,
  input  logic         sq3_giveback_valid,
  input  logic [15:0]  sq3_giveback,
  output logic [3:0]   qs3_grant,
  output logic [3:0]   qs3_yield,
  output logic [11:0]  qs3_class_credit,


  // Class port 0
  output logic         fab0_valid,
  output logic [511:0] fab0_data,
  output logic [63:0]  fab0_parity,
  output logic [3:0]   fab0_slot_valid,
  output logic [3:0]   fab0_sop,
  output logic [3:0]   fab0_eop,
  output logic [1:0]   fab0_link,
  output logic         fab0_ready,
  input  logic         fab0_credit,


  // Class port 1
  output logic         fab1_valid,
  output logic [511:0] fab1_data,
  output logic [63:0]  fab1_parity,
  output logic [3:0]   fab1_slot_valid,
  output logic [3:0]   fab1_sop,
  output logic [3:0]   fab1_eop,
  output logic [1:0]   fab1_link,
  output logic         fab1_ready,
  input  logic         fab1_credit,


  // Class port 2
  output logic         fab2_valid,
  output logic [511:0] fab2_data,
  output logic [63:0]  fab2_parity,
  output logic [3:0]   fab2_slot_valid,
  output logic [3:0]   fab2_sop,
  output logic [3:0]   fab2_eop,
  output logic [1:0]   fab2_link,
  output logic         fab2_ready,
  input  logic         fab2_credit,


  // Class port 3
  output logic         fab3_valid,
  output logic [511:0] fab3_data,
  output logic [63:0]  fab3_parity,
  output logic [3:0]   fab3_slot_valid,
  output logic [3:0]   fab3_sop,
  output logic [3:0]   fab3_eop,
  output logic [1:0]   fab3_link,
  output logic         fab3_ready,
  input  logic         fab3_credit,


  output logic [3:0]   evt_word
);

  localparam int LANES        = QUEUE_MACROS;
  localparam int LANE_BITS    = WORD_BITS / LANES;
  localparam int ADDRESS_BITS = $clog2(QUEUE_WORDS);

  // Scan chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] scan_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_unused = scan_in;
  assign scan_out    = '0;

  // ------------------------------------------------------------------
  // Link buses
  // ------------------------------------------------------------------

  logic [LINKS-1:0]                   link_valid;
  logic [LINKS-1:0][1:0]              link_class;
  logic [LINKS-1:0][WORD_BITS-1:0]    link_data;
  logic [LINKS-1:0][SLOTS-1:0]        link_slot_valid;
  logic [LINKS-1:0][SLOTS-1:0]        link_sop;
  logic [LINKS-1:0][SLOTS-1:0]        link_eop;
  logic [LINKS-1:0][CLASSES-1:0]      link_release;
  logic [LINKS-1:0]                   request_valid;
  logic [LINKS-1:0][1:0]              request_class;
  logic [LINKS-1:0]                   giveback_valid;
  logic [LINKS-1:0][15:0]             giveback;
  logic [LINKS-1:0][CLASSES-1:0]      grant;
  logic [LINKS-1:0][CLASSES-1:0]      yield_class;
  logic [CLASSES-1:0][LINKS-1:0][CREDIT_BITS-1:0] class_credit;

  assign link_valid      = {sq3_valid, sq2_valid, sq1_valid, sq0_valid};
  assign link_class      = {sq3_class, sq2_class, sq1_class, sq0_class};
  assign link_data       = {sq3_data, sq2_data, sq1_data, sq0_data};
  assign link_slot_valid = {sq3_slot_valid, sq2_slot_valid, sq1_slot_valid, sq0_slot_valid};
  assign link_sop        = {sq3_sop, sq2_sop, sq1_sop, sq0_sop};
  assign link_eop        = {sq3_eop, sq2_eop, sq1_eop, sq0_eop};
  assign link_release    = {sq3_release, sq2_release, sq1_release, sq0_release};
  assign request_valid   = {sq3_request_valid, sq2_request_valid, sq1_request_valid, sq0_request_valid};
  assign request_class   = {sq3_request_class, sq2_request_class, sq1_request_class, sq0_request_class};
  assign giveback_valid  = {sq3_giveback_valid, sq2_giveback_valid, sq1_giveback_valid, sq0_giveback_valid};
  assign giveback        = {sq3_giveback, sq2_giveback, sq1_giveback, sq0_giveback};

  assign qs0_grant        = grant[0];
  assign qs0_yield        = yield_class[0];
  assign qs0_class_credit = {class_credit[3][0], class_credit[2][0], class_credit[1][0], class_credit[0][0]};
  assign qs1_grant        = grant[1];
  assign qs1_yield        = yield_class[1];
  assign qs1_class_credit = {class_credit[3][1], class_credit[2][1], class_credit[1][1], class_credit[0][1]};
  assign qs2_grant        = grant[2];
  assign qs2_yield        = yield_class[2];
  assign qs2_class_credit = {class_credit[3][2], class_credit[2][2], class_credit[1][2], class_credit[0][2]};
  assign qs3_grant        = grant[3];
  assign qs3_yield        = yield_class[3];
  assign qs3_class_credit = {class_credit[3][3], class_credit[2][3], class_credit[1][3], class_credit[0][3]};

  // ------------------------------------------------------------------
  // Local reset registers
  // ------------------------------------------------------------------

  // The last of the three reset stages is kept per lane and class port,
  // because one register would drive the full width of the partition
  // into clock gate enables within a cycle
  logic                 control_rst;
  logic [CLASSES-1:0]   port_rst;
  logic [LANES-1:0]     lane_rst;

  always_ff @(posedge clk) begin
    control_rst <= rst;
    port_rst    <= {CLASSES{rst}};
    lane_rst    <= {LANES{rst}};
  end

  // ------------------------------------------------------------------
  // Arbiter
  // ------------------------------------------------------------------

  logic [CLASSES-1:0][LINKS-1:0] owner;

  xbar_arbiter u_arbiter (
    .clk           (clk),
    .rst           (control_rst),
    .request_valid (request_valid),
    .request_class (request_class),
    .class_release (link_release),
    .grant         (grant),
    .yield_class   (yield_class),
    .owner         (owner)
  );

  // ------------------------------------------------------------------
  // Class control and class ports
  // ------------------------------------------------------------------

  logic [CLASSES-1:0]                     write_enable;
  logic [CLASSES-1:0][ADDRESS_BITS-1:0]   write_address;
  logic [CLASSES-1:0]                     read_enable;
  logic [CLASSES-1:0][ADDRESS_BITS-1:0]   read_address;
  logic [CLASSES-1:0][CLASS_ENTRIES-1:0]  entry_load;
  logic [CLASSES-1:0]                     entry_from_write;
  logic [CLASSES-1:0][CLASS_ENTRIES-1:0]  entry_send;
  logic [CLASSES-1:0]                     fab_valid;
  logic [CLASSES-1:0][SLOTS-1:0]          fab_slot_valid;
  logic [CLASSES-1:0][SLOTS-1:0]          fab_sop;
  logic [CLASSES-1:0][SLOTS-1:0]          fab_eop;
  logic [CLASSES-1:0][1:0]                fab_link;
  logic [CLASSES-1:0]                     fab_ready;
  logic [CLASSES-1:0]                     fab_credit;

  for (genvar c = 0; c < CLASSES; c++) begin : g_class
    logic [LINKS-1:0]       link_word;
    logic [LINKS-1:0][3:0]  giveback_count;
    logic                   credit_available;
    logic                   send;
    logic                   exit_valid;
    logic [SLOTS-1:0]       exit_slot_valid;
    logic [SLOTS-1:0]       exit_sop;
    logic [SLOTS-1:0]       exit_eop;
    logic [1:0]             exit_link;

    for (genvar n = 0; n < LINKS; n++) begin : g_link
      assign link_word[n]      = link_valid[n] & (link_class[n] == c);
      assign giveback_count[n] = giveback[n][4*c+3:4*c];
    end

    class_ctrl u_ctrl (
      .clk                     (clk),
      .rst                     (control_rst),
      .scan_en                 (scan_en),
      .owner                   (owner[c]),
      .link_word               (link_word),
      .link_slot_valid         (link_slot_valid),
      .link_sop                (link_sop),
      .link_eop                (link_eop),
      .giveback_valid          (giveback_valid),
      .giveback_count          (giveback_count),
      .class_credit            (class_credit[c]),
      .fabric_credit_available (credit_available),
      .send                    (send),
      .exit_valid              (exit_valid),
      .exit_slot_valid         (exit_slot_valid),
      .exit_sop                (exit_sop),
      .exit_eop                (exit_eop),
      .exit_link               (exit_link),
      .write_enable            (write_enable[c]),
      .write_address           (write_address[c]),
      .read_enable             (read_enable[c]),
      .read_address            (read_address[c]),
      .entry_load              (entry_load[c]),
      .entry_from_write        (entry_from_write[c]),
      .entry_send              (entry_send[c])
    );

    fabric_port u_port (
      .clk              (clk),
      .rst              (port_rst[c]),
      .send             (send),
      .word_valid       (exit_valid),
      .word_slot_valid  (exit_slot_valid),
      .word_sop         (exit_sop),
      .word_eop         (exit_eop),
      .word_link        (exit_link),
      .credit_available (credit_available),
      .fab_valid        (fab_valid[c]),
      .fab_slot_valid   (fab_slot_valid[c]),
      .fab_sop          (fab_sop[c]),
      .fab_eop          (fab_eop[c]),
      .fab_link         (fab_link[c]),
      .fab_ready        (fab_ready[c]),
      .fab_credit       (fab_credit[c]),
      .evt_word         (evt_word[c])
    );
  end

  // ------------------------------------------------------------------
  // Lanes
  // ------------------------------------------------------------------

  logic [LANES-1:0][CLASSES-1:0][LANE_BITS-1:0] lane_out;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic [LINKS-1:0][LANE_BITS-1:0] lane_in;

    for (genvar n = 0; n < LINKS; n++) begin : g_link
      assign lane_in[n] = link_data[n][LANE_BITS*k+LANE_BITS-1:LANE_BITS*k];
    end

    queue_lane #(
      .LANE_BITS (LANE_BITS)
    ) u_lane (
      .clk              (clk),
      .rst              (lane_rst[k]),
      .scan_en          (scan_en),
      .link_valid       (link_valid),
      .link_class       (link_class),
      .link_data        (lane_in),
      .owner            (owner),
      .write_enable     (write_enable),
      .write_address    (write_address),
      .read_enable      (read_enable),
      .read_address     (read_address),
      .entry_load       (entry_load),
      .entry_from_write (entry_from_write),
      .entry_send       (entry_send),
      .fabric_data      (lane_out[k])
    );
  end

  // ------------------------------------------------------------------
  // Class port pins
  // ------------------------------------------------------------------

  assign fab0_valid      = fab_valid[0];
  assign fab0_data       = {lane_out[7][0], lane_out[6][0], lane_out[5][0], lane_out[4][0], lane_out[3][0], lane_out[2][0], lane_out[1][0], lane_out[0][0]};
  assign fab0_parity     = lane_out[8][0];
  assign fab0_slot_valid = fab_slot_valid[0];
  assign fab0_sop        = fab_sop[0];
  assign fab0_eop        = fab_eop[0];
  assign fab0_link       = fab_link[0];
  assign fab0_ready      = fab_ready[0];
  assign fab_credit[0]    = fab0_credit;

  assign fab1_valid      = fab_valid[1];
  assign fab1_data       = {lane_out[7][1], lane_out[6][1], lane_out[5][1], lane_out[4][1], lane_out[3][1], lane_out[2][1], lane_out[1][1], lane_out[0][1]};
  assign fab1_parity     = lane_out[8][1];
  assign fab1_slot_valid = fab_slot_valid[1];
  assign fab1_sop        = fab_sop[1];
  assign fab1_eop        = fab_eop[1];
  assign fab1_link       = fab_link[1];
  assign fab1_ready      = fab_ready[1];
  assign fab_credit[1]    = fab1_credit;

  assign fab2_valid      = fab_valid[2];
  assign fab2_data       = {lane_out[7][2], lane_out[6][2], lane_out[5][2], lane_out[4][2], lane_out[3][2], lane_out[2][2], lane_out[1][2], lane_out[0][2]};
  assign fab2_parity     = lane_out[8][2];
  assign fab2_slot_valid = fab_slot_valid[2];
  assign fab2_sop        = fab_sop[2];
  assign fab2_eop        = fab_eop[2];
  assign fab2_link       = fab_link[2];
  assign fab2_ready      = fab_ready[2];
  assign fab_credit[2]    = fab2_credit;

  assign fab3_valid      = fab_valid[3];
  assign fab3_data       = {lane_out[7][3], lane_out[6][3], lane_out[5][3], lane_out[4][3], lane_out[3][3], lane_out[2][3], lane_out[1][3], lane_out[0][3]};
  assign fab3_parity     = lane_out[8][3];
  assign fab3_slot_valid = fab_slot_valid[3];
  assign fab3_sop        = fab_sop[3];
  assign fab3_eop        = fab_eop[3];
  assign fab3_link       = fab_link[3];
  assign fab3_ready      = fab_ready[3];
  assign fab_credit[3]    = fab3_credit;

endmodule
