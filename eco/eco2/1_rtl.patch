diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -153,6 +153,22 @@
 ``NOSLOT_COUNT``. When such an accept is also the expiry of a random
 interval, the sample is missed.
 
+From the ECO 2 revision on, a missed sample sets the status bit
+``SAMPLE_MISSED`` (``IRQ_STATUS[4]``). For a missed accept presented in cycle
+``c`` the bit is 1 from cycle ``c + 2`` on. It stays set until a
+``MISSED_CLEAR`` command or the ``mc_clk`` reset clears it. ``STAT_CLEAR``
+leaves it as it is. While ``MISSED_EN`` (``IRQ_EN[4]``) is set as well,
+``irq_ring`` is high, for the accept above from cycle ``c + 3`` on.
+
+- ``MISSED_CLEAR`` takes effect in a cycle ``w`` between the rise of
+  ``cfg_req`` of the ``CMD`` write and its ``cfg_ack``. The bit is 0 in
+  cycle ``w`` unless a missed accept presented in cycle ``w - 2`` or later
+  sets it. The accept of cycle ``w - 2`` is the case of a miss and a clear
+  in one cycle, which leaves the bit set.
+- A missed accept presented before ``cfg_req`` of the ``CMD`` write rises is
+  therefore cleared, one presented after its ``cfg_ack`` sets the bit again,
+  and one presented in between leaves it either set or clear.
+
 A slot is busy from its allocation until its request has ended (its FINAL
 record has left the slot queue, or a flush) and its queue is empty. A slot
 whose last record is granted to its ring in cycle ``g`` can be allocated to
@@ -330,7 +346,10 @@
 
 The ring interrupt is high while any ring whose bit is set in ``IRQ_EN`` has
 a fill of at least ``RING_WMARK``. It follows a change of a fill,
-``RING_WMARK`` or ``IRQ_EN`` within 4 cycles.
+``RING_WMARK`` or ``IRQ_EN`` within 4 cycles. From the ECO 2 revision on it is
+also high while ``SAMPLE_MISSED`` and ``MISSED_EN`` are both set (see
+Allocation and the sample flag), and it follows a change of either within 4
+cycles as well.
 
 Cause counters
 --------------
@@ -442,10 +461,12 @@
 0x002    CTRL                RW   [0] CNT_EN
 0x003    CMD                 WO   [0] FLUSH, [1] SNAPSHOT, [2] SNAPSHOT_CLEAR,
                                   [3] HIST_CLEAR_RD, [4] HIST_CLEAR_WR, [5] STAT_CLEAR,
+                                  [6] MISSED_CLEAR (from ECO 2 on),
                                   [11:8] RING_DISCARD; reads as 0
-0x004    IRQ_EN              RW   [3:0] ring interrupt enables
+0x004    IRQ_EN              RW   [3:0] ring interrupt enables, [4] MISSED_EN (from ECO 2 on)
 0x005    RING_WMARK          RW   [9:0] watermark, reset value 256
-0x006    IRQ_STATUS          RO   [3:0] ring fill at or above RING_WMARK
+0x006    IRQ_STATUS          RO   [3:0] ring fill at or above RING_WMARK,
+                                  [4] SAMPLE_MISSED (from ECO 2 on)
 0x008    SLOT_BUSY           RO   [NUM_SLOTS-1:0] busy slots
 0x009    NOSLOT_COUNT        RO   picks that found no free slot, saturating
 0x00A    SAMPLED_COUNT       RO   sampled requests, wrapping
@@ -478,7 +499,8 @@
 Commands take effect in one ``mc_clk`` cycle. ``SNAPSHOT`` and
 ``SNAPSHOT_CLEAR`` set together act as ``SNAPSHOT_CLEAR``. ``STAT_CLEAR`` clears
 ``NOSLOT_COUNT``, ``SAMPLED_COUNT`` and every ``SLOT_LOSS`` in one cycle
