// ----------------------------------------------------------------------
// ring_bridge.sv
// Register access handshake between ring_clk and clk
// ----------------------------------------------------------------------

module ring_bridge (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        launch,
  input  logic        launch_write,
  input  logic [8:0]  launch_address,
  input  logic [31:0] launch_data,
  input  logic        abort,
  output logic        busy,
  output logic        answer,
  output logic [31:0] response_data,
  input  logic        clk,
  input  logic        core_rst,
  output logic        access_valid,
  output logic        access_write,
  output logic [8:0]  access_address,
  output logic [31:0] access_data,
  input  logic [31:0] read_value
);

  logic        cross_request;
  logic        cross_write;
  logic [8:0]  cross_address;
  logic [31:0] cross_write_data;
  logic        ack_level;
  logic        request_level;
  logic        request_armed;
  logic        request_taken;
  logic        take;
  logic        cross_ack;
  logic [31:0] cross_read_data;

  // ------------------------------------------------------------------
  // Ring side
  // ------------------------------------------------------------------

  // Request level
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      cross_request <= 1'b0;
    end else if (answer || abort) begin
      cross_request <= 1'b0;
    end else if (launch) begin
      cross_request <= 1'b1;
    end
  end

  // Access held stable while the request is high
  always_ff @(posedge ring_clk) begin
    if (launch) begin
      cross_write      <= launch_write;
      cross_address    <= launch_address;
      cross_write_data <= launch_data;
    end
  end

  // The acknowledge synchronizer is not reset, so that after a ring
  // reset busy still follows an acknowledge that the core has not yet
  // withdrawn.
  sync_cell u_ack_sync (
    .clk (ring_clk),
    .rst (1'b0),
    .d   (cross_ack),
    .q   (ack_level)
  );

  assign busy   = cross_request | ack_level;
  assign answer = cross_request & ack_level;

  // Read data capture
  always_ff @(posedge ring_clk) begin
    if (answer) begin
      response_data <= cross_read_data;
    end
  end

  // ------------------------------------------------------------------
  // Core side
  // ------------------------------------------------------------------

  // The request synchronizer is not reset, so that it shows the true
  // request level on the first cycle after a core reset.
  sync_cell u_request_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (cross_request),
    .q   (request_level)
  );

  // A request that is already high when the core leaves reset is
  // ignored until it is withdrawn, so that a request answered with an
  // error never takes effect late.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      request_armed <= 1'b0;
    end else if (!request_level) begin
      request_armed <= 1'b1;
    end
  end

  assign take = request_level & request_armed & ~request_taken;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      request_taken <= 1'b0;
      access_valid  <= 1'b0;
      cross_ack     <= 1'b0;
    end else begin
      request_taken <= request_level & (request_taken | take);
      access_valid  <= take;
      cross_ack     <= access_valid | (cross_ack & request_level);
    end
  end

  // Access capture
  always_ff @(posedge clk) begin
    if (take) begin
      access_write   <= cross_write;
      access_address <= cross_address;
      access_data    <= cross_write_data;
    end
  end

  // Read data held stable while the acknowledge is high
  always_ff @(posedge clk) begin
    if (access_valid) begin
      cross_read_data <= read_value;
    end
  end

endmodule
