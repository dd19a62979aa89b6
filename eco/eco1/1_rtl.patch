diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -186,7 +186,7 @@
 Within one cycle a slot's records are ordered ACCEPT_A, ACCEPT_B, CAUSE,
 STEP, FINAL. Records of one slot reach the ring in the order of their events.
 Records of different slots bound to one ring are interleaved by the ring's
-round-robin arbiter (see Trace rings). An ACCEPT, STEP or CAUSE record can be
+arbiter (see Trace rings). An ACCEPT, STEP or CAUSE record can be
 granted from the third cycle after its event, and a FINAL from the fourth
 cycle after the completion.
 
@@ -280,14 +280,47 @@
 in which the ring is not full. It is a round-robin arbiter over slot numbers.
 Among the waiting slots it grants the first one above the slot that it
 granted last, and where there is none, the lowest-numbered one. After reset
-it starts from the lowest-numbered waiting slot. So a waiting slot is granted
-within ``NUM_SLOTS`` grants of its ring.
+it starts from the lowest-numbered waiting slot. While the fill stays at 384
+or less, a waiting slot is therefore granted within ``NUM_SLOTS`` grants of
+its ring.
 
 The fill of a ring counts every granted record. A record can be read from
 the cycle after its grant. A full ring (fill 512) grants nothing, and its
 slots' queues fill up and drop records as described under Losses. The ring
 never overwrites an unread record.
 
+From the ECO 1 revision on, a ring that is more than three-quarters full
+grants FINAL records first. A FINAL keeps its slot busy until it has left the
+slot queue, so this frees slots sooner and keeps the latencies of completed
+requests when little room is left. In a cycle in which the ring's fill is 385
+or more and at least one waiting slot has a FINAL as the oldest record in its
+queue (its head), the arbiter grants only among the waiting slots with a
+FINAL at the head. Among these it grants the first one above the slot that it
+granted last, and where there is none, the lowest-numbered one. The slots
+whose head is ACCEPT_A, ACCEPT_B, STEP or CAUSE wait, all alike. In every
+other cycle, at a fill of 384 or less or with no FINAL at the head of a
+waiting slot, the arbiter grants as described above.
+
+- The fill that decides is the fill of the grant's cycle. It counts every
+  record granted in an earlier cycle, the one granted in the cycle before
+  included, less the records that reads removed in earlier cycles. The
+  grant and a read in the cycle itself do not count.
+- A fill of 384 gives the plain round robin and a fill of 385 gives FINAL
+  records first. At 512 the ring is full and grants nothing.
+- There is one slot granted last for both rules. A grant of either kind
+  makes the granted slot the one granted last, so the next grant, FINAL
+  first or not, searches from the slot above it.
+- Only the head of a slot's queue counts. The records of one slot still
+  reach the ring in the order of their events, and a FINAL behind other
+  records of its slot waits for them.
+- Above a fill of 384 a slot whose head is not a FINAL can wait for more
+  than ``NUM_SLOTS`` grants.
+
+For example, let slots 2 (STEP), 5 (FINAL), 7 (ACCEPT_A) and 9 (FINAL) wait
+on a ring whose arbiter granted slot 5 last. At a fill of 400 slot 9 is
+granted, then slot 5, then slot 7 if no other FINAL has reached a head. At a
+fill of 384 and below slot 7 is granted first.
+
 Software reads a ring through ``RING_DATA_LO`` and ``RING_DATA_HI``. A read
 of ``RING_DATA_LO`` returns bits 31 to 0 of the oldest record, captures the
 whole record in the hold register and removes the record from the ring. A
diff -ruN a/doc/specification.rst b/doc/specification.rst
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -55,8 +55,9 @@
        select, record builder, slot queue
    * - ``trc_ring_arb``
      - 4
