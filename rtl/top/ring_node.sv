// ----------------------------------------------------------------------
// ring_node.sv
// Register ring node with fixed-latency forwarding
// ----------------------------------------------------------------------

module ring_node
  import rxdl_pkg::RING_DELAY;
(
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        clk,
  input  logic        core_rst,
  input  logic        ring_in_valid,
  input  logic        ring_in_first,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_first,
  output logic [15:0] ring_out_data,
  input  logic [3:0]  group_ok,
  input  logic [3:0]  crc_error,
  input  logic [3:0]  seq_error,
  input  logic [3:0]  replay,
  input  logic [3:0]  word,
  input  logic [3:0]  init_done,
  input  logic [3:0]  replay_wait
);

  // Hop positions within a frame
  localparam logic [1:0] HOP_NONE   = 2'd0;
  localparam logic [1:0] HOP_HEADER = 2'd1;
  localparam logic [1:0] HOP_HIGH   = 2'd2;
  localparam logic [1:0] HOP_LOW    = 2'd3;

  // The input and output registers take two of the RING_DELAY stages,
  // the rest carry the frame tags.
  localparam int LAST = RING_DELAY - 2;

  // Least header spacing of two requests to the node
  localparam int REQUEST_SPACING = 10;

  logic        input_valid;
  logic        input_first;
  logic [15:0] input_data;

  logic        stage_valid    [1:LAST];
  logic        stage_first    [1:LAST];
  logic [15:0] stage_data     [1:LAST];
  logic [1:0]  stage_position [1:LAST];
  logic        stage_consumed [1:LAST];
  logic        stage_active   [1:LAST];

  logic [1:0]  frame_position;
  logic        frame_consumed;
  logic        frame_active;
  logic        frame_write;

  logic [1:0]  hop_position;
  logic [1:0]  header_op;
  logic [3:0]  header_hops;
  logic [8:0]  header_address;
  logic        header_request;
  logic        header_forward;
  logic        header_for_node;
  logic        address_mapped;
  logic [3:0]  busy_count;
  logic        node_busy;
  logic        reserve;
  logic        hop_consumed;
  logic        hop_active;
  logic [15:0] hop_data;

  logic        launch;
  logic        launch_write;
  logic [8:0]  launch_address;
  logic [31:0] launch_data;
  logic        bridge_busy;
  logic        bridge_answer;
  logic [31:0] response_data;
  logic        ring_answered;
  logic        response_fill;

  logic        last_header;
  logic        answered_now;
  logic        header_ok;
  logic        abort;
  logic [15:0] output_data;

  logic        access_valid;
  logic        access_write;
  logic [8:0]  access_address;
  logic [31:0] access_data;
  logic [31:0] read_value;

  // ------------------------------------------------------------------
  // Input register
  // ------------------------------------------------------------------

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      input_valid <= 1'b0;
      input_first <= 1'b0;
    end else begin
      input_valid <= ring_in_valid;
      input_first <= ring_in_first;
    end
  end

  always_ff @(posedge ring_clk) begin
    input_data <= ring_in_data;
  end

  // ------------------------------------------------------------------
  // Frame tracking
  // ------------------------------------------------------------------

  // A frame is a header and the two valid hops right behind it. An
  // invalid cycle or a new header inside a frame ends it.
  always_comb begin
    if (!input_valid) begin
      hop_position = HOP_NONE;
    end else if (input_first) begin
      hop_position = HOP_HEADER;
    end else if (frame_position == HOP_HEADER) begin
      hop_position = HOP_HIGH;
    end else if (frame_position == HOP_HIGH) begin
      hop_position = HOP_LOW;
    end else begin
      hop_position = HOP_NONE;
    end
  end

  assign header_op       = input_data[15:14];
  assign header_hops     = input_data[13:10];
  assign header_address  = input_data[8:0];
  assign header_request  = (hop_position == HOP_HEADER) & ~header_op[1];
  assign header_forward  = header_request & (header_hops != 4'd0);
  assign header_for_node = header_request & (header_hops == 4'd0);

  // Register map
  assign address_mapped = (header_address < 9'h010)
                        | (header_address == 9'h010)
                        | (header_address == 9'h011)
                        | (header_address == 9'h012)
                        | (header_address[8:2] == 7'h05);

  // A reserved header keeps the node busy for REQUEST_SPACING cycles
  // from its arrival at ring_in, whatever becomes of its frame. The count
  // starts one cycle late because the header is seen from the input
  // register.
  assign reserve   = header_for_node & address_mapped & ~bridge_busy & ~node_busy;
  assign node_busy = busy_count != 4'd0;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      busy_count <= 4'd0;
    end else if (reserve) begin
      busy_count <= 4'(REQUEST_SPACING - 1);
    end else if (node_busy) begin
      busy_count <= busy_count - 4'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      frame_position <= HOP_NONE;
      frame_consumed <= 1'b0;
      frame_active   <= 1'b0;
      frame_write    <= 1'b0;
    end else begin
      frame_position <= hop_position;
      if (hop_position == HOP_HEADER) begin
        frame_consumed <= header_for_node;
        frame_active   <= reserve;
        frame_write    <= header_op[0];
      end
    end
  end

  always_comb begin
    if (hop_position == HOP_HEADER) begin
      hop_consumed = header_for_node;
      hop_active   = reserve;
    end else if (hop_position != HOP_NONE) begin
      hop_consumed = frame_consumed;
      hop_active   = frame_active;
    end else begin
      hop_consumed = 1'b0;
      hop_active   = 1'b0;
    end
  end

  // Forwarded request
  always_comb begin
    hop_data = input_data;
    if (header_forward) begin
      hop_data[13:10] = header_hops - 4'd1;
    end
  end

  // ------------------------------------------------------------------
  // Delay line
  // ------------------------------------------------------------------

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      for (int stage = 1; stage <= LAST; stage++) begin
        stage_valid[stage]    <= 1'b0;
        stage_first[stage]    <= 1'b0;
        stage_position[stage] <= HOP_NONE;
        stage_consumed[stage] <= 1'b0;
        stage_active[stage]   <= 1'b0;
      end
    end else begin
      stage_valid[1]    <= input_valid;
      stage_first[1]    <= input_first;
      stage_position[1] <= hop_position;
      stage_consumed[1] <= hop_consumed;
      stage_active[1]   <= hop_active;
      for (int stage = 2; stage <= LAST; stage++) begin
        stage_valid[stage]    <= stage_valid[stage-1];
        stage_first[stage]    <= stage_first[stage-1];
        stage_position[stage] <= stage_position[stage-1];
        stage_consumed[stage] <= stage_consumed[stage-1];
        stage_active[stage]   <= stage_active[stage-1];
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    stage_data[1] <= hop_data;
    for (int stage = 2; stage <= LAST; stage++) begin
      stage_data[stage] <= stage_data[stage-1];
    end
  end

  // ------------------------------------------------------------------
  // Access launch
  // ------------------------------------------------------------------

  // Reads and writes alike start at the last hop, so that a frame cut
  // short never reaches the core and never clears a counter. The header
  // and the upper data hop are then two and one stages ahead.
  assign launch         = (hop_position == HOP_LOW) & frame_active;
  assign launch_write   = frame_write;
  assign launch_address = stage_data[2][8:0];
  assign launch_data    = {stage_data[1], input_data};

  ring_bridge u_bridge (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .launch         (launch),
    .launch_write   (launch_write),
    .launch_address (launch_address),
    .launch_data    (launch_data),
    .abort          (abort),
    .busy           (bridge_busy),
    .answer         (bridge_answer),
    .response_data  (response_data),
    .clk            (clk),
    .core_rst       (core_rst),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .read_value     (read_value)
  );

  // ------------------------------------------------------------------
  // Response insertion
  // ------------------------------------------------------------------

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_answered <= 1'b0;
    end else if (reserve) begin
      ring_answered <= 1'b0;
    end else if (bridge_answer) begin
      ring_answered <= 1'b1;
    end
  end

  // The header is the last hop to learn the outcome. An access that
  // has not been answered by then is withdrawn and reported as an error.
  assign last_header  = stage_valid[LAST] & (stage_position[LAST] == HOP_HEADER) & stage_consumed[LAST];
  assign answered_now = ring_answered | bridge_answer;
  assign header_ok    = stage_active[LAST] & answered_now;
  assign abort        = last_header & stage_active[LAST] & ~answered_now;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      response_fill <= 1'b0;
    end else if (last_header) begin
      response_fill <= header_ok & ~stage_data[LAST][14];
    end
  end

  always_comb begin
    output_data = stage_data[LAST];
    if (last_header) begin
      output_data[15] = 1'b1;
      output_data[9]  = ~header_ok;
    end else if (stage_active[LAST] && response_fill && stage_position[LAST] == HOP_HIGH) begin
      output_data = response_data[31:16];
    end else if (stage_active[LAST] && response_fill && stage_position[LAST] == HOP_LOW) begin
      output_data = response_data[15:0];
    end
  end

  // ------------------------------------------------------------------
  // Output register
  // ------------------------------------------------------------------

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
      ring_out_first <= 1'b0;
    end else begin
      ring_out_valid <= stage_valid[LAST];
      ring_out_first <= stage_first[LAST];
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= output_data;
  end

  // ------------------------------------------------------------------
  // Counters and registers
  // ------------------------------------------------------------------

  ring_counters u_counters (
    .clk            (clk),
    .rst            (core_rst),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .read_value     (read_value),
    .group_ok       (group_ok),
    .crc_error      (crc_error),
    .seq_error      (seq_error),
    .replay         (replay),
    .word           (word),
    .init_done      (init_done),
    .replay_wait    (replay_wait)
  );

endmodule
