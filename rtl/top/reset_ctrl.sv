// ----------------------------------------------------------------------
// reset_ctrl.sv
// Reset synchronizers and pipelined core reset distribution
// ----------------------------------------------------------------------

module reset_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       test_mode,
  output logic [3:0] slice_rst,
  output logic       queue_rst,
  output logic [3:0] station_rst,
  output logic       transmit_rst,
  output logic       node_rst,
  output logic       ring_rst
);

  // Destinations of the core reset
  localparam int SLICE0       = 0;
  localparam int QUEUE        = 4;
  localparam int STATION0     = 5;
  localparam int TRANSMIT     = 9;
  localparam int NODE         = 10;
  localparam int DESTINATIONS = 11;

  logic                    core_rst_sync;
  logic                    core_rst_root;
  logic [DESTINATIONS-1:0] core_rst_middle;
  logic [DESTINATIONS-1:STATION0] core_rst_leaf;

  // Core reset synchronizer
  reset_sync_cell u_core_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (core_rst_sync)
  );

  // Three register stages to every destination, so that every level
  // leaves reset on the same edge. The partitions take the middle copy
  // and register it once more beside their own logic, because a leaf
  // register here would leave a partition-wide wire after it. The middle
  // and leaf copies are kept per destination to keep each fanout local,
  // and synthesis must not merge them.
  always_ff @(posedge clk) begin
    core_rst_root   <= core_rst_sync;
    core_rst_middle <= {DESTINATIONS{core_rst_root}};
    core_rst_leaf   <= core_rst_middle[DESTINATIONS-1:STATION0];
  end

  assign slice_rst    = core_rst_middle[SLICE0+3:SLICE0];
  assign queue_rst    = core_rst_middle[QUEUE];
  assign station_rst  = core_rst_leaf[STATION0+3:STATION0];
  assign transmit_rst = core_rst_leaf[TRANSMIT];
  assign node_rst     = core_rst_leaf[NODE];

  // Ring reset synchronizer
  reset_sync_cell u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .rst       (ring_rst)
  );

endmodule
