diff --git a/design.json b/design.json
index eeda297..8371a2f 100644
--- a/design.json
+++ b/design.json
@@ -62,7 +62,7 @@
       "+test=cause",
       "+test=counters +then=final_first",
       "+test=hist",
-      "+test=regs",
+      "+test=regs +then=missed",
       "+test=reset_mc",
       "+test=reset_cfg",
       "+test=random +seed=1",
diff --git a/model/trc_model.sv b/model/trc_model.sv
index 56792fb..22803c1 100644
--- a/model/trc_model.sv
+++ b/model/trc_model.sv
@@ -200,12 +200,14 @@ package trc_model_pkg;
     logic [31:0] lfsr;
     int counter;
     bit switched;           // a hypothesis that has taken the pending settings
+    bit expired;            // the last accept judged expired the random interval
 
     function new();
       cfg = '0;
       lfsr = 32'd1;
       counter = 0;
       switched = 0;
+      expired = 0;
     endfunction
 
     function void apply(filter_cfg_t value);
@@ -243,6 +245,7 @@ package trc_model_pkg;
           counter--;
         end
       end
+      expired = expire;
       return cfg.sample_en && (match || expire);
     endfunction
   endclass
@@ -252,6 +255,7 @@ package trc_model_pkg;
   // one switch point, so each switch point is one hypothesis.
   class trc_filter_model;
     trc_filter_state states[$];
+    bit expiries[$];        // of the last accept, in the order of states
     filter_cfg_t pending;
     bit window;
 
@@ -314,8 +318,11 @@ package trc_model_pkg;
         end
       end
       picks.delete();
-      foreach (states[i])
+      expiries.delete();
+      foreach (states[i]) begin
         picks.push_back(states[i].judge(addr, kind, src));
+        expiries.push_back(states[i].expired);
+      end
     endfunction
 
     function void keep_only(bit picks[$], bit value);
@@ -1037,6 +1044,69 @@ package trc_model_pkg;
     endfunction
   endclass
 
+  // SAMPLE MISSED
+  // Sets and clears of the sticky bit, by the clock edge that ends the cycle
+  // given, and whether each surely happened. A missed accept of cycle a sets
+  // it at the end of cycle a + 1, a MISSED_CLEAR clears it at the end of some
+  // cycle of its transfer, and a set at the same edge wins.
+  class trc_missed_model;
+    longint set_low[$];
+    longint set_high[$];
+    bit set_sure[$];
+    longint clear_low[$];
+    longint clear_high[$];
+    bit clear_sure[$];
+
+    function new();
+      reset();
+    endfunction
+
+    function void reset();
+      set_low.delete();
+      set_high.delete();
+      set_sure.delete();
+      clear_low.delete();
+      clear_high.delete();
+      clear_sure.delete();
+    endfunction
+
+    function void set(longint accept_cycle, bit sure);
+      set_low.push_back(accept_cycle + 1);
+      set_high.push_back(accept_cycle + 1);
+      set_sure.push_back(sure);
+    endfunction
+
+    function void clear(longint low, longint high, bit sure);
+      clear_low.push_back(low);
+      clear_high.push_back(high);
+      clear_sure.push_back(sure);
+    endfunction
+
+    // Values that a read in some cycle from low to high can return. A set
+    // counts at an edge before the read, and a clear at a later edge, still
+    // before the read, undoes it.
+    function void range(longint low, longint high, output bit can_clear, output bit can_set);
+      can_clear = 1;
+      can_set = 0;
+      foreach (set_low[i]) begin
+        bit surely_undone = 0;
+        bit maybe_undone = 0;
+        if (set_low[i] >= high)
+          continue;
+        foreach (clear_low[j]) begin
+          if (clear_sure[j] && clear_low[j] > set_high[i] && clear_high[j] < low)
+            surely_undone = 1;
+          if (clear_high[j] > set_low[i] && clear_low[j] < high)
+            maybe_undone = 1;
+        end
+        if (!surely_undone)
+          can_set = 1;
+        if (set_sure[i] && set_high[i] < low && !maybe_undone)
+          can_clear = 0;
+      end
+    endfunction
+  endclass
+
   // HISTOGRAMS
   class trc_hist_model;
     longint done_cycle[2][HIST_BINS][$];
