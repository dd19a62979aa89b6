// Wait-cycle counters by cause code and direction, with their snapshot bank.
module trc_cause_count
  import trc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  input  logic [143:0]               cause_count,   // counter copy of the cause vector
  input  logic                       cnt_en,
  input  logic                       cmd_snapshot,
  input  logic                       cmd_snapshot_clear,
  input  logic [NUM_RINGS-1:0][31:0] ring_write_count,

  // SNAPSHOT READ
  input  logic [4:0]                 snap_sel,      // 0-15 counter 8d+k, 16 cycles, 17-20 ring writes
  output logic [47:0]                snap_data      // registered, one cycle after snap_sel
);

  localparam int NUM_COUNTERS = 2 * NUM_CAUSES;
  localparam int COUNT_BITS = 48;
  localparam int COUNT_WIDTH = 5;      // one cycle's count, 0 to 24
  localparam int HIGH_BITS = COUNT_BITS - COUNT_WIDTH;

  // The adder takes the 5-bit count into the low bits and increments the
  // upper bits on their carry through a prefix AND, to stay short.
  function automatic logic [COUNT_BITS-1:0] accumulate(input logic [COUNT_BITS-1:0] total,
                                                       input logic [COUNT_WIDTH-1:0] amount);
    logic [COUNT_WIDTH:0] low_sum;
    logic [HIGH_BITS-1:0] high_ones;
    logic [HIGH_BITS-1:0] carry;

    low_sum = {1'b0, total[COUNT_WIDTH-1:0]} + {1'b0, amount};
    high_ones = total[COUNT_BITS-1:COUNT_WIDTH];
    for (int level = 0; (1 << level) < HIGH_BITS; level++) begin
      high_ones = high_ones & ((high_ones << (1 << level)) | ((HIGH_BITS'(1) << (1 << level)) - 1'b1));
    end
    carry = {high_ones[HIGH_BITS-2:0], 1'b1} & {HIGH_BITS{low_sum[COUNT_WIDTH]}};
    return {total[COUNT_BITS-1:COUNT_WIDTH] ^ carry, low_sum[COUNT_WIDTH-1:0]};
  endfunction

  logic                                    count_clk;
  logic [NUM_COUNTERS-1:0][COUNT_BITS-1:0] counter;

  trc_icg u_icg_count (
    .clk       (clk),
    .rst       (rst),
    .enable    (cnt_en | cmd_snapshot_clear),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  for (genvar i = 0; i < NUM_COUNTERS; i++) begin : g_counter
    localparam int DIRECTION = i / NUM_CAUSES;
    localparam logic [2:0] CODE = 3'(i % NUM_CAUSES);

    logic [COUNT_WIDTH-1:0] count_next;
    logic [COUNT_WIDTH-1:0] count;

    // C1: DECODE AND POPULATION COUNT
    always_comb begin
      count_next = '0;
      for (int e = 0; e < NUM_ENTRIES; e++) begin
        count_next = count_next + COUNT_WIDTH'(cause_count[72*DIRECTION+3*e +: 3] == CODE);
      end
    end

    always_ff @(posedge clk) begin
      count <= count_next;
    end

    // C2: ACCUMULATOR
    // A snapshot-and-clear restarts the counter at the current cycle's
    // count, so the cycle at the clear edge goes to the new interval. The
    // clock gate opens only for counting, clearing and reset.
    logic [COUNT_BITS-1:0]  base;
    logic [COUNT_WIDTH-1:0] amount;

    assign base = (rst | cmd_snapshot_clear) ? '0 : counter[i];
    assign amount = (cnt_en & ~rst) ? count : '0;

    always_ff @(posedge count_clk) begin
      counter[i] <= accumulate(base, amount);
    end
  end

  // CYCLE COUNTER
  logic [COUNT_BITS-1:0] cycle_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 1'b1;
    end
  end

  // SNAPSHOT BANK
  // The bank is not reset. It reads as 0 until the first snapshot after a
  // reset, which saves a reset gate on each of its flops.
  logic                                    snap_clk;
  logic                                    snap_taken;
  logic [NUM_COUNTERS-1:0][COUNT_BITS-1:0] counter_snap;
  logic [COUNT_BITS-1:0]                   cycle_snap;
  logic [NUM_RINGS-1:0][31:0]              ring_write_snap;

  trc_icg u_icg_snap (
    .clk       (clk),
    .rst       (rst),
    .enable    (cmd_snapshot | cmd_snapshot_clear),
    .scan_en   (scan_en),
    .gated_clk (snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    counter_snap <= counter;
    cycle_snap <= cycle_count;
    ring_write_snap <= ring_write_count;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      snap_taken <= 1'b0;
    end else if (cmd_snapshot || cmd_snapshot_clear) begin
      snap_taken <= 1'b1;
    end
  end

  // SNAPSHOT READ
  always_ff @(posedge clk) begin
    if (!snap_taken) begin
      snap_data <= '0;
    end else if (snap_sel < 5'(NUM_COUNTERS)) begin
      snap_data <= counter_snap[snap_sel[3:0]];
    end else if (snap_sel == 5'(NUM_COUNTERS)) begin
      snap_data <= cycle_snap;
    end else begin
      snap_data <= {16'd0, ring_write_snap[2'(snap_sel - 5'(NUM_COUNTERS + 1))]};
    end
  end

  // The select is checked in the register block, in the cycle in which the
  // snapshot read uses it.

endmodule
