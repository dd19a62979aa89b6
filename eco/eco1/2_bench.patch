diff --git a/design.json b/design.json
index 3530ce3..eeda297 100644
--- a/design.json
+++ b/design.json
@@ -49,6 +49,7 @@
       "model/trc_model.sv",
       "tb/trc_bus.sv",
       "tb/trc_bench_pkg.sv",
+      "tb/trc_eco_pkg.sv",
       "tb/trc_tb.sv"
     ],
     "inc": [],
@@ -59,7 +60,7 @@
       "+test=slots",
       "+test=rings",
       "+test=cause",
-      "+test=counters",
+      "+test=counters +then=final_first",
       "+test=hist",
       "+test=regs",
       "+test=reset_mc",
@@ -67,7 +68,7 @@
       "+test=random +seed=1",
       "+test=random +seed=2"
     ],
-    "seconds": 23,
+    "seconds": 30,
     "timescale": "1ns/1ps"
   },
   "spec": "doc/interface.rst",
diff --git a/model/trc_model.sv b/model/trc_model.sv
index ce75929..56792fb 100644
--- a/model/trc_model.sv
+++ b/model/trc_model.sv
@@ -142,6 +142,44 @@ package trc_model_pkg;
     end while (best >= 0);
   endfunction
 
+  // FINAL FIRST
+  // Above this fill a ring grants among the slots with a FINAL at the head of
+  // their queues, where there is one.
+  localparam int FINAL_FIRST_FILL = 384;
+  localparam int KIND_LIST = 8;
+
+  // The grants for slots that all wait with the given record kinds, grant i
+  // taken at a fill of first_fill + i * fill_step.
+  function automatic void arbiter_order(int last_slot, logic [2:0] kinds[NUM_SLOTS][KIND_LIST],
+                                        int records[NUM_SLOTS], int first_fill, int fill_step,
+                                        ref int order[$]);
+    int next[NUM_SLOTS];
+    int fill;
+    int best;
+    bit final_first;
+    foreach (next[s])
+      next[s] = 0;
+    fill = first_fill;
+    order.delete();
+    do begin
+      final_first = 0;
+      for (int s = 0; s < NUM_SLOTS; s++)
+        if (fill > FINAL_FIRST_FILL && next[s] < records[s] && kinds[s][next[s]] == KIND_FINAL)
+          final_first = 1;
+      best = -1;
+      for (int s = 0; s < NUM_SLOTS; s++)
+        if (next[s] < records[s] && (!final_first || kinds[s][next[s]] == KIND_FINAL) &&
+            (best < 0 || round_robin_rank(last_slot, s) < round_robin_rank(last_slot, best)))
+          best = s;
+      if (best >= 0) begin
+        order.push_back(best);
+        next[best]++;
+        last_slot = best;
+        fill += fill_step;
+      end
+    end while (best >= 0);
+  endfunction
+
   // FILTER
   typedef struct packed {
     logic sample_en;
@@ -434,6 +472,13 @@ package trc_model_pkg;
     longint order_event[NUM_RINGS][$];  // -1 where unknown
     longint order_start[NUM_RINGS][$];  // cycle in which its read was requested
     longint order_grant[NUM_RINGS][$];  // earliest cycle in which it can have been granted
+    longint order_done[NUM_RINGS][$];   // cycle in which its read was acknowledged
+    logic [2:0] order_kind[NUM_RINGS][$];
+    longint order_latest[NUM_RINGS][$]; // latest cycle in which it can have been granted
+    int order_fill_low[NUM_RINGS][$];   // bounds of the fill at its grant
+    int order_fill_high[NUM_RINGS][$];
+    int order_sure_reads[NUM_RINGS];
+    int order_possible_reads[NUM_RINGS];
     int order_last[NUM_RINGS];
     bit order_counted[NUM_RINGS];       // no discard since reset, so read k removed grant k
     int order_checked[NUM_RINGS];
@@ -470,6 +515,13 @@ package trc_model_pkg;
         order_event[r].delete();
         order_start[r].delete();
         order_grant[r].delete();
+        order_done[r].delete();
+        order_kind[r].delete();
+        order_latest[r].delete();
+        order_fill_low[r].delete();
+        order_fill_high[r].delete();
+        order_sure_reads[r] = 0;
+        order_possible_reads[r] = 0;
         order_last[r] = -1;
         order_counted[r] = 1;
         order_checked[r] = 0;
@@ -662,7 +714,7 @@ package trc_model_pkg;
         order_last[r] = -2;
         return;
       end
-      add_grant(r, s, start);
+      add_grant(r, s, start, now, rec[63:61]);
       if (rec[63:61] == KIND_ACCEPT_A) begin
         request = find_accept(rec);
         if (request == null) begin
@@ -724,9 +776,10 @@ package trc_model_pkg;
     // GRANT ORDER
     // A ring full at 512 grants record p only once record p - 512 is read, and
     // never before record p - 1 nor before the event behind record p.
-    function void add_grant(int r, int s, longint start);
+    function void add_grant(int r, int s, longint start, longint done, logic [2:0] kind);
       int p = order_slot[r].size();
       longint earliest;
+      bound_fills(r);
       earliest = (p > 0) ? order_grant[r][p - 1] + 1 : order_reset;
       if (order_counted[r] && p >= RING_DEPTH && order_start[r][p - RING_DEPTH] > earliest)
         earliest = order_start[r][p - RING_DEPTH];
@@ -734,6 +787,8 @@ package trc_model_pkg;
       order_prev[r].push_back(order_last[r]);
       order_event[r].push_back(-1);
       order_start[r].push_back(start);
+      order_done[r].push_back(done);
+      order_kind[r].push_back(kind);
       order_grant[r].push_back(earliest);
       order_last[r] = s;
     endfunction
@@ -745,44 +800,107 @@ package trc_model_pkg;
         order_grant[r][p] = cycle;
     endfunction
 
+    // FILL AT EACH GRANT
+    // The fill at grant p is p less the reads that took effect before it, each
+    // somewhere between its request and its acknowledge. The latest grant
+    // cycle holds because the arbiter grants in every cycle with room and a
+    // waiting slot: record p goes once it is queued, record p - 1 is granted
+    // and read p - 512 is acknowledged. A FINAL takes a little longer to move
+    // from its slot into the queue.
+    function void bound_fills(int r);
+      for (int p = order_fill_low[r].size(); p < order_slot[r].size(); p++) begin
+        longint latest;
+        longint ready;
+        latest = order_done[r][p];
+        if (order_event[r][p] >= 0) begin
+          ready = order_event[r][p] + RECORD_SLACK;
+          if (p == 0 && order_reset + 1 > ready)
+            ready = order_reset + 1;
+          if (p > 0 && order_latest[r][p - 1] + ((order_kind[r][p] == KIND_FINAL) ? 3 : 1) > ready)
+            ready = order_latest[r][p - 1] + ((order_kind[r][p] == KIND_FINAL) ? 3 : 1);
+          if (p >= RING_DEPTH && order_done[r][p - RING_DEPTH] + 4 > ready)
+            ready = order_done[r][p - RING_DEPTH] + 4;
+          if (ready < latest)
+            latest = ready;
+        end
+        if (latest < order_grant[r][p])
+          latest = order_grant[r][p];
+        order_latest[r].push_back(latest);
+        while (order_sure_reads[r] < p && order_done[r][order_sure_reads[r]] < order_grant[r][p])
+          order_sure_reads[r]++;
+        while (order_possible_reads[r] < p && order_start[r][order_possible_reads[r]] <= latest)
+          order_possible_reads[r]++;
+        if (order_counted[r]) begin
+          order_fill_low[r].push_back(p - order_possible_reads[r]);
+          order_fill_high[r].push_back((p - order_sure_reads[r] < RING_DEPTH - 1) ? p - order_sure_reads[r]
+                                                                                  : RING_DEPTH - 1);
+        end else begin
+          order_fill_low[r].push_back(0);
+          order_fill_high[r].push_back(RING_DEPTH - 1);
+        end
+      end
+    endfunction
+
     // Each grant against the slots that certainly waited for it: a slot waited
     // when a record of it, read later from the ring, had its event at least
-    // RECORD_SLACK cycles before the grant. No such slot may come before the
-    // granted one in the round-robin search.
+    // RECORD_SLACK cycles before the grant, and that record was its head. Up
+    // to a fill of 384 no such slot may come before the granted one in the
+    // round-robin search. Above it the same holds among FINAL heads, and a
+    // grant of another kind means that no slot had one. Where the bounds of
+    // the fill allow both rules, either may explain a grant.
     function void check_order();
       for (int r = 0; r < NUM_RINGS; r++) begin
         longint next_event[NUM_SLOTS];
+        logic [2:0] next_kind[NUM_SLOTS];
         int size = order_slot[r].size();
-        foreach (next_event[x])
+        bound_fills(r);
+        foreach (next_event[x]) begin
           next_event[x] = -1;
+          next_kind[x] = KIND_ACCEPT_A;
+        end
         for (int p = size - 1; p >= order_checked[r]; p--) begin
           int s = order_slot[r][p];
           int prev = order_prev[r][p];
+          logic [2:0] kind = order_kind[r][p];
           int passed = -1;
+          int passed_final = -1;
           bit contest = 0;
+          bit plain;
+          bit final_first;
           if (prev >= -1)
             for (int x = 0; x < NUM_SLOTS; x++)
               if (x != s && next_event[x] >= 0 && next_event[x] + RECORD_SLACK <= order_grant[r][p]) begin
+                bit ahead = round_robin_rank(prev, x) < round_robin_rank(prev, s);
                 contest = 1;
-                if (passed < 0 && round_robin_rank(prev, x) < round_robin_rank(prev, s))
+                if (passed < 0 && ahead)
                   passed = x;
+                if (passed_final < 0 && ((kind == KIND_FINAL) ? next_kind[x] == KIND_FINAL && ahead
+                                                               : next_kind[x] == KIND_FINAL || ahead))
+                  passed_final = x;
               end
           if (contest) begin
             counted();
             order_contests[r]++;
           end
-          if (passed >= 0)
-            fail($sformatf("ring %0d: read %0d is a grant to slot %0d after %s, but slot %0d was waiting with a record of cycle %0d (grant not before cycle %0d)",
-                           r, p, s, (prev < 0) ? "reset" : $sformatf("slot %0d", prev), passed, next_event[passed],
-                           order_grant[r][p]));
+          plain = order_fill_low[r][p] <= FINAL_FIRST_FILL && passed < 0;
+          final_first = order_fill_high[r][p] > FINAL_FIRST_FILL && passed_final < 0;
+          if (!plain && !final_first) begin
+            int other = (passed >= 0) ? passed : passed_final;
+            fail($sformatf("ring %0d: read %0d is a grant of a %s to slot %0d after %s at a fill of %0d to %0d, but slot %0d was waiting with a %s of cycle %0d (grant not before cycle %0d)",
+                           r, p, kind_name(kind), s, (prev < 0) ? "reset" : $sformatf("slot %0d", prev),
+                           order_fill_low[r][p], order_fill_high[r][p], other, kind_name(next_kind[other]),
+                           next_event[other], order_grant[r][p]));
+          end
           if (order_event[r][p] >= 0)
             next_event[s] = order_event[r][p];
+          next_kind[s] = kind;
         end
         order_checked[r] = size;
       end
     endfunction
 
     function void discard(int r, longint fill);
+      bound_fills(r);
       order_last[r] = -2;
       order_counted[r] = 0;
       ring_discards[r] += fill;
diff --git a/tb/trc_bench_pkg.sv b/tb/trc_bench_pkg.sv
index 18ddf7c..428eb54 100644
--- a/tb/trc_bench_pkg.sv
+++ b/tb/trc_bench_pkg.sv
@@ -201,6 +201,7 @@ package trc_bench_pkg;
 
     // RUN STATE
     string test_name = "";
+    string then_name = "";
     int seed = 1;
     longint cyc = 0;
     logic [47:0] ts_base = 48'h0;
@@ -1816,6 +1817,7 @@ package trc_bench_pkg;
       int contests[NUM_RINGS];
       int contested[NUM_RINGS];
       int records[NUM_SLOTS];
+      logic [2:0] kinds[NUM_SLOTS][KIND_LIST];
       int order[$];
 
       t0 = cyc + 4;
@@ -1853,9 +1855,14 @@ package trc_bench_pkg;
         first[r] = sb.order_slot[r].size() + RING_DEPTH;
         contests[r] = sb.order_contests[r];
         drain_ring(r);
-        foreach (waiting[s])
+        foreach (waiting[s]) begin
           waiting[s] = (s % NUM_RINGS == r) ? records[s] : 0;
-        round_robin_order(r, waiting, order);
+          kinds[s] = '{KIND_ACCEPT_A, KIND_ACCEPT_B, KIND_CAUSE, KIND_CAUSE, KIND_FINAL, 0, 0, 0};
+          if (records[s] == 3)
+            kinds[s][2] = KIND_FINAL;
+        end
+        // Each read of the full ring lets one grant through, taken at a fill of 511.
+        arbiter_order(r, kinds, waiting, RING_DEPTH - 1, 0, order);
         // Grants with another slot still waiting, so all but the last slot's tail.
         contested[r] = 0;
         foreach (order[i])
@@ -1899,6 +1906,7 @@ package trc_bench_pkg;
       int fill;
       int first;
       int waiting[NUM_SLOTS];
+      logic [2:0] kinds[NUM_SLOTS][KIND_LIST];
       int order[$];
       string seen;
       string wanted;
@@ -1929,12 +1937,20 @@ package trc_bench_pkg;
 
       first = sb.order_slot[1].size() + RING_DEPTH;
       drain_ring(1);
-      foreach (waiting[s])
+      foreach (waiting[s]) begin
         waiting[s] = 0;
+        foreach (kinds[s][i])
+          kinds[s][i] = KIND_ACCEPT_A;
+      end
       waiting[0] = 2;
       waiting[1] = 1;
       waiting[3] = 2;
-      round_robin_order(0, waiting, order);
+      kinds[0][0] = KIND_STEP;
+      kinds[0][1] = KIND_FINAL;
+      kinds[1][0] = KIND_STEP;
+      kinds[3][1] = KIND_ACCEPT_B;
+      // Each read of the full ring lets one grant through, taken at a fill of 511.
+      arbiter_order(0, kinds, waiting, RING_DEPTH - 1, 0, order);
       seen = "";
       wanted = "";
       for (int i = first; i < sb.order_slot[1].size(); i++)
@@ -3060,8 +3076,10 @@ package trc_bench_pkg;
         "reset_mc": test_reset_mc();
         "reset_cfg": test_reset_cfg();
         "random": test_random();
-        default: fail($sformatf("unknown test '%s'", test_name));
+        default: run_more(test_name);
       endcase
+      if ($value$plusargs("then=%s", then_name))
+        run_more(then_name);
 
       finished = 1;
       $display("checks %0d, errors %0d, cycles %0d, transfers %0d averaging %0d cycles", check_count, error_count,
@@ -3073,6 +3091,11 @@ package trc_bench_pkg;
         $display("BENCH FAIL");
     endtask
 
+    // Tests that a derived bench adds, also run after another test with +then=NAME.
+    virtual task run_more(string name);
+      fail($sformatf("unknown test '%s'", name));
+    endtask
+
     function new(virtual trc_bus bus);
       this.bus = bus;
     endfunction
diff --git a/tb/trc_eco_pkg.sv b/tb/trc_eco_pkg.sv
new file mode 100644
index 0000000..dab5c4e
--- /dev/null
+++ b/tb/trc_eco_pkg.sv
@@ -0,0 +1,413 @@
+package trc_eco_pkg;
+  import trc_model_pkg::*;
+  import trc_bench_pkg::*;
+
+  class trc_eco_bench extends trc_bench;
+
+    // FINAL FIRST
+    // Slots 0 to 11 take requests in order, so slots r, r + 4 and r + 8
+    // contend for ring r, on every ring at once. A round can then end the
+    // requests of some slots and let those slots take new ones, which binds
+    // them to other rings.
+    localparam int ROUNDS = 64;
+    int round_count = 0;
+    string round_name[ROUNDS];
+    int round_ring[ROUNDS];
+    int round_first[ROUNDS];            // ring grant number of the round's first contested grant
+    logic [2:0] round_kinds[ROUNDS][NUM_SLOTS][KIND_LIST];
+    int round_records[ROUNDS][NUM_SLOTS];
+    int round_fill[ROUNDS];
+    int round_step[ROUNDS];
+    bit round_differs[ROUNDS];          // the round must tell FINAL first from plain round robin
+
+    function int allocated();
+      return (NUM_SLOTS < 12) ? NUM_SLOTS : 12;
+    endfunction
+
+    // Ring of every slot by the allocation rule, once the slots in again have
+    // taken new requests in order.
+    function void predict_rings(bit again[NUM_SLOTS], output int ring_of[NUM_SLOTS]);
+      int load[NUM_RINGS];
+      foreach (load[r])
+        load[r] = 0;
+      foreach (ring_of[s]) begin
+        ring_of[s] = (s < allocated()) ? s % NUM_RINGS : -1;
+        if (s < allocated() && !again[s])
+          load[s % NUM_RINGS]++;
+      end
+      for (int s = 0; s < allocated(); s++)
+        if (again[s]) begin
+          int best = 0;
+          for (int r = 1; r < NUM_RINGS; r++)
+            if (load[r] < load[best])
+              best = r;
+          ring_of[s] = best;
+          load[best]++;
+        end
+    endfunction
+
+    // Every ring to its target fill. Reads first leave every ring equally
+    // short of its target, since one filler on each ring adds the same to all.
+    task set_fills(int target[NUM_RINGS]);
+      int fill[NUM_RINGS];
+      int need;
+      need = -RING_DEPTH;
+      for (int r = 0; r < NUM_RINGS; r++) begin
+        ring_fill(r, fill[r]);
+        if (target[r] - fill[r] > need)
+          need = target[r] - fill[r];
+      end
+      for (int r = 0; r < NUM_RINGS; r++)
+        for (; fill[r] > target[r] - need && fill[r] > 0; fill[r]--) begin
+          bit empty;
+          ring_read(r, empty);
+        end
+      if (need > 0 && need < 5)
+        need = 5;
+      while (need > 0) begin
+        int n = (need > 300) ? 250 : need;
+        longint t0 = cyc + 4;
+        for (int r = 0; r < NUM_RINGS; r++)
+          void'(plan_filler(t0 + r, n, 3, region_base[0] | 40'(r)));
+        wait_cycles(4 + (n - 4) * 3 + 8);
+        wait_cycles(DRAIN_CYCLES);
+        need -= n;
+        foreach (fill[r])
+          fill[r] += n;
+      end
+      for (int r = 0; r < NUM_RINGS; r++) begin
+        for (; fill[r] > target[r]; fill[r]--) begin
+          bit empty;
+          ring_read(r, empty);
+        end
+        expect_fill(r, target[r]);
+      end
+    endtask
+
+    function void keep_rounds(string name, int first[NUM_RINGS], logic [2:0] kinds[NUM_SLOTS][KIND_LIST],
+                              int records[NUM_SLOTS], int ring_of[NUM_SLOTS], int fill[NUM_RINGS], int step,
+                              bit differs);
+      for (int r = 0; r < NUM_RINGS; r++) begin
+        int count = 0;
+        round_name[round_count] = name;
+        round_ring[round_count] = r;
+        round_first[round_count] = first[r];
+        round_kinds[round_count] = kinds;
+        foreach (records[s]) begin
+          round_records[round_count][s] = (ring_of[s] == r) ? records[s] : 0;
+          count += ring_of[s] == r;
+        end
+        round_fill[round_count] = fill[r];
+        round_step[round_count] = step;
+        round_differs[round_count] = differs && count == 3;
+        round_count++;
+      end
+    endfunction
+
+    // In one cycle every contender of a ring writes a CAUSE and, as its letter
+    // in the ring's roles says, a STEP (S), a FINAL (F) or nothing more (c).
+    // The records of a slot reach its queue together. Nothing else waits and
+    // the ring is not full, so grant i of the contest is taken at the given
+    // fill plus i. The rings take turns. The contender numbered lead writes a
+    // STEP just before, so that it is the slot granted last. With a fill of -1
+    // the rings keep theirs, and every grant must come above 384.
+    task burst_round(string roles[NUM_RINGS], int fill, bit differs, bit again[NUM_SLOTS], int lead[NUM_RINGS]);
+      logic [2:0] kinds[NUM_SLOTS][KIND_LIST];
+      int records[NUM_SLOTS];
+      int ring_of[NUM_SLOTS];
+      int target[NUM_RINGS];
+      int first[NUM_RINGS];
+      int start[NUM_RINGS];
+      int finals[NUM_RINGS];
+      int others[NUM_RINGS];
+      int place[NUM_RINGS];
+      string name;
+      longint t0;
+      int moved;
+
+      // ACCEPT pairs, and the FINALs of the requests that make room
+      predict_rings(again, ring_of);
+      foreach (target[r]) begin
+        target[r] = fill;
+        finals[r] = 0;
+        others[r] = 0;
+        place[r] = 0;
+      end
+      for (int s = 0; s < allocated(); s++) begin
+        target[s % NUM_RINGS] -= again[s] ? 3 : 2;
+        if (again[s])
+          target[ring_of[s]] -= 2;
+      end
+      foreach (target[r]) begin
+        int count = 0;
+        foreach (ring_of[s])
+          count += ring_of[s] == r;
+        if (lead[r] >= count)
+          lead[r] = -1;
+        target[r] -= lead[r] >= 0;
+      end
+      if (fill >= 0)
+        set_fills(target);
+      foreach (records[s]) begin
+        records[s] = 0;
+        foreach (kinds[s][i])
+          kinds[s][i] = KIND_ACCEPT_A;
+      end
+      t0 = cyc + 4;
+      moved = 0;
+      for (int s = 0; s < allocated(); s++) begin
+        tb_request q;
+        longint a = t0 + s;
+        int r = ring_of[s];
+        int i = place[r];
+        byte role = roles[r][i];
+        longint burst = t0 + 400 + 16 * r;
+        if (again[s]) begin
+          void'(plan_simple(a, s % 2, 40, 0, -1, region_base[1] | 40'(s)));
+          a = t0 + 100 + moved;
+          moved++;
+        end
+        if (role == "F") begin
+          q = plan_simple(a, finals[r], burst - a, 0, -1, region_base[2] | 40'(s));
+          finals[r]++;
+        end else begin
+          q = plan_simple(a, 0, burst + 20 + 4 * others[r] - a, 0, -1, region_base[2] | 40'(s));
+          others[r]++;
+        end
+        if (i == lead[r])
+          plan_command(q, burst - 8, 3'd0, 5'(s));
+        q.add_code(burst, 3'(1 + i));
+        kinds[s][records[s]++] = KIND_CAUSE;
+        if (role == "S") begin
+          plan_command(q, burst, 3'd2, 5'(s));
+          kinds[s][records[s]++] = KIND_STEP;
+        end
+        if (role == "F")
+          kinds[s][records[s]++] = KIND_FINAL;
+        place[r]++;
+      end
+
+      wait_cycles(140);
+      for (int r = 0; r < NUM_RINGS; r++) begin
+        ring_fill(r, start[r]);
+        if (lead[r] >= 0)
+          start[r]++;
+        counted();
+        if (fill >= 0 ? start[r] != fill : start[r] <= FINAL_FIRST_FILL || start[r] > RING_DEPTH - 3 * place[r])
+          fail($sformatf("ring %0d at a fill of %0d before a burst from %s", r, start[r],
+                         (fill >= 0) ? $sformatf("a fill of %0d", fill) : "above 384"));
+        first[r] = sb.order_slot[r].size() + start[r];
+      end
+      counted();
+      if (cyc >= t0 + 390)
+        fail("bench: ring fills read after the first burst");
+      name = "";
+      foreach (roles[r])
+        name = {name, (r > 0) ? " " : "", roles[r].substr(0, place[r] - 1)};
+      keep_rounds((moved > 0) ? $sformatf("%s with %0d slots bound again", name, moved)
+                              : $sformatf("%s from a fill of %0d", name, fill),
+                  first, kinds, records, ring_of, start, 1, differs);
+      settle();
+    endtask
+
+    function void same_roles(string roles, output string each[NUM_RINGS]);
+      foreach (each[r])
+        each[r] = roles;
+    endfunction
+
+    // Room for another round above 384
+    task keep_fills_high();
+      int fill;
+      int target[NUM_RINGS];
+      bit high = 0;
+      for (int r = 0; r < NUM_RINGS; r++) begin
+        ring_fill(r, fill);
+        high |= fill > 470;
+        target[r] = 380;
+      end
+      if (high)
+        set_fills(target);
+    endtask
+
+    // A slot list as a mask
+    function void slots_of(int list[$], output bit again[NUM_SLOTS]);
+      foreach (again[s])
+        again[s] = 0;
+      foreach (list[i])
+        if (list[i] < allocated())
+          again[list[i]] = 1;
+    endfunction
+
+    // Every ring full with STEP and FINAL records waiting behind it. Each
+    // read lets one grant through, taken at a fill of 511.
+    task full_ring_round();
+      logic [2:0] kinds[NUM_SLOTS][KIND_LIST];
+      int records[NUM_SLOTS];
+      int target[NUM_RINGS];
+      int first[NUM_RINGS];
+      int fill[NUM_RINGS];
+      int ring_of[NUM_SLOTS];
+      longint t0;
+
+      foreach (target[r]) begin
+        target[r] = RING_DEPTH;
+        fill[r] = RING_DEPTH - 1;
+      end
+      set_fills(target);
+      for (int r = 0; r < NUM_RINGS; r++)
+        sb.ring_full(r, xfer_ack_cycle);
+
+      // slots 0 to 3: two STEPs fill the queue and the FINAL waits in the slot
+      // slots 4 to 7: FINAL behind the ACCEPT pair
+      // slots 8 to 11: one STEP, then the FINAL fills the queue
+      t0 = cyc + 4;
+      for (int s = 0; s < allocated(); s++) begin
+        tb_request q;
+        kinds[s] = '{KIND_ACCEPT_A, KIND_ACCEPT_B, KIND_FINAL, KIND_FINAL, KIND_FINAL, 0, 0, 0};
+        case (s / NUM_RINGS)
+          0: begin
+            q = plan_simple(t0 + s, 0, 50, 0, -1, region_base[3] | 40'(s));
+            plan_command(q, t0 + 20 + s, 3'd0, 5'(s));
+            plan_command(q, t0 + 30 + s, 3'd2, 5'(s));
+            kinds[s][2] = KIND_STEP;
+            kinds[s][3] = KIND_STEP;
+            records[s] = 5;
+          end
+          1: begin
+            q = plan_simple(t0 + s, 1, 50, 0, -1, region_base[3] | 40'(s));
+            records[s] = 3;
+          end
+          default: begin
+            q = plan_simple(t0 + s, 0, 52, 32, -1, region_base[3] | 40'(s));
+            kinds[s][2] = KIND_STEP;
+            records[s] = 4;
+          end
+        endcase
+      end
+      for (int s = allocated(); s < NUM_SLOTS; s++)
+        records[s] = 0;
+      wait_cycles(80);
+      reg_expect(A_SLOT_BUSY, (32'd1 << allocated()) - 32'd1, "SLOT_BUSY with every contender waiting for its ring");
+      for (int r = 0; r < NUM_RINGS; r++)
+        first[r] = sb.order_slot[r].size() + RING_DEPTH;
+      for (int s = 0; s < NUM_SLOTS; s++)
+        ring_of[s] = s % NUM_RINGS;
+      keep_rounds("with the ring full", first, kinds, records, ring_of, fill, 0, 1);
+
+      // refilled after each read
+      for (int r = 0; r < NUM_RINGS; r++) begin
+        bit empty;
+        ring_read(r, empty);
+        wait_cycles(4);
+        expect_fill(r, RING_DEPTH);
+      end
+      settle();
+      drain_all();
+    endtask
+
+    task check_rounds();
+      for (int n = 0; n < round_count; n++) begin
+        int r = round_ring[n];
+        int order[$];
+        int plain[$];
+        int last;
+        string seen;
+        string wanted;
+        string base;
+        counted();
+        if (round_first[n] < 1 || round_first[n] >= sb.order_slot[r].size()) begin
+          fail($sformatf("bench: round %s: grant %0d of ring %0d was never read", round_name[n], round_first[n], r));
+          continue;
+        end
+        last = sb.order_slot[r][round_first[n] - 1];
+        arbiter_order(last, round_kinds[n], round_records[n], round_fill[n], round_step[n], order);
+        arbiter_order(last, round_kinds[n], round_records[n], 0, 0, plain);
+        seen = "";
+        wanted = "";
+        base = "";
+        foreach (plain[i])
+          base = {base, $sformatf(" %0d", plain[i])};
+        foreach (order[i]) begin
+          int p = round_first[n] + i;
+          seen = {seen, $sformatf(" %0d", (p < sb.order_slot[r].size()) ? sb.order_slot[r][p] : -1)};
+          wanted = {wanted, $sformatf(" %0d", order[i])};
+        end
+        counted();
+        if (seen != wanted)
+          fail($sformatf("ring %0d, round %s after slot %0d: slots granted%s, expected%s", r, round_name[n], last,
+                         seen, wanted));
+        counted();
+        if (round_differs[n] && wanted == base)
+          fail($sformatf("bench: round %s on ring %0d gives the plain round-robin order", round_name[n], r));
+      end
+    endtask
+
+    task test_final_first();
+      bit none[NUM_SLOTS];
+      bit again[NUM_SLOTS];
+      int no_lead[NUM_RINGS] = '{-1, -1, -1, -1};
+      int lead[NUM_RINGS];
+      string roles[NUM_RINGS];
+      int rebinds[8][$] = '{'{0, 1, 2, 3, 5, 6}, '{1, 4, 6, 7, 8, 10}, '{1, 3, 6, 7, 8}, '{2, 5, 7, 8, 9, 11},
+                            '{4, 5, 7, 9}, '{2, 3, 4, 6, 7, 11}, '{0, 2, 6}, '{0, 3, 7}};
+      string rebind_roles[8] = '{"FFS", "SFF", "FFS", "SFF", "SFF", "FFS", "FSF", "FSF"};
+      int meets[14][$] = '{'{}, '{}, '{}, '{1, 2, 3, 4}, '{1, 3, 8, 10}, '{2, 3, 4, 9}, '{3, 4, 5, 6},
+                           '{5, 6, 7, 8}, '{0, 6, 7, 9, 11}, '{1, 6, 7, 8, 11}, '{1, 2, 7, 8, 10, 11},
+                           '{0, 5, 7, 9, 10}, '{0, 2, 6, 9}, '{0, 5, 7, 9, 11}};
+      int meet_lead[14][NUM_RINGS] = '{'{0, 0, 0, 0}, '{1, 1, 1, 1}, '{2, 2, 2, 2}, '{0, 2, 2, 2}, '{1, 2, 1, 0},
+                                       '{0, 1, 2, 0}, '{0, 0, 0, 2}, '{1, 0, 0, 0}, '{0, 1, 0, 2}, '{1, 0, 0, 2},
+                                       '{1, 0, 2, 2}, '{0, 2, 1, 0}, '{0, 1, 2, 0}, '{0, 0, 0, 0}};
+      program_filter(match_all());
+      round_count = 0;
+
+      // plain round robin up to a fill of 384, FINAL first from 385
+      slots_of('{}, none);
+      same_roles("SFF", roles);
+      burst_round(roles, 6, 0, none, no_lead);
+      burst_round(roles, 381, 0, none, no_lead);
+      burst_round(roles, 382, 1, none, no_lead);
+      same_roles("FSF", roles);
+      burst_round(roles, 382, 1, none, no_lead);
+      same_roles("FFS", roles);
+      burst_round(roles, 383, 1, none, no_lead);
+
+      // slots bound to other rings, chosen so that most slots meet every ring
+      foreach (rebinds[i]) begin
+        keep_fills_high();
+        slots_of(rebinds[i], again);
+        same_roles(rebind_roles[i], roles);
+        burst_round(roles, -1, 0, again, no_lead);
+      end
+
+      // Two FINALs at the head together: from a fill of 383 the two slots
+      // after the one granted last send their CAUSEs at 383 and 384, and the
+      // first of them wins at 385, above or below the pointer. The list binds
+      // most slots to every ring in both places.
+      foreach (meets[n]) begin
+        slots_of(meets[n], again);
+        foreach (roles[r]) begin
+          lead[r] = meet_lead[n][r];
+          roles[r] = (lead[r] == 0) ? "SFF" : (lead[r] == 1) ? "FSF" : "FFS";
+        end
+        burst_round(roles, 383, 0, again, lead);
+      end
+      full_ring_round();
+
+      quiet_check();
+      check_rounds();
+    endtask
+
+    // DISPATCH
+    task run_more(string name);
+      case (name)
+        "final_first": test_final_first();
+        default: super.run_more(name);
+      endcase
+    endtask
+
+    function new(virtual trc_bus bus);
+      super.new(bus);
+    endfunction
+  endclass
+
+endpackage
diff --git a/tb/trc_tb.sv b/tb/trc_tb.sv
index 5dec7ce..cf947ec 100644
--- a/tb/trc_tb.sv
+++ b/tb/trc_tb.sv
@@ -1,6 +1,7 @@
 module trc_tb;
   import trc_model_pkg::*;
   import trc_bench_pkg::*;
+  import trc_eco_pkg::*;
 
   trc_bus bus ();
 
@@ -42,7 +43,7 @@ module trc_tb;
 
   // The bench lives in a class: module tasks with timing are inlined into
   // their callers by Verilator, which makes one process too large to compile.
-  trc_bench bench = new(bus);
+  trc_eco_bench bench = new(bus);
   real mc_period = 1.0;
   real cfg_period = 4.0;
   real cfg_phase;