-     - round-robin arbiter over the slots bound to the ring, grant and pop in
-       one cycle, one leg of the record crossbar, ring staging register
+     - round-robin arbiter over the slots bound to the ring (from ECO 1 on
+       with FINAL records first near a full ring), grant and pop in one
+       cycle, one leg of the record crossbar, ring staging register
    * - ``trc_ring``
      - 4
      - write and read pointers, fill level, watermark, bank steering, read
@@ -149,6 +150,16 @@
 alternate between the banks, and a software read waits at most one cycle for
 its bank. The fill of a ring is the write pointer less the read pointer.
 
+From ECO 1 on, a ring whose fill is above 384 grants FINAL records first, by
+the rule in the interface specification. The arbiter has a second round robin
+beside the plain one, over the requesting slots whose head record is a FINAL.
+Both share the pointer register, which after a grant of either kind holds the
+slots above the granted one. The choice between the two grants comes last. It
+is made from the fill register and an OR of the FINAL requests, so the head
+kinds, which leave the slot one AND-OR level after its request, do not delay
+the plain round robin. Bit 2 of the kind is set for FINAL alone, so no decode
+is needed. The fill is already a register, and ECO 1 adds none.
+
 Counters
 --------
 
@@ -571,7 +582,8 @@
 logic and wire get about 715 ps. The reserve is measured at SS with extracted
 wires and the built tree. The flow's own constraints time the loop's registers
 and the crossbar's staging registers with 110 ps of setup uncertainty instead
-of 30 ps, so that every stage of repair keeps the reserve.
+of 30 ps, so that every stage of repair keeps the reserve. ECO 1 spends the reserve on
+the later arrival of the head kinds and on the select between the two grants.
 
 Ports
 -----
@@ -646,6 +658,15 @@
 instances. The interrupt of ECO 2 joins ``irq_ring``, since the pins are
 frozen.
 
+ECO 1 changes ``trc_ring_arb`` alone and adds no register, so every register
+keeps its name. A synthesis of the whole block with the flow's ABC script and
+LVT cells gives about 550 more cells than the base, about 140 for each of the
+four arbiters, against the 60 planned. The second round robin takes most of
+them. In a generic synthesis of the arbiter alone (Yosys gates, before ABC)
+this design adds about 170 gates. Masking the requests ahead of a single round
+robin adds about 60, but it puts the FINAL test, an OR over all slots, in front
+of the whole priority chain of the grant-and-pop loop.
+
 Verification
 ============
 
diff -ruN a/rtl/trc_ring_arb.sv b/rtl/trc_ring_arb.sv
--- a/rtl/trc_ring_arb.sv
+++ b/rtl/trc_ring_arb.sv
@@ -10,14 +10,12 @@
   input  logic [NUM_SLOTS-1:0]           req,         // bound to this ring with a record waiting
   input  logic [NUM_SLOTS-1:0][63:0]     head,
   /* verilator lint_off UNUSEDSIGNAL */
-  input  logic [NUM_SLOTS-1:0][2:0]      head_kind,
+  input  logic [NUM_SLOTS-1:0][2:0]      head_kind,   // only bit 2 is read
   /* verilator lint_on UNUSEDSIGNAL */
   output logic [NUM_SLOTS-1:0]           grant,       // pops the slot's queue in the same cycle
 
   // RING
-  /* verilator lint_off UNUSEDSIGNAL */
   input  logic [RING_PTR_BITS-1:0]       fill,        // counts the staged record
-  /* verilator lint_on UNUSEDSIGNAL */
   input  logic [RING_PTR_BITS-2:0]       write_addr,
   output logic                           push,        // a grant in this cycle, advances the write pointer
   output logic                           active,      // a request or a staged record, opens the ring's clock gate
@@ -26,15 +24,15 @@
   output logic [63:0]                    stage_data
 );
 
-  // The head kinds and the fill below 512 are not used by the round robin.
-  // They are brought in so that a priority for FINAL records near a full
-  // ring can be added in this module alone.
+  localparam logic [RING_PTR_BITS-1:0] THREE_QUARTERS = RING_PTR_BITS'(RING_DEPTH * 3 / 4);
 
   logic                 arb_clk;
   logic                 full;