-between the rise of ``cfg_req`` and ``cfg_ack``. A pick or a drop in that
+between the rise of ``cfg_req`` and ``cfg_ack``, but not ``SAMPLE_MISSED``,
+which only ``MISSED_CLEAR`` and the reset clear. A pick or a drop in that
 window is counted before or after the clear, in each of the three counters
 on its own.
 ``RING_DISCARD`` bit ``r`` drops every unread record of ring ``r``. Records
diff -ruN a/doc/specification.rst b/doc/specification.rst
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -101,7 +101,8 @@
 
 A pick that finds no free slot is not sampled and is counted. The random
 interval counts accepts, and when it expires with no free slot the sample is
-missed (ECO 2 adds a status bit for this event).
+missed. From ECO 2 on a missed sample sets a sticky status bit, which can also
+raise the interrupt (see Registers and register port).
 
 Filter settings are written to shadow registers. A write of the filter control
 register moves all of them into the filter in one ``mc_clk`` cycle, so every
@@ -199,6 +200,21 @@
 snapshot) is read low word first. The low-word access captures all 64 bits into
 a hold register, and the high-word access returns the held half.
 
+From ECO 2 on, ``trc_regs`` also holds the sample-missed status bit and its
+interrupt enable, the two registers that ECO 2 adds. The status bit is on the
+ungated clock beside the statistics counters, and the enable sits with the
+ring interrupt enables behind the register-write clock gate.
+
+- The filter sends the miss unregistered, in its allocation cycle (E1). The
+  base RTL registered the miss in the filter, but nothing read that register,
+  so synthesis removed it and the base layout does not hold it. The status
+  bit takes its place, one cycle earlier than that register would have.
+- The clear comes from the decoded ``CMD`` write in its execution cycle and
+  not from a command pulse register, which would be a third new register.
+  A miss in the cycle of the clear sets the bit, so no miss is lost.
+- The interrupt register ORs the status bit, masked by its enable, into the
+  ring terms, so ``irq_ring`` still comes from one register.
+
 ``trc_cfg_port`` crosses a four-phase handshake of levels (request, then
 acknowledge) between the clocks through two-flop synchronizers. The address,
 write data and write flag are held in the ``cfg_clk`` domain while the request
@@ -652,11 +668,12 @@
 ECO 1 changes ``trc_ring_arb`` and ECO 2 changes ``trc_filter`` and
 ``trc_regs``. The base already brings the record kind of each slot's head and
 each ring's fill level to the arbiter, and the missed-sample event to the
-register block. Placement keeps the density around the arbiters and the
-register block no higher than the average. The clock leaves there keep room for
-one more sink each, so that the new cells fit with fewer than 400 moved
-instances. The interrupt of ECO 2 joins ``irq_ring``, since the pins are
-frozen.
+register block. In the base layout that event has no register, as described
+under Registers and register port. Placement keeps the density around the
+arbiters and the register block no higher than the average. The clock leaves
+there keep room for one more sink each, so that the new cells fit with fewer
+than 400 moved instances. The interrupt of ECO 2 joins ``irq_ring``, since the
+pins are frozen.
 
 ECO 1 changes ``trc_ring_arb`` alone and adds no register, so every register
 keeps its name. A synthesis of the whole block with the flow's ABC script and
@@ -667,6 +684,11 @@
 robin adds about 60, but it puts the FINAL test, an OR over all slots, in front
 of the whole priority chain of the grant-and-pop loop.
 
+ECO 2 changes ``trc_filter`` and ``trc_regs`` and adds two registers, so the
+existing ones keep their names. A generic synthesis of ``trc_regs`` and
+``trc_filter`` alone (Yosys gates, before ABC) gives 12 more gates than in
+ECO 1, against the 25 gates and two registers planned.
+
 Verification
 ============
 
diff -ruN a/rtl/trc_filter.sv b/rtl/trc_filter.sv
--- a/rtl/trc_filter.sv
+++ b/rtl/trc_filter.sv
@@ -234,21 +234,23 @@
   end
 
   // SAMPLE FLAG AND EVENTS
