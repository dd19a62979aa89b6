// Round-robin arbiter, crossbar leg and staging register of one ring.
module trc_ring_arb
  import trc_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,

  // SLOTS
  input  logic [NUM_SLOTS-1:0]           req,         // bound to this ring with a record waiting
  input  logic [NUM_SLOTS-1:0][63:0]     head,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [NUM_SLOTS-1:0][2:0]      head_kind,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [NUM_SLOTS-1:0]           grant,       // pops the slot's queue in the same cycle

  // RING
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [RING_PTR_BITS-1:0]       fill,        // counts the staged record
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [RING_PTR_BITS-2:0]       write_addr,
  output logic                           push,        // a grant in this cycle, advances the write pointer
  output logic                           active,      // a request or a staged record, opens the ring's clock gate
  output logic                           stage_valid,
  output logic [RING_PTR_BITS-2:0]       stage_addr,
  output logic [63:0]                    stage_data
);

  // The head kinds and the fill below 512 are not used by the round robin.
  // They are brought in so that a priority for FINAL records near a full
  // ring can be added in this module alone.

  logic                 arb_clk;
  logic                 full;
  logic [NUM_SLOTS-1:0] above;      // slots after the last grant, first in line

  assign full = fill[RING_PTR_BITS-1];
  assign active = (|req) | stage_valid;

  // CLOCK GATE
  trc_icg u_icg (
    .clk       (clk),
    .rst       (rst),
    .enable    (active),
    .scan_en   (scan_en),
    .gated_clk (arb_clk)
  );

  // ROUND ROBIN
  // The next pointer comes from prefix ORs of the requests, not from the
  // grant, so that the grant's fan-out into the crossbar and the slot pops
  // stays off the pointer path. It equals the slots after the granted one.
  logic [NUM_SLOTS-1:0] req_above;
  logic [NUM_SLOTS-1:0] before_above;   // a request above the pointer in a lower slot
  logic [NUM_SLOTS-1:0] before_any;     // a request in a lower slot
  logic                 any_above;
  logic [NUM_SLOTS-1:0] above_next;

  assign req_above = req & above;
  assign any_above = |req_above;

  always_comb begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      before_above[s] = 1'b0;
      before_any[s] = 1'b0;
      for (int t = 0; t < s; t++) begin
        before_above[s] = before_above[s] | req_above[t];
        before_any[s] = before_any[s] | req[t];
      end
    end
  end

  // A request always wins a grant unless the ring is full, so the push is
  // taken from the requests directly and not through the grant.
  assign grant = full ? '0 : (any_above ? (req_above & ~before_above) : (req & ~before_any));
  assign push = ~full & (|req);
  assign above_next = any_above ? before_above : before_any;

  always_ff @(posedge arb_clk) begin
    if (rst) begin
      above <= '0;
    end else if (push) begin
      above <= above_next;
    end
  end

  // CROSSBAR LEG AND STAGING
  logic [63:0] granted_head;

  always_comb begin
    granted_head = '0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      granted_head = granted_head | (head[s] & {64{grant[s]}});
    end
  end

  always_ff @(posedge arb_clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= push;
    end
  end

  always_ff @(posedge arb_clk) begin
    stage_addr <= write_addr;
    stage_data <= granted_head;
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst) (grant & (grant - 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (rst) (grant & ~req) == '0);
  assert property (@(posedge clk) disable iff (rst) !(full && push));

endmodule
