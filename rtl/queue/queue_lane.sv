// ----------------------------------------------------------------------
// queue_lane.sv
// One 64-bit lane of the crossbar and class queues
// ----------------------------------------------------------------------

module queue_lane
  import rxdl_pkg::*;
#(
  parameter int LANE_BITS = 64
)
(
  input  logic                                      clk,
  input  logic                                      rst,
  input  logic                                      scan_en,

  // Link words
  input  logic [LINKS-1:0]                          link_valid,
  input  logic [LINKS-1:0][1:0]                     link_class,
  input  logic [LINKS-1:0][LANE_BITS-1:0]           link_data,

  // Central control
  input  logic [CLASSES-1:0][LINKS-1:0]             owner,
  input  logic [CLASSES-1:0]                        write_enable,
  input  logic [CLASSES-1:0][$clog2(QUEUE_WORDS)-1:0] write_address,
  input  logic [CLASSES-1:0]                        read_enable,
  input  logic [CLASSES-1:0][$clog2(QUEUE_WORDS)-1:0] read_address,
  input  logic [CLASSES-1:0][CLASS_ENTRIES-1:0]     entry_load,
  input  logic [CLASSES-1:0]                        entry_from_write,
  input  logic [CLASSES-1:0][CLASS_ENTRIES-1:0]     entry_send,

  // Class ports
  output logic [CLASSES-1:0][LANE_BITS-1:0]         fabric_data
);

  localparam int ADDRESS_BITS = $clog2(QUEUE_WORDS);

  for (genvar c = 0; c < CLASSES; c++) begin : g_class

    // ----------------------------------------------------------------
    // Lane-local control
    // ----------------------------------------------------------------

    // These copies carry no reset. While rst is high they load the reset
    // decisions of class_ctrl and xbar_arbiter, which are all zero from
    // the second reset cycle on.
    logic [LINKS-1:0]         owner_copy;
    logic                     write_enable_copy;
    logic [ADDRESS_BITS-1:0]  write_address_copy;
    logic                     read_enable_copy;
    logic [ADDRESS_BITS-1:0]  read_address_copy;
    logic [CLASS_ENTRIES-1:0] entry_load_copy;
    logic                     entry_from_write_copy;
    logic [CLASS_ENTRIES-1:0] entry_send_copy;

    always_ff @(posedge clk) begin
      owner_copy            <= owner[c];
      write_enable_copy     <= write_enable[c];
      write_address_copy    <= write_address[c];
      read_enable_copy      <= read_enable[c];
      read_address_copy     <= read_address[c];
      entry_load_copy       <= entry_load[c];
      entry_from_write_copy <= entry_from_write[c];
      entry_send_copy       <= entry_send[c];
    end

    // ----------------------------------------------------------------
    // Crossbar and lane input register
    // ----------------------------------------------------------------

    logic [LINKS-1:0]     offered;
    logic                 accept;
    logic [LANE_BITS-1:0] crossbar_word;
    logic                 input_clock;
    logic [LANE_BITS-1:0] input_word;

    for (genvar n = 0; n < LINKS; n++) begin : g_link
      assign offered[n] = owner_copy[n] & link_valid[n] & (link_class[n] == c);
    end

    assign accept = |offered;

    always_comb begin
      crossbar_word = '0;
      for (int n = 0; n < LINKS; n++) begin
        crossbar_word = crossbar_word | (link_data[n] & {LANE_BITS{owner_copy[n]}});
      end
    end

    clock_gate u_input_gate (
      .clk         (clk),
      .enable      (accept),
      .force_on    (rst),
      .test_enable (scan_en),
      .gclk        (input_clock)
    );

    always_ff @(posedge input_clock) begin
      input_word <= crossbar_word;
    end

    // ----------------------------------------------------------------
    // Write register, aligned with the lane-local control
    // ----------------------------------------------------------------

    logic                 input_loaded;
    logic                 write_clock;
    logic [LANE_BITS-1:0] write_word;

    always_ff @(posedge clk) begin
      input_loaded <= accept;
    end

    clock_gate u_write_gate (
      .clk         (clk),
      .enable      (input_loaded),
      .force_on    (rst),
      .test_enable (scan_en),
      .gclk        (write_clock)
    );

    always_ff @(posedge write_clock) begin
      write_word <= input_word;
    end

    // ----------------------------------------------------------------
    // Class queue macro
    // ----------------------------------------------------------------

    logic [LANE_BITS-1:0] read_word;

    sram_128x64 u_queue_ram (
      .clk   (clk),
      .wen   (write_enable_copy),
      .waddr (write_address_copy),
      .wdata (write_word),
      .ren   (read_enable_copy),
      .raddr (read_address_copy),
      .rdata (read_word)
    );

    // ----------------------------------------------------------------
    // Exit queue
    // ----------------------------------------------------------------

    logic [LANE_BITS-1:0] entry_word;
    logic [LANE_BITS-1:0] exit_word [CLASS_ENTRIES];

    assign entry_word = entry_from_write_copy ? write_word : read_word;

    for (genvar e = 0; e < CLASS_ENTRIES; e++) begin : g_entry
      logic                 entry_clock;
      logic [LANE_BITS-1:0] entry;

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (entry_load_copy[e]),
        .force_on    (rst),
        .test_enable (scan_en),
        .gclk        (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        entry <= entry_word;
      end

      assign exit_word[e] = entry;
    end

    // ----------------------------------------------------------------
    // Fabric output register
    // ----------------------------------------------------------------

    logic [LANE_BITS-1:0] sent_word;
    logic                 output_clock;
    logic [LANE_BITS-1:0] output_word;

    always_comb begin
      sent_word = '0;
      for (int e = 0; e < CLASS_ENTRIES; e++) begin
        sent_word = sent_word | (exit_word[e] & {LANE_BITS{entry_send_copy[e]}});
      end
    end

    clock_gate u_output_gate (
      .clk         (clk),
      .enable      (|entry_send_copy),
      .force_on    (rst),
      .test_enable (scan_en),
      .gclk        (output_clock)
    );

    always_ff @(posedge output_clock) begin
      output_word <= sent_word;
    end

    assign fabric_data[c] = output_word;

  end

endmodule