+  // The miss goes out unregistered, because the status bit in the register
+  // block is its register.
   logic allocated;
 
+  assign missed_event = expire & ~any_free;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       allocated <= 1'b0;
       sch_sample_flag <= 1'b0;
       noslot_event <= 1'b0;
       sampled_event <= 1'b0;
-      missed_event <= 1'b0;
     end else begin
       allocated <= allocate;
       sch_sample_flag <= allocated;
       noslot_event <= pick & ~any_free;
       sampled_event <= allocate;
-      missed_event <= expire & ~any_free;
     end
   end
 
diff -ruN a/rtl/trc_regs.sv b/rtl/trc_regs.sv
--- a/rtl/trc_regs.sv
+++ b/rtl/trc_regs.sv
@@ -45,9 +45,7 @@
   input  logic [NUM_SLOTS-1:0][31:0]             slot_loss,
   input  logic                                   noslot_event,
   input  logic                                   sampled_event,
-  /* verilator lint_off UNUSEDSIGNAL */
-  input  logic                                   missed_event,   // for the sample-missed status, not used yet
-  /* verilator lint_on UNUSEDSIGNAL */
+  input  logic                                   missed_event,   // in the allocation cycle, not registered
 
   // RINGS
   output logic [NUM_RINGS-1:0]                   ring_rd_req,
@@ -349,6 +347,7 @@
   logic [6:0]  filt_ctrl;
   logic [31:0] hold_high;      // the low half is returned at the low-word read
   logic [NUM_RINGS-1:0] irq_en;
+  logic        missed_enable;
 
   trc_icg u_icg_regs (
     .clk       (clk),
@@ -362,6 +361,7 @@
     if (rst) begin
       cnt_en <= 1'b0;
       irq_en <= '0;
+      missed_enable <= 1'b0;
       ring_wmark <= WMARK_RESET;
       filt_ctrl <= '0;
       filt_addr_match <= '0;
@@ -377,6 +377,7 @@
       end
       if (write_sel[WR_IRQ_EN]) begin
         irq_en <= access_wdata[NUM_RINGS-1:0];
+        missed_enable <= access_wdata[4];
       end
       if (write_sel[WR_WMARK]) begin
         ring_wmark <= access_wdata[RING_PTR_BITS-1:0];
@@ -464,6 +465,21 @@
     end
   end
 
+  // SAMPLE MISSED
+  // A miss in the cycle of the clear leaves the bit set.
+  logic sample_missed;
+  logic missed_clear;
+
+  assign missed_clear = write_strobe & write_sel[WR_CMD] & access_wdata[6];
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      sample_missed <= 1'b0;
+    end else begin
+      sample_missed <= missed_event | (sample_missed & ~missed_clear);
+    end
+  end
+
   // LOCAL READ MULTIPLEXER
   logic [NUM_SEL-1:0][31:0] read_source;
   logic [31:0]              local_data;
@@ -473,9 +489,9 @@
     read_source[SEL_ID] = ID_VALUE;
     read_source[SEL_INFO] = INFO_VALUE;
     read_source[SEL_CTRL] = 32'(cnt_en);
-    read_source[SEL_IRQ_EN] = 32'(irq_en);
+    read_source[SEL_IRQ_EN] = 32'({missed_enable, irq_en});
     read_source[SEL_WMARK] = 32'(ring_wmark);
-    read_source[SEL_IRQ_STATUS] = 32'(ring_at_wmark);
+    read_source[SEL_IRQ_STATUS] = 32'({sample_missed, ring_at_wmark});
     read_source[SEL_SLOT_BUSY] = 32'(slot_busy);
     read_source[SEL_NOSLOT] = noslot_count;
     read_source[SEL_SAMPLED] = sampled_count;
@@ -546,7 +562,7 @@
     if (rst) begin
       irq_ring <= 1'b0;
     end else begin
-      irq_ring <= |(ring_at_wmark & irq_en);
+      irq_ring <= (|(ring_at_wmark & irq_en)) | (sample_missed & missed_enable);
     end
   end
 