diff --git a/tb/trc_bench_pkg.sv b/tb/trc_bench_pkg.sv
index 428eb54..dc5044b 100644
--- a/tb/trc_bench_pkg.sv
+++ b/tb/trc_bench_pkg.sv
@@ -189,6 +189,7 @@ package trc_bench_pkg;
   localparam logic [31:0] CMD_HIST_CLEAR_RD = 32'h008;
   localparam logic [31:0] CMD_HIST_CLEAR_WR = 32'h010;
   localparam logic [31:0] CMD_STAT_CLEAR = 32'h020;
+  localparam logic [31:0] CMD_MISSED_CLEAR = 32'h040;
 
   localparam logic [31:0] ID_VALUE = 32'h5452_4301;
   localparam logic [31:0] INFO_VALUE = {16'd512, 8'd4, 8'(NUM_SLOTS)};
@@ -213,6 +214,7 @@ package trc_bench_pkg;
     trc_scoreboard sb;
     trc_hist_model hist;
     trc_count_model counts;
+    trc_missed_model missed = new();
 
     // RESET TRACKING
     bit mc_in_reset = 1'b1;
@@ -345,6 +347,7 @@ package trc_bench_pkg;
       flag_queue.delete();
       filter_windows.delete();
       filter.reset();
+      missed.reset();
       sb.reset(cyc);
       hist.reset(cyc);
       sampled_total = 0;
@@ -411,6 +414,9 @@ package trc_bench_pkg;
         cur_accept.model = m;
         tracking.push_back(m);
         flag_queue.push_back(cur_accept);
+        // A missed sample can raise irq_ring before its flag is judged.
+        if (irq_en_value[4] && irq_expect == 0 && expiry_possible())
+          irq_expect = -1;
       end
       for (int d = 0; d < 2; d++)
         for (int e = 0; e < NUM_ENTRIES; e++)
@@ -491,9 +497,18 @@ package trc_bench_pkg;
       end else if (busy_high < NUM_SLOTS && any_skip) begin
         filter.keep_only(picks, 0);
       end else if (any_pick) begin
+        bit any_expiry = 0;
+        bit all_expiry = 1;
         noslot_high++;
         if (!any_skip)
           noslot_low++;
+        foreach (picks[i])
+          if (picks[i] && filter.expiries[i])
+            any_expiry = 1;
+          else
+            all_expiry = 0;
+        if (any_expiry)
+          missed.set(q.accept_cycle, !any_skip && all_expiry);
       end
       if (filter.states.size() == 0) begin
         fail("bench: no filter state left");
@@ -510,6 +525,16 @@ package trc_bench_pkg;
       end
     endfunction
 
+    function bit expiry_possible();
+      foreach (filter.states[i])
+        if (filter.states[i].cfg.sample_en && filter.states[i].cfg.random_en)
+          return 1;
+      foreach (filter_windows[i])
+        if (filter_windows[i].cfg.sample_en && filter_windows[i].cfg.random_en)
+          return 1;
+      return 0;
+    endfunction
+
     function void drop_request(tb_request q);
       if (q.model != null)
         q.model.aborted = 1;
@@ -934,6 +959,8 @@ package trc_bench_pkg;
       if (aborted) begin
         bus.cfg_req = 1'b0;
         err = 1;
+        if (write && addr == A_CMD && wdata[6])
+          missed.clear(xfer_req_cycle - 1, cyc + 100, 0);
         if (filter_hook && filter_windows.size() > 0)
           filter_windows[filter_windows.size() - 1].hi_known = 1;
         return;
@@ -941,6 +968,8 @@ package trc_bench_pkg;
       rdata = bus.cfg_rdata;
       err = bus.cfg_err;
       xfer_ack_cycle = cyc;
+      if (write && addr == A_CMD && wdata[6] && !err)
+        missed.clear(xfer_req_cycle - 1, xfer_ack_cycle - 1, 1);
       transfers++;
       transfer_cycles += xfer_ack_cycle - xfer_req_cycle;
       if (filter_hook) begin
@@ -975,7 +1004,7 @@ package trc_bench_pkg;
       if (err && !aborted)
         fail($sformatf("write of %08h to %03h answered with cfg_err", data, addr));
       if (addr == A_IRQ_EN)
-        irq_en_value = data & 32'hF;
+        irq_en_value = data & 32'h1F;
       if (addr == A_WMARK)
         wmark_value = data & 32'h3FF;
     endtask
@@ -1244,16 +1273,19 @@ package trc_bench_pkg;
       int fill[NUM_RINGS];
       logic [31:0] status;
       logic [3:0] expected;
+      bit can_clear;
+      bit can_set;
       for (int r = 0; r < NUM_RINGS; r++) begin
         ring_fill(r, fill[r]);
         expected[r] = fill[r] >= int'(wmark_value);
       end
       reg_read(A_IRQ_STATUS, status);
+      missed.range(xfer_req_cycle, xfer_ack_cycle, can_clear, can_set);
       counted();
-      if (status !== {28'd0, expected})
-        fail($sformatf("IRQ_STATUS reads %08h, expected %0h from fills %0d %0d %0d %0d and RING_WMARK %0d", status,
-                       expected, fill[0], fill[1], fill[2], fill[3], wmark_value));
-      irq_expect = |(expected & irq_en_value[3:0]);
+      if (status[31:5] !== 0 || status[3:0] !== expected || (status[4] ? !can_set : !can_clear))
+        fail($sformatf("IRQ_STATUS reads %08h, expected %0h from fills %0d %0d %0d %0d and RING_WMARK %0d, with SAMPLE_MISSED %0d",
+                       status, expected, fill[0], fill[1], fill[2], fill[3], wmark_value, can_set));
+      irq_expect = (expected & irq_en_value[3:0]) != 0 ? 1 : missed_level();
       foreach (fill[r])
         known_fill[r] = fill[r];
       fills_known = 1;
@@ -1269,10 +1301,20 @@ package trc_bench_pkg;
       if (fills_known) begin
         foreach (status[r])
           status[r] = known_fill[r] >= int'(wmark_value);
-        irq_expect = |(status & irq_en_value[3:0]);
+        irq_expect = (status & irq_en_value[3:0]) != 0 ? 1 : missed_level();
       end
     endtask
 
+    // The part of irq_ring that SAMPLE_MISSED gives from now on, -1 where unknown.
+    function int missed_level();
+      bit can_clear;
+      bit can_set;
+      if (!irq_en_value[4])
+        return 0;
+      missed.range(cyc, cyc + 4, can_clear, can_set);
+      return can_set ? (can_clear ? -1 : 1) : 0;
+    endfunction
+
     task stat_clear();
       reg_write(A_CMD, CMD_STAT_CLEAR);
       for (int s = 0; s < NUM_SLOTS; s++)
@@ -2581,7 +2623,7 @@ package trc_bench_pkg;
       add_rw(A_INTERVAL, 32'hFFFF_FFFF, 32'd0);
       add_rw(A_SEED, 32'hFFFF_FFFF, 32'd0);
       add_rw(A_CTRL, 32'h0000_0001, 32'd0);
-      add_rw(A_IRQ_EN, 32'h0000_000F, 32'd0);
+      add_rw(A_IRQ_EN, 32'h0000_001F, 32'd0);
       add_rw(A_WMARK, 32'h0000_03FF, 32'd256);
       irq_expect = -1;
 
diff --git a/tb/trc_eco_pkg.sv b/tb/trc_eco_pkg.sv
index dab5c4e..0c2cf2f 100644
--- a/tb/trc_eco_pkg.sv
+++ b/tb/trc_eco_pkg.sv
@@ -397,10 +397,295 @@ package trc_eco_pkg;
       check_rounds();
     endtask
 
+    // SAMPLE MISSED
+    // Holders keep every slot busy until released, so the accepts that the
+    // test adds find no free slot.
+    tb_request holders[$];
+
+    function filter_cfg_t random_only(int base);
+      filter_cfg_t f = '0;
+      f.sample_en = 1;
+      f.random_en = 1;
+      f.type_en = 4'hF;
+      f.intv_base = 16'(base);
+      return f;
+    endfunction
+
+    task hold_slots();
+      longint t0 = cyc + 4;
+      holders.delete();
+      for (int s = 0; s < NUM_SLOTS; s++)
+        holders.push_back(plan_simple(t0 + s, s % 2, 1_000_000, 0, -1, region_base[3] | 40'(s)));
+      wait_cycles(NUM_SLOTS + 8);
+      reg_expect(A_SLOT_BUSY, ALL_SLOTS, "SLOT_BUSY with every slot held");
+    endtask
+
+    task release_slots();
+      longint t0 = cyc + 8;
+      foreach (holders[i]) begin
+        if (holders[i].completed)
+          continue;
+        if (holders[i].dir)
+          write_done_plan.delete(holders[i].complete_due);
+        else
+          read_done_plan.delete(holders[i].complete_due);
+        plan_done(holders[i], t0 + 2 * i);
+      end
+      holders.delete();
+      wait_cycles(2 * NUM_SLOTS + 16);
+    endtask
+
+    task present(longint a);
+      tb_request q;
+      q = new_exact(a, 2'b00, 8'(free_tag(128, 255)), 5'(free_entry(0)), region_base[2] | 40'(a[11:0]), 6'd5);
+      plan_done(q, a + 8);
+    endtask
+
+    task present_now(int count);
+      for (int i = 0; i < count; i++)
+        present(cyc + 4 + 12 * i);
+      wait_cycles(12 * count + 8);
+    endtask
+
+    task expect_missed(bit value, string what);
+      logic [31:0] status;
+      bit can_clear;
+      bit can_set;
+      reg_read(A_IRQ_STATUS, status);
+      missed.range(xfer_req_cycle, xfer_ack_cycle, can_clear, can_set);
+      counted();
+      if (status[4] !== value)
+        fail($sformatf("IRQ_STATUS reads %08h %s, expected SAMPLE_MISSED %0d", status, what, value));
+      counted();
+      if (value ? can_clear || !can_set : can_set || !can_clear)
+        fail($sformatf("bench: the model does not give SAMPLE_MISSED %0d %s", value, what));
+    endtask
+
+    // The model must give the same level, which the monitor then holds.
+    task expect_irq(int level, string what);
+      check_irq();
+      counted();
+      if (irq_expect != level)
+        fail($sformatf("bench: the model gives irq_ring %0d %s, the test expects %0d", irq_expect, what, level));
+      counted();
+      if (bus.irq_ring !== 1'(level))
+        fail($sformatf("irq_ring is %b %s, expected %0d", bus.irq_ring, what, level));
+    endtask
+
+    // A MISSED_CLEAR meets one missed sample at offsets across its transfer.
+    // The clear takes effect in a fixed cycle of the transfer, so the bit
+    // ends clear for early samples and set for late ones. irq_ring rises three
+    // cycles after every missed accept, and a set undone by a clear at the
+    // same edge would show no rise.
+    task same_cycle_sweep();
+      int ends[$];
+      int offsets[$];
+      reg_write(A_IRQ_EN, 32'h10);
+      for (int d = -3; d <= 14; d++) begin
+        longint a;
+        longint request;
+        longint rise;
+        logic level;
+        logic [31:0] status;
+        bit can_clear;
+        bit can_set;
+        reg_write(A_CMD, CMD_MISSED_CLEAR);
+        expect_missed(0, "before a clear that meets a missed sample");
+        irq_expect = -1;
+        @(negedge bus.cfg_clk);
+        // cfg_req rises at the next falling edge of cfg_clk, four cycles on
+        a = cyc + 4 + d;
+        present(a);
+        cfg_no_gap = 1;
+        rise = -1;
+        fork
+          begin
+            reg_write(A_CMD, CMD_MISSED_CLEAR);
+            request = xfer_req_cycle;
+          end
+          for (int i = 0; i < 60; i++) begin
+            @(negedge bus.mc_clk);
+            if (bus.irq_ring === 1'b1 && rise < 0)
+              rise = cyc;
+            level = bus.irq_ring;
+          end
+        join
+        reg_read(A_IRQ_STATUS, status);
+        ends.push_back(status[4]);
+        offsets.push_back(int'(a - request));
+        counted();
+        if (rise < 0)
+          fail($sformatf("accept of cycle %0d missed its sample %0d cycles after cfg_req of a MISSED_CLEAR, but irq_ring never rose",
+                         a, a - request));
+        else if (rise != a + 3)
+          fail($sformatf("irq_ring rose in cycle %0d for a missed sample of cycle %0d, expected cycle %0d", rise, a,
+                         a + 3));
+        counted();
+        if (level !== status[4])
+          fail($sformatf("irq_ring is %b with SAMPLE_MISSED %0d and MISSED_EN set", level, status[4]));
+        missed.range(xfer_req_cycle, xfer_ack_cycle, can_clear, can_set);
+        counted();
+        if (status[4] ? !can_set : !can_clear)
+          fail($sformatf("SAMPLE_MISSED reads %0d after a clear that met a missed sample %0d cycles after its cfg_req",
+                         status[4], a - request));
+      end
+      counted();
+      foreach (ends[i])
+        if (i > 0 && ends[i] < ends[i - 1])
+          fail($sformatf("SAMPLE_MISSED ends set for a missed sample %0d cycles after cfg_req of the clear, but clear for %0d",
+                         offsets[i - 1], offsets[i]));
+      counted();
+      if (ends[0] != 0 || ends[ends.size() - 1] != 1)
+        fail("bench: the sweep does not reach both outcomes of a clear");
+      reg_write(A_CMD, CMD_MISSED_CLEAR);
+    endtask
+
+    // First transfer after a reset
+    task first_access(bit mc_reset, int kind);
+      if (mc_reset) begin
+        mc_reset_pulse(16);
+        wait_mc_out_of_reset();
+      end else begin
+        cfg_reset_pulse(4);
+        wait_cfg_out_of_reset();
+      end
+      cfg_no_gap = 1;
+      case (kind)
+        0: expect_missed(!mc_reset, mc_reset ? "in the first transfer after an mc_clk reset"
+                                              : "in the first transfer after a cfg_clk reset");
+        1: reg_expect(A_IRQ_EN, mc_reset ? 32'h00 : 32'h10, "IRQ_EN in the first transfer after a reset");
+        2: reg_write(A_IRQ_EN, 32'h1F);
+        3: reg_expect(A_CMD, 32'd0, "CMD in the first transfer after a reset");
+        default: reg_write(A_CMD, CMD_MISSED_CLEAR);
+      endcase
+    endtask
+
+    task set_missed();
+      program_filter(random_only(0));
+      present_now(1);
+      expect_missed(1, "after a missed sample");
+    endtask
+
+    task test_missed();
+      reg_expect(A_IRQ_STATUS, 32'd0, "IRQ_STATUS before the missed-sample test");
+      irq_write(A_IRQ_EN, 32'hFFFF_FFFF);
+      reg_expect(A_IRQ_EN, 32'h1F, "IRQ_EN after all ones");
+      irq_write(A_IRQ_EN, 32'h10);
+      reg_expect(A_IRQ_EN, 32'h10, "IRQ_EN with MISSED_EN alone");
+
+      // no miss without an expiry or with a free slot
+      program_filter(random_only(0));
+      hold_slots();
+      expect_missed(0, "after picks by expiry that found a free slot");
+      program_filter(match_all());
+      present_now(2);
+      expect_missed(0, "after picks by match with no free slot");
+      begin
+        filter_cfg_t f = random_only(0);
+        f.sample_en = 0;
+        program_filter(f);
+        present_now(2);
+        expect_missed(0, "after expiries with sampling disabled");
+      end
+
+      // interval of three accepts
+      program_filter(random_only(2));
+      present_now(2);
+      expect_missed(0, "after two accepts of an interval of three");
+      expect_irq(0, "with MISSED_EN and no missed sample");
+      present_now(1);
+      expect_missed(1, "after the accept that expired the interval");
+      expect_irq(1, "with SAMPLE_MISSED and MISSED_EN");
+
+      // kept
+      wait_cycles(200);
+      expect_missed(1, "200 cycles after it was set");
+      stat_clear();
+      expect_missed(1, "after STAT_CLEAR");
+      reg_expect(A_NOSLOT, 32'd0, "NOSLOT_COUNT after STAT_CLEAR");
+      reg_write(A_CMD, CMD_SNAPSHOT | CMD_HIST_CLEAR_RD | CMD_HIST_CLEAR_WR);
+      hist.clear(0, xfer_req_cycle, xfer_ack_cycle);
+      hist.clear(1, xfer_req_cycle, xfer_ack_cycle);
+      expect_missed(1, "after other commands");
+      program_filter(random_only(0));
+      present_now(3);
+      expect_missed(1, "after more missed samples");
+      irq_write(A_IRQ_EN, 32'h00);
+      expect_irq(0, "with SAMPLE_MISSED masked");
+      expect_missed(1, "while masked");
+      irq_write(A_IRQ_EN, 32'h10);
+      expect_irq(1, "with SAMPLE_MISSED unmasked");
+
+      // cleared
+      reg_write(A_CMD, CMD_MISSED_CLEAR);
+      expect_missed(0, "after MISSED_CLEAR");
+      expect_irq(0, "after MISSED_CLEAR");
+      reg_write(A_CMD, CMD_MISSED_CLEAR);
+      expect_missed(0, "after a second MISSED_CLEAR");
+
+      // with the ring interrupts, every ring holding the holders' ACCEPT pairs
+      irq_write(A_WMARK, 32'd1);
+      irq_write(A_IRQ_EN, 32'h01);
+      expect_irq(1, "from ring 0 alone");
+      present_now(1);
+      irq_write(A_IRQ_EN, 32'h11);
+      expect_irq(1, "from ring 0 and SAMPLE_MISSED");
+      irq_write(A_IRQ_EN, 32'h10);
+      expect_irq(1, "from SAMPLE_MISSED with the rings masked");
+      irq_write(A_WMARK, 32'd1023);
+      irq_write(A_IRQ_EN, 32'h0F);
+      expect_irq(0, "with SAMPLE_MISSED masked and no ring at its watermark");
+      irq_write(A_IRQ_EN, 32'h1F);
+      expect_irq(1, "from SAMPLE_MISSED alone");
+      reg_write(A_CMD, CMD_MISSED_CLEAR);
+      expect_irq(0, "after MISSED_CLEAR with no ring at its watermark");
+      irq_write(A_WMARK, 32'd1);
+      expect_irq(1, "from the rings after MISSED_CLEAR");
+      irq_write(A_WMARK, 32'd256);
+      irq_write(A_IRQ_EN, 32'h10);
+
+      same_cycle_sweep();
+
+      // cfg_clk resets keep both bits
+      present_now(1);
+      first_access(0, 0);
+      first_access(0, 1);
+      first_access(0, 4);
+      expect_missed(0, "after a MISSED_CLEAR in the first transfer after a cfg_clk reset");
+      irq_write(A_IRQ_EN, 32'h10);
+      present_now(1);
+      first_access(0, 2);
+      reg_expect(A_IRQ_EN, 32'h1F, "IRQ_EN written in the first transfer after a cfg_clk reset");
+      first_access(0, 3);
+      expect_irq(1, "after cfg_clk resets");
+
+      // mc_clk resets clear both bits
+      first_access(1, 0);
+      reg_expect(A_IRQ_EN, 32'h00, "IRQ_EN after an mc_clk reset");
+      release_slots();
+      program_filter(random_only(0));
+      hold_slots();
+      irq_write(A_IRQ_EN, 32'h10);
+      set_missed();
+      first_access(1, 1);
+      expect_missed(0, "after an mc_clk reset");
+      release_slots();
+      first_access(1, 2);
+      reg_expect(A_IRQ_EN, 32'h1F, "IRQ_EN written in the first transfer after an mc_clk reset");
+      first_access(1, 3);
+      first_access(1, 4);
+      reg_expect(A_IRQ_STATUS, 32'd0, "IRQ_STATUS after an mc_clk reset");
+      reg_write(A_IRQ_EN, 32'h0);
+
+      settle();
+      quiet_check();
+    endtask
+
     // DISPATCH
     task run_more(string name);
       case (name)
         "final_first": test_final_first();
+        "missed": test_missed();
         default: super.run_more(name);
       endcase
     endtask
