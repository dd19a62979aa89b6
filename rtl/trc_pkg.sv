// Shared sizes, record layout and command codes of the tracer.
package trc_pkg;

  // SIZES
  localparam int NUM_SLOTS = 12;
  localparam int SLOT_BITS = 4;
  localparam int NUM_RINGS = 4;
  localparam int RING_BITS = 2;
  localparam int RING_DEPTH = 512;
  localparam int RING_PTR_BITS = 10;    // index plus wrap bit
  localparam int QUEUE_DEPTH = 4;
  localparam int NUM_ENTRIES = 24;      // per queue direction
  localparam int NUM_CAUSES = 8;
  localparam int HIST_BINS = 128;

  // RECORD KINDS
  localparam logic [2:0] KIND_ACCEPT_A = 3'd0;
  localparam logic [2:0] KIND_ACCEPT_B = 3'd1;
  localparam logic [2:0] KIND_STEP = 3'd2;
  localparam logic [2:0] KIND_CAUSE = 3'd3;
  localparam logic [2:0] KIND_FINAL = 3'd4;

  // COMMAND CODES
  localparam logic [2:0] OP_ACT = 3'd0;
  localparam logic [2:0] OP_PRE = 3'd1;
  localparam logic [2:0] OP_RD = 3'd2;
  localparam logic [2:0] OP_WR = 3'd3;
  localparam logic [2:0] OP_RDA = 3'd4;
  localparam logic [2:0] OP_WRA = 3'd5;

  localparam int LATENCY_BITS = 20;
  localparam int RUN_BITS = 16;

endpackage
