// ----------------------------------------------------------------------
// rxdl_pkg.sv
// Shared sizes and codes of Barberry-RXDL
// ----------------------------------------------------------------------

package rxdl_pkg;

  // Sizing parameter, 3 unless a build sets RXDL_CLASS_ENTRIES
`ifdef RXDL_CLASS_ENTRIES
  localparam int CLASS_ENTRIES       = `RXDL_CLASS_ENTRIES;
`else
  localparam int CLASS_ENTRIES       = 3;
`endif

  // Structure
  localparam int LINKS               = 4;
  localparam int CLASSES             = 4;
  localparam int SLOTS               = 4;
  localparam int FLIT_BITS           = 128;
  localparam int DATA_BITS           = 512;
  localparam int PARITY_BITS         = 64;
  localparam int WORD_BITS           = 576;
  localparam int KIND_BITS           = 8;
  localparam int SEQ_BITS            = 8;
  localparam int CREDIT_BITS         = 3;

  // Hold buffer and class queues
  localparam int HOLD_ENTRIES        = 64;
  localparam int HOLD_MACROS         = 9;
  localparam int QUEUE_WORDS         = 128;
  localparam int QUEUE_MACROS        = 9;
  localparam int CLASS_RESERVE       = 8;
  localparam int CLASS_POOL          = 96;

  // Protocol timers
  localparam int MAX_GROUP_TRANSFERS = 8;
  localparam int REPLAY_TIMEOUT      = 64;
  localparam int IDLE_RELEASE_CYCLES = 16;
  localparam int ACTIVE_WINDOW       = 64;

  // Slot kinds
  localparam logic [1:0] KIND_IDLE    = 2'd0;
  localparam logic [1:0] KIND_HEADER  = 2'd1;
  localparam logic [1:0] KIND_DATA    = 2'd2;
  localparam logic [1:0] KIND_CONTROL = 2'd3;

  // CRC-32
  localparam logic [31:0] CRC_POLY    = 32'h04C1_1DB7;
  localparam logic [31:0] CRC_INIT    = 32'hFFFF_FFFF;

  // Register ring
  localparam int RING_DELAY          = 8;
  localparam logic [31:0] ID_VALUE    = 32'h5258_4431;

endpackage