-  logic [NUM_SLOTS-1:0] above;      // slots after the last grant, first in line
+  logic                 nearly_full;    // more than three quarters, FINAL records go first
+  logic [NUM_SLOTS-1:0] above;          // slots after the last grant, first in line
 
   assign full = fill[RING_PTR_BITS-1];
+  assign nearly_full = (fill > THREE_QUARTERS);
   assign active = (|req) | stage_valid;
 
   // CLOCK GATE
@@ -70,11 +68,57 @@
     end
   end
 
+  // FINAL RECORDS FIRST
+  // The slots with a FINAL at the head have a round robin of their own beside
+  // the plain one, and the choice between the two grants is made last. The
+  // head kinds arrive later than the requests, so this keeps them off the
+  // plain round robin and adds only a select after it. Kinds above FINAL are
+  // never built, so bit 2 alone marks a FINAL.
+  logic [NUM_SLOTS-1:0] final_req;
+  logic [NUM_SLOTS-1:0] final_above;
+  logic [NUM_SLOTS-1:0] final_before_above;
+  logic [NUM_SLOTS-1:0] final_before_any;
+  logic                 final_any_above;
+  logic                 finals_first;
+
+  for (genvar s = 0; s < NUM_SLOTS; s++) begin : g_final
+    assign final_req[s] = req[s] & head_kind[s][2];
+  end
+
+  assign final_above = final_req & above;
+  assign final_any_above = |final_above;
+
+  always_comb begin
+    for (int s = 0; s < NUM_SLOTS; s++) begin
+      final_before_above[s] = 1'b0;
+      final_before_any[s] = 1'b0;
+      for (int t = 0; t < s; t++) begin
+        final_before_above[s] = final_before_above[s] | final_above[t];
+        final_before_any[s] = final_before_any[s] | final_req[t];
+      end
+    end
+  end
+
+  assign finals_first = nearly_full & (|final_req);
+
+  // GRANT AND POINTER
   // A request always wins a grant unless the ring is full, so the push is
   // taken from the requests directly and not through the grant.
-  assign grant = full ? '0 : (any_above ? (req_above & ~before_above) : (req & ~before_any));
+  // Each grant is vetoed by the full ring before the select, so the plain
+  // grant is the base revision's grant, and the select is the last level.
+  logic [NUM_SLOTS-1:0] plain_grant;
+  logic [NUM_SLOTS-1:0] final_grant;
+  logic [NUM_SLOTS-1:0] plain_above_next;
+  logic [NUM_SLOTS-1:0] final_above_next;
+
+  assign plain_grant = full ? '0 : (any_above ? (req_above & ~before_above) : (req & ~before_any));
+  assign final_grant = full ? '0 : (final_any_above ? (final_above & ~final_before_above) : (final_req & ~final_before_any));
+  assign grant = finals_first ? final_grant : plain_grant;
   assign push = ~full & (|req);
-  assign above_next = any_above ? before_above : before_any;
+
+  assign plain_above_next = any_above ? before_above : before_any;
+  assign final_above_next = final_any_above ? final_before_above : final_before_any;
+  assign above_next = finals_first ? final_above_next : plain_above_next;
 
   always_ff @(posedge arb_clk) begin
     if (rst) begin
@@ -111,5 +155,10 @@
   assert property (@(posedge clk) disable iff (rst) (grant & (grant - 1'b1)) == '0);
   assert property (@(posedge clk) disable iff (rst) (grant & ~req) == '0);
   assert property (@(posedge clk) disable iff (rst) !(full && push));
+  assert property (@(posedge clk) disable iff (rst) !finals_first || ((grant & ~final_req) == '0));
+
+  for (genvar s = 0; s < NUM_SLOTS; s++) begin : g_check
+    assert property (@(posedge clk) disable iff (rst) !req[s] || (head_kind[s] <= KIND_FINAL));
+  end
 
 endmodule
