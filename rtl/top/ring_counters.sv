// ----------------------------------------------------------------------
// ring_counters.sv
// Event counters and registers of the ring map
// ----------------------------------------------------------------------

module ring_counters
  import rxdl_pkg::LINKS, rxdl_pkg::CLASSES, rxdl_pkg::ID_VALUE;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [8:0]  access_address,
  input  logic [31:0] access_data,
  output logic [31:0] read_value,
  input  logic [3:0]  group_ok,
  input  logic [3:0]  crc_error,
  input  logic [3:0]  seq_error,
  input  logic [3:0]  replay,
  input  logic [3:0]  word,
  input  logic [3:0]  init_done,
  input  logic [3:0]  replay_wait
);

  // Register addresses
  localparam logic [8:0] ADDRESS_ID      = 9'h010;
  localparam logic [8:0] ADDRESS_STATUS  = 9'h011;
  localparam logic [8:0] ADDRESS_SCRATCH = 9'h012;
  localparam logic [8:0] ADDRESS_WORDS   = 9'h014;

  // Counters 0 to 15 sit at their link addresses, 16 to 19 are the
  // class word counters
  localparam int LINK_COUNTERS = 16;
  localparam int COUNTERS      = LINK_COUNTERS + CLASSES;

  logic [COUNTERS-1:0] count_event;
  logic [COUNTERS-1:0] count_clear;
  logic [31:0]         count [COUNTERS];
  logic [31:0]         scratch;
  logic                write_strobe;

  assign write_strobe = access_valid & access_write;

  // Event map
  for (genvar link = 0; link < LINKS; link++) begin : g_link_events
    assign count_event[4*link+0] = group_ok[link];
    assign count_event[4*link+1] = crc_error[link];
    assign count_event[4*link+2] = seq_error[link];
    assign count_event[4*link+3] = replay[link];
  end

  for (genvar class_index = 0; class_index < CLASSES; class_index++) begin : g_class_events
    assign count_event[LINK_COUNTERS+class_index] = word[class_index];
  end

  // Clear by write
  for (genvar index = 0; index < LINK_COUNTERS; index++) begin : g_link_clears
    assign count_clear[index] = write_strobe & (access_address == 9'(index));
  end

  for (genvar class_index = 0; class_index < CLASSES; class_index++) begin : g_class_clears
    assign count_clear[LINK_COUNTERS+class_index] = write_strobe & (access_address == ADDRESS_WORDS + 9'(class_index));
  end

  // Saturating counters
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counters
    always_ff @(posedge clk) begin
      if (rst) begin
        count[index] <= '0;
      end else if (count_clear[index]) begin
        count[index] <= {31'd0, count_event[index]};
      end else if (count_event[index] && !(&count[index])) begin
        count[index] <= count[index] + 32'd1;
      end
    end
  end

  // Scratch register
  always_ff @(posedge clk) begin
    if (rst) begin
      scratch <= '0;
    end else if (write_strobe && access_address == ADDRESS_SCRATCH) begin
      scratch <= access_data;
    end
  end

  // Read selection
  always_comb begin
    read_value = '0;
    if (access_address < 9'(LINK_COUNTERS)) begin
      read_value = count[access_address[4:0]];
    end else if (access_address == ADDRESS_ID) begin
      read_value = ID_VALUE;
    end else if (access_address == ADDRESS_STATUS) begin
      read_value = {24'd0, replay_wait, init_done};
    end else if (access_address == ADDRESS_SCRATCH) begin
      read_value = scratch;
    end else if (access_address[8:2] == ADDRESS_WORDS[8:2]) begin
      read_value = count[LINK_COUNTERS+int'(access_address[1:0])];
    end
  end

endmodule
