// ----------------------------------------------------------------------
// class_out_queue.sv
// Output queue of one class toward the queue partition
// ----------------------------------------------------------------------

module class_out_queue
  import rxdl_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 write,
  input  logic [WORD_BITS-1:0] write_word,
  input  logic [SLOTS-1:0]     write_slot_valid,
  input  logic [SLOTS-1:0]     write_sop,
  input  logic [SLOTS-1:0]     write_eop,
  input  logic                 pop,
  output logic                 nonempty,
  output logic [1:0]           count,
  output logic [WORD_BITS-1:0] head_word,
  output logic [SLOTS-1:0]     head_slot_valid,
  output logic [SLOTS-1:0]     head_sop,
  output logic [SLOTS-1:0]     head_eop
);

  logic [1:0]                                 write_index;
  logic [1:0]                                 read_index;
  logic [CLASS_ENTRIES-1:0][WORD_BITS-1:0]    entry_word;
  logic [CLASS_ENTRIES-1:0][SLOTS-1:0]        entry_slot_valid;
  logic [CLASS_ENTRIES-1:0][SLOTS-1:0]        entry_sop;
  logic [CLASS_ENTRIES-1:0][SLOTS-1:0]        entry_eop;

  function automatic logic [1:0] next_index(input logic [1:0] index);
    return (index == 2'(CLASS_ENTRIES - 1)) ? 2'd0 : index + 2'd1;
  endfunction

  // Pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else begin
      if (write) begin
        write_index <= next_index(write_index);
      end
      if (pop) begin
        read_index <= next_index(read_index);
      end
      count <= count + 2'(write) - 2'(pop);
    end
  end

  assign nonempty = count != '0;

  // Entries, with a gate for each 64-bit lane of a word and one for the
  // marks, so that no gate drives more than one level of buffers
  localparam int GATE_LANES = HOLD_MACROS;
  localparam int GATE_BITS  = WORD_BITS / GATE_LANES;

  for (genvar e = 0; e < CLASS_ENTRIES; e++) begin : g_entry

    logic                  entry_load;
    logic                  mark_clock;
    logic [GATE_LANES-1:0] lane_clock;

    assign entry_load = write & (write_index == 2'(e));

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load),
      .force_on    (rst),
      .test_enable (scan_en),
      .gclk        (mark_clock)
    );

    logic [WORD_BITS-1:0] word;
    logic [SLOTS-1:0]     slot_valid;
    logic [SLOTS-1:0]     sop;
    logic [SLOTS-1:0]     eop;

    always_ff @(posedge mark_clock) begin
      slot_valid <= write_slot_valid;
      sop        <= write_sop;
      eop        <= write_eop;
    end

    for (genvar k = 0; k < GATE_LANES; k++) begin : g_lane

      clock_gate u_lane_gate (
        .clk         (clk),
        .enable      (entry_load),
        .force_on    (rst),
        .test_enable (scan_en),
        .gclk        (lane_clock[k])
      );

      always_ff @(posedge lane_clock[k]) begin
        word[GATE_BITS*k +: GATE_BITS] <= write_word[GATE_BITS*k +: GATE_BITS];
      end

    end

    assign entry_word[e]       = word;
    assign entry_slot_valid[e] = slot_valid;
    assign entry_sop[e]        = sop;
    assign entry_eop[e]        = eop;

  end

  // Head
  always_comb begin
    head_word       = entry_word[0];
    head_slot_valid = entry_slot_valid[0];
    head_sop        = entry_sop[0];
    head_eop        = entry_eop[0];
    for (int e = 1; e < CLASS_ENTRIES; e++) begin
      if (read_index == 2'(e)) begin
        head_word       = entry_word[e];
        head_slot_valid = entry_slot_valid[e];
        head_sop        = entry_sop[e];
        head_eop        = entry_eop[e];
      end
    end
  end

endmodule
