package trc_bench_pkg;
  import trc_model_pkg::*;

  // RANDOM SOURCE
  // Own generator, so that a run repeats from its seed whatever $urandom does.
  class tb_random;
    logic [63:0] state;

    function new(longint seed);
      state = 64'(seed) ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'd1;
      void'(next());
      void'(next());
    endfunction

    function logic [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int n);
      if (n <= 1)
        return 0;
      return int'(next() % 64'(n));
    endfunction

    function int range(int lo, int hi);
      if (hi <= lo)
        return lo;
      return lo + below(hi - lo + 1);
    endfunction

    function bit chance(int permille);
      return below(1000) < permille;
    endfunction
  endclass

  // SCHEDULER REQUEST
  // One request as the scheduler sees it: its accept, its queue entry and
  // cause codes, its commands and its completion. Exact requests present
  // every event in its planned cycle, the others as soon as the bus is free.
  class tb_request;
    int id;
    bit exact;
    longint accept_cycle;
    logic [39:0] addr;
    logic [7:0] tag;
    logic [1:0] kind;
    logic [5:0] src;
    logic [4:0] entry;
    bit dir;

    longint enqueue_cycle;
    longint cmd_due[$];
    logic [2:0] cmd_op[$];
    logic [4:0] cmd_bank[$];
    int cmd_next;
    longint last_cmd_cycle;
    longint complete_due;
    bit completed;
    longint done_cycle;
    bit entry_held;

    logic [2:0] code;
    int change_permille;
    longint code_at[$];
    logic [2:0] code_value[$];

    trc_request model;
    bit judged;
    bit sampled;

    function new(int id);
      this.id = id;
      exact = 0;
      accept_cycle = -1;
      addr = '0;
      tag = '0;
      kind = '0;
      src = '0;
      entry = '0;
      dir = 0;
      enqueue_cycle = 0;
      cmd_next = 0;
      last_cmd_cycle = -1;
      complete_due = 0;
      completed = 0;
      done_cycle = 0;
      entry_held = 0;
      code = 3'd0;
      change_permille = 0;
      model = null;
      judged = 0;
      sampled = 0;
    endfunction

    function void add_command(longint due, logic [2:0] op, logic [4:0] bank);
      cmd_due.push_back(due);
      cmd_op.push_back(op);
      cmd_bank.push_back(bank);
    endfunction

    function void add_code(longint cycle, logic [2:0] value);
      code_at.push_back(cycle);
      code_value.push_back(value);
    endfunction

    function bit commands_done();
      return cmd_next >= cmd_due.size();
    endfunction
  endclass

  // TRAFFIC PROFILE
  typedef struct {
    int accept_permille;
    int write_permille;
    int enqueue_max;            // extra cycles after the earliest enqueue
    int wait_min;               // enqueue to column command
    int wait_max;
    int finish_min;             // column command to completion
    int finish_max;
    int change_min;             // cause changes per mille per cycle
    int change_max;
    int extra_max;              // other commands before the column command
    int no_column_permille;
    int wide_entry_permille;    // entry numbers above 23
    int tag_lo;
    int tag_hi;
    int entry_lo;               // queue entries that random requests may take
    int entry_hi;
    int region_bits;            // address bits that vary below a region base
  } traffic_t;

  function automatic traffic_t default_traffic();
    traffic_t t;
    t.accept_permille = 300;
    t.write_permille = 400;
    t.enqueue_max = 4;
    t.wait_min = 4;
    t.wait_max = 40;
    t.finish_min = 1;
    t.finish_max = 30;
    t.change_min = 20;
    t.change_max = 150;
    t.extra_max = 2;
    t.no_column_permille = 30;
    t.wide_entry_permille = 10;
    t.tag_lo = 0;
    t.tag_hi = 127;
    t.entry_lo = 0;
    t.entry_hi = NUM_ENTRIES - 1;
    t.region_bits = 20;
    return t;
  endfunction

  // REGISTER MAP
  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_INFO = 12'h001;
  localparam logic [11:0] A_CTRL = 12'h002;
  localparam logic [11:0] A_CMD = 12'h003;
  localparam logic [11:0] A_IRQ_EN = 12'h004;
  localparam logic [11:0] A_WMARK = 12'h005;
  localparam logic [11:0] A_IRQ_STATUS = 12'h006;
  localparam logic [11:0] A_SLOT_BUSY = 12'h008;
  localparam logic [11:0] A_NOSLOT = 12'h009;
  localparam logic [11:0] A_SAMPLED = 12'h00A;
  localparam logic [11:0] A_FILT_CTRL = 12'h010;
  localparam logic [11:0] A_MATCH_LO = 12'h011;
  localparam logic [11:0] A_MATCH_HI = 12'h012;
  localparam logic [11:0] A_MASK_LO = 12'h013;
  localparam logic [11:0] A_MASK_HI = 12'h014;
  localparam logic [11:0] A_FILT_SRC = 12'h015;
  localparam logic [11:0] A_INTERVAL = 12'h016;
  localparam logic [11:0] A_SEED = 12'h017;
  localparam logic [11:0] A_SLOT_LOSS = 12'h020;
  localparam logic [11:0] A_RING = 12'h040;
  localparam logic [11:0] A_CNT_SNAP = 12'h080;
  localparam logic [11:0] A_CYCLE_SNAP = 12'h0A0;
  localparam logic [11:0] A_RING_WRITES = 12'h0A4;
  localparam logic [11:0] A_HIST_RD = 12'h100;
  localparam logic [11:0] A_HIST_WR = 12'h200;

  localparam logic [31:0] CMD_FLUSH = 32'h001;
  localparam logic [31:0] CMD_SNAPSHOT = 32'h002;
  localparam logic [31:0] CMD_SNAPSHOT_CLEAR = 32'h004;
  localparam logic [31:0] CMD_HIST_CLEAR_RD = 32'h008;
  localparam logic [31:0] CMD_HIST_CLEAR_WR = 32'h010;
  localparam logic [31:0] CMD_STAT_CLEAR = 32'h020;

  localparam logic [31:0] ID_VALUE = 32'h5452_4301;
  localparam logic [31:0] INFO_VALUE = {16'd512, 8'd4, 8'(NUM_SLOTS)};
  localparam logic [31:0] ALL_SLOTS = (32'd1 << NUM_SLOTS) - 32'd1;

  // BENCH
  class trc_bench;
    virtual trc_bus bus;
    real mc_period = 1.0;

    // RUN STATE
    string test_name = "";
    int seed = 1;
    longint cyc = 0;
    logic [47:0] ts_base = 48'h0;
    tb_random rng;                // traffic
    tb_random pick;               // test decisions
    bit finished = 0;

    trc_filter_model filter;
    trc_scoreboard sb;
    trc_hist_model hist;
    trc_count_model counts;

    // RESET TRACKING
    bit mc_in_reset = 1'b1;
    int mc_fall_edges = 3;
    int mc_rise_edges = 0;
    int mc_edges_seen = 0;
    bit cfg_in_reset = 1'b1;
    int cfg_fall_edges = 3;
    int cfg_rise_edges = 0;
    int cfg_edges_seen = 0;
    longint mc_release_cycle = 0;
    int mc_resets = 0;

    // SCHEDULER STATE
    tb_request live[$];
    tb_request accept_plan[longint];
    tb_request command_plan[longint];
    tb_request read_done_plan[longint];
    tb_request write_done_plan[longint];
    tb_request entry_owner[2][NUM_ENTRIES];
    bit tag_busy[256];
    traffic_t traffic;
    bit traffic_on = 0;
    int done_streak[2] = '{0, 0};   // cycles in a row with a completion presented, per direction
    int next_id = 0;

    // CYCLE RECORD (written at the falling edge, read at the next rising edge)
    tb_request cur_accept;
    tb_request cur_command;
    logic [2:0] cur_op;
    logic [4:0] cur_bank;
    tb_request cur_done[2];
    logic [2:0] cur_code[2][NUM_ENTRIES];
    logic [47:0] cur_ts;

    // MODEL-SIDE STATE
    trc_request tracking[$];
    tb_request flag_queue[$];
    typedef struct {
      filter_cfg_t cfg;
      longint lo;
      longint hi;
      bit hi_known;
      bit opened;
    } filter_window_t;
    filter_window_t filter_windows[$];
    longint sampled_total = 0;
    longint sampled_base = 0;
    longint noslot_low = 0;
    longint noslot_high = 0;
    longint noslot_base_low = 0;
    longint noslot_base_high = 0;
    longint loss_base[NUM_SLOTS];
    longint flags_seen = 0;
    longint done_run[2];          // sampled completions in consecutive cycles, per direction
    longint done_last[2];
    longint done_run_max[2];
    int irq_expect = -1;          // -1 unknown, else the level
    int known_fill[NUM_RINGS];
    bit fills_known = 0;
    bit irq_wrong = 0;
    logic [31:0] irq_en_value = 0;
    logic [31:0] wmark_value = 32'd256;
    logic [31:0] ctrl_value = 0;

    // TRANSFER STATE
    longint xfer_req_cycle = 0;
    longint xfer_ack_cycle = 0;
    bit master_busy = 0;
    longint transfers = 0;
    longint transfer_cycles = 0;
    int cfg_limit = 16;
    int cfg_gap_max = 2;
    bit filter_hook = 0;
    bit cfg_no_gap = 0;           // next transfer starts in the first bus.cfg_clk cycle
    filter_cfg_t filter_hook_cfg;
    bit ack_prev = 0;

    // MC_CLK EDGES
    // Reset follows the specification's edge counts: hold at the third rising
    // edge after the pin falls, leave at the fifth after it rises.
    function void mc_edge();
      bit was_reset;
      was_reset = mc_in_reset;
      mc_edges_seen++;
      if (!bus.mc_rst_n) begin
        mc_rise_edges = 0;
        mc_fall_edges++;
        if (mc_fall_edges >= 3)
          mc_in_reset = 1;
      end else begin
        mc_fall_edges = 0;
        if (mc_in_reset) begin
          mc_rise_edges++;
          if (mc_rise_edges >= 5)
            mc_in_reset = 0;
        end
      end
      if (mc_in_reset && !was_reset)
        mc_reset_enter();
      if (!mc_in_reset && was_reset)
        mc_reset_leave(cyc);
      if (!mc_in_reset)
        process_cycle(cyc);
      cyc++;
    endfunction

    function void cfg_edge();
      cfg_edges_seen++;
      if (!bus.cfg_rst_n) begin
        cfg_rise_edges = 0;
        cfg_fall_edges++;
        if (cfg_fall_edges >= 3)
          cfg_in_reset = 1;
      end else begin
        cfg_fall_edges = 0;
        if (cfg_in_reset) begin
          cfg_rise_edges++;
          if (cfg_rise_edges >= 5)
            cfg_in_reset = 0;
        end
      end
    endfunction

    // Everything in the mc_clk domain is cleared: the model follows.
    function void mc_reset_enter();
      foreach (live[i])
        live[i].model = null;
      tracking.delete();
      flag_queue.delete();
      filter_windows.delete();
      filter.reset();
      sb.reset(cyc);
      hist.reset(cyc);
      sampled_total = 0;
      sampled_base = 0;
      noslot_low = 0;
      noslot_high = 0;
      noslot_base_low = 0;
      noslot_base_high = 0;
      foreach (loss_base[s])
        loss_base[s] = 0;
      irq_en_value = 0;
      wmark_value = 32'd256;
      ctrl_value = 0;
      irq_expect = 0;
      fills_known = 0;
      mc_resets++;
    endfunction

    function void mc_reset_leave(longint cycle);
      mc_release_cycle = cycle;
      irq_expect = 0;
      counts.reset(cycle);
      counts.released(cycle);
      hist.reset(cycle);
    endfunction

    // CYCLE BOOKKEEPING
    // The events presented in cycle k, as the block takes them at the edge that ends it.
    function void process_cycle(longint k);
      int tally[16];
      trc_request kept[$];
      foreach (tally[i])
        tally[i] = 0;
      foreach (tracking[i]) begin
        trc_request m = tracking[i];
        logic [2:0] code;
        code = (m.entry < NUM_ENTRIES) ? cur_code[m.dir][m.entry] : 3'd0;
        m.cause_cycle(k, cur_ts, code);
      end
      if (cur_command != null && cur_command.model != null)
        cur_command.model.command(k, cur_ts, cur_op, cur_bank);
      for (int d = 0; d < 2; d++)
        if (cur_done[d] != null && cur_done[d].model != null) begin
          trc_request m = cur_done[d].model;
          m.complete(k, cur_ts);
          if (m.sampled && !m.aborted) begin
            hist.complete(d, m.latency, k);
            if (done_last[d] == k - 1)
              done_run[d]++;
            else
              done_run[d] = 1;
            done_last[d] = k;
            if (done_run[d] > done_run_max[d])
              done_run_max[d] = done_run[d];
          end
        end
      foreach (tracking[i])
        if (tracking[i].window_open && !tracking[i].aborted)
          kept.push_back(tracking[i]);
      tracking = kept;
      if (cur_accept != null) begin
        trc_request m = new(cur_accept.id, k, cur_ts, cur_accept.addr, cur_accept.tag, cur_accept.kind,
                            cur_accept.src, cur_accept.entry);
        cur_accept.model = m;
        tracking.push_back(m);
        flag_queue.push_back(cur_accept);
      end
      for (int d = 0; d < 2; d++)
        for (int e = 0; e < NUM_ENTRIES; e++)
          tally[8 * d + int'(cur_code[d][e])]++;
      counts.log(k, tally);
      sb.tick(k);
      if (k % 32 == 0)
        sb.prune(k);
    endfunction

    // SAMPLE FLAG
    function void judge_flag(longint k, logic flag);
      tb_request q;
      bit picks[$];
      int busy_low;
      int busy_high;
      bit any_pick;
      bit any_skip;
      bit allow_one;
      bit allow_zero;
      q = null;
      while (flag_queue.size() > 0 && flag_queue[0].accept_cycle < k - 3) begin
        fail($sformatf("bench: accept of cycle %0d was never judged", flag_queue[0].accept_cycle));
        void'(flag_queue.pop_front());
      end
      if (flag_queue.size() > 0 && flag_queue[0].accept_cycle == k - 3)
        q = flag_queue.pop_front();
      if (mc_in_reset) begin
        counted();
        if (flag !== 1'b0)
          fail($sformatf("cycle %0d: sch_sample_flag is %b during the mc_clk reset", k, flag));
        if (q != null)
          drop_request(q);
        return;
      end
      if (q == null) begin
        counted();
        if (flag !== 1'b0)
          fail($sformatf("cycle %0d: sch_sample_flag is %b with no accept in cycle %0d", k, flag, k - 3));
        return;
      end

      while (filter_windows.size() > 0) begin
        if (!filter_windows[0].opened && q.accept_cycle >= filter_windows[0].lo) begin
          filter.open_window(filter_windows[0].cfg);
          filter_windows[0].opened = 1;
        end
        if (filter_windows[0].opened && filter_windows[0].hi_known && q.accept_cycle > filter_windows[0].hi) begin
          filter.close_window();
          void'(filter_windows.pop_front());
          continue;
        end
        break;
      end

      filter.judge(q.addr, q.kind, q.src, picks);
      sb.occupancy(q.accept_cycle, busy_low, busy_high);
      any_pick = 0;
      any_skip = 0;
      foreach (picks[i])
        if (picks[i])
          any_pick = 1;
        else
          any_skip = 1;
      allow_one = any_pick && busy_low < NUM_SLOTS;
      allow_zero = any_skip || busy_high >= NUM_SLOTS;
      counted();
      if (flag === 1'b1 && !allow_one)
        fail($sformatf("cycle %0d: accept of cycle %0d (addr %010h type %0d src %02h) flagged, but %s", k,
                       q.accept_cycle, q.addr, q.kind, q.src,
                       any_pick ? "every slot was busy" : "the filter does not pick it"));
      if (flag !== 1'b1 && !allow_zero)
        fail($sformatf("cycle %0d: accept of cycle %0d (addr %010h type %0d src %02h) not flagged (%b), but it is picked and a slot is free",
                       k, q.accept_cycle, q.addr, q.kind, q.src, flag));
      if (flag === 1'b1) begin
        if (any_pick)
          filter.keep_only(picks, 1);
      end else if (busy_high < NUM_SLOTS && any_skip) begin
        filter.keep_only(picks, 0);
      end else if (any_pick) begin
        noslot_high++;
        if (!any_skip)
          noslot_low++;
      end
      if (filter.states.size() == 0) begin
        fail("bench: no filter state left");
        filter.reset();
      end
      q.judged = 1;
      if (flag === 1'b1) begin
        q.sampled = 1;
        flags_seen++;
        sampled_total++;
        sb.add(q.model);
      end else begin
        drop_request(q);
      end
    endfunction

    function void drop_request(tb_request q);
      if (q.model != null)
        q.model.aborted = 1;
      q.model = null;
    endfunction

    // DRIVER
    function void drive_cycle();
      longint k;
      tb_request q;
      logic [143:0] cause;
      k = cyc;

      // OUTPUTS
      if (mc_edges_seen >= 3 && !finished) begin
        judge_flag(k, bus.sch_sample_flag);
        if (mc_in_reset || irq_expect >= 0) begin
          bit wrong;
          counted();
          wrong = mc_in_reset ? bus.irq_ring !== 1'b0 : bus.irq_ring !== irq_expect[0];
          if (wrong && !irq_wrong)
            fail($sformatf("cycle %0d: irq_ring is %b, expected %0d%s", k, bus.irq_ring,
                           mc_in_reset ? 0 : irq_expect, mc_in_reset ? " during the mc_clk reset" : ""));
          irq_wrong = wrong;
        end
      end

      // ACCEPT
      cur_accept = null;
      if (accept_plan.exists(k)) begin
        cur_accept = accept_plan[k];
        accept_plan.delete(k);
      end else begin
        cur_accept = random_request(k);
      end
      if (cur_accept != null) begin
        q = cur_accept;
        q.accept_cycle = k;
        if (q.entry < NUM_ENTRIES) begin
          if (entry_owner[q.dir][q.entry] != null && entry_owner[q.dir][q.entry] != q)
            fail($sformatf("bench: entry %0d of direction %0d taken twice", q.entry, q.dir));
          entry_owner[q.dir][q.entry] = q;
          q.entry_held = 1;
        end
        tag_busy[q.tag] = 1;
        live.push_back(q);
      end

      // COMMAND
      cur_command = null;
      if (command_plan.exists(k)) begin
        cur_command = command_plan[k];
        command_plan.delete(k);
      end else begin
        foreach (live[i]) begin
          tb_request c = live[i];
          if (c.exact || c.accept_cycle < 0 || c.commands_done() || c.cmd_due[c.cmd_next] > k)
            continue;
          if (cur_command == null || c.cmd_due[c.cmd_next] < cur_command.cmd_due[cur_command.cmd_next])
            cur_command = c;
        end
      end
      if (cur_command != null) begin
        q = cur_command;
        cur_op = q.cmd_op[q.cmd_next];
        cur_bank = q.cmd_bank[q.cmd_next];
        q.cmd_next++;
        q.last_cmd_cycle = k;
      end

      // COMPLETIONS
      for (int d = 0; d < 2; d++) begin
        cur_done[d] = null;
        if (d == 0 && read_done_plan.exists(k)) begin
          cur_done[d] = read_done_plan[k];
          read_done_plan.delete(k);
        end else if (d == 1 && write_done_plan.exists(k)) begin
          cur_done[d] = write_done_plan[k];
          write_done_plan.delete(k);
        end else if (done_streak[d] < 31) begin
          foreach (live[i]) begin
            tb_request c = live[i];
            if (c.exact || c.dir != d || c.completed || c.accept_cycle < 0 || !c.commands_done() ||
                c.last_cmd_cycle >= k || c.complete_due > k)
              continue;
            if (cur_done[d] == null || c.complete_due < cur_done[d].complete_due)
              cur_done[d] = c;
          end
        end
        if (cur_done[d] != null) begin
          cur_done[d].completed = 1;
          cur_done[d].done_cycle = k;
        end
        // The scheduler leaves a cycle without a completion of each direction in every 32.
        done_streak[d] = (cur_done[d] != null) ? done_streak[d] + 1 : 0;
        if (done_streak[d] == 32)
          fail($sformatf("bench: %s completions planned in 32 cycles in a row, up to cycle %0d",
                         d ? "write" : "read", k));
      end

      // CAUSE CODES
      for (int d = 0; d < 2; d++)
        for (int e = 0; e < NUM_ENTRIES; e++)
          cur_code[d][e] = 3'd0;
      foreach (live[i]) begin
        tb_request c = live[i];
        if (!c.entry_held)
          continue;
        if (k < c.enqueue_cycle) begin
          c.code = 3'd0;
        end else if (c.code_at.size() > 0 || (c.exact && c.change_permille == 0)) begin
          while (c.code_at.size() > 0 && c.code_at[0] <= k) begin
            c.code = c.code_value.pop_front();
            void'(c.code_at.pop_front());
          end
        end else if (k == c.enqueue_cycle) begin
          c.code = 3'(rng.range(1, 7));
        end else if (rng.chance(c.change_permille)) begin
          c.code = 3'(int'(c.code) + rng.range(1, 7));
        end
        cur_code[c.dir][c.entry] = c.code;
      end

      // PINS
      cur_ts = ts_base + 48'(k);
      for (int d = 0; d < 2; d++)
        for (int e = 0; e < NUM_ENTRIES; e++)
          cause[72 * d + 3 * e +: 3] = cur_code[d][e];
      bus.sch_cause = cause;
      bus.ts_time = cur_ts;
      bus.sch_acc_valid = cur_accept != null;
      if (cur_accept != null) begin
        bus.sch_acc_addr = cur_accept.addr;
        bus.sch_acc_tag = cur_accept.tag;
        bus.sch_acc_type = cur_accept.kind;
        bus.sch_acc_src = cur_accept.src;
        bus.sch_acc_entry = cur_accept.entry;
      end else begin
        bus.sch_acc_addr = 40'(rng.next());
        bus.sch_acc_tag = 8'(rng.next());
        bus.sch_acc_type = 2'(rng.next());
        bus.sch_acc_src = 6'(rng.next());
        bus.sch_acc_entry = 5'(rng.next());
      end
      bus.sch_cmd_valid = cur_command != null;
      bus.sch_cmd_tag = (cur_command != null) ? cur_command.tag : 8'(rng.next());
      bus.sch_cmd_op = (cur_command != null) ? cur_op : 3'(rng.next());
      bus.sch_cmd_bank = (cur_command != null) ? cur_bank : 5'(rng.next());
      bus.sch_rdc_valid = cur_done[0] != null;
      bus.sch_rdc_tag = (cur_done[0] != null) ? cur_done[0].tag : 8'(rng.next());
      bus.sch_wrc_valid = cur_done[1] != null;
      bus.sch_wrc_tag = (cur_done[1] != null) ? cur_done[1].tag : 8'(rng.next());

      // RELEASE ENTRIES AND TAGS
      if (cur_command != null && column_command(cur_op) && cur_command.entry_held) begin
        entry_owner[cur_command.dir][cur_command.entry] = null;
        cur_command.entry_held = 0;
      end
      for (int d = 0; d < 2; d++)
        if (cur_done[d] != null) begin
          q = cur_done[d];
          if (q.entry_held) begin
            entry_owner[q.dir][q.entry] = null;
            q.entry_held = 0;
          end
          tag_busy[q.tag] = 0;
        end
      if (cur_done[0] != null || cur_done[1] != null) begin
        tb_request kept[$];
        foreach (live[i])
          if (!live[i].completed)
            kept.push_back(live[i]);
        live = kept;
      end
    endfunction

    // RANDOM TRAFFIC
    function tb_request random_request(longint k);
      tb_request q;
      int tag;
      int entry;
      bit found;
      logic [1:0] kind;
      longint column_due;
      int extra;
      if (!traffic_on || !rng.chance(traffic.accept_permille))
        return null;
      found = 0;
      for (int i = 0; i < 8 && !found; i++) begin
        tag = rng.range(traffic.tag_lo, traffic.tag_hi);
        found = !tag_busy[tag];
      end
      if (!found)
        return null;
      kind = {1'(rng.below(2)), rng.chance(traffic.write_permille)};
      if (rng.chance(traffic.wide_entry_permille)) begin
        entry = rng.range(NUM_ENTRIES, 31);
      end else begin
        found = 0;
        for (int i = 0; i < 8 && !found; i++) begin
          entry = rng.range(traffic.entry_lo, traffic.entry_hi);
          found = entry_owner[kind[0]][entry] == null;
        end
        if (!found)
          return null;
      end
      q = new(next_id++);
      q.tag = 8'(tag);
      q.kind = kind;
      q.dir = kind[0];
      q.entry = 5'(entry);
      q.addr = random_address();
      q.src = 6'(rng.below(64));
      q.enqueue_cycle = k + 4 + rng.range(0, traffic.enqueue_max);
      column_due = q.enqueue_cycle + rng.range(traffic.wait_min, traffic.wait_max);
      extra = rng.range(0, traffic.extra_max);
      for (int i = 0; i < extra; i++)
        q.add_command(q.enqueue_cycle + (column_due - q.enqueue_cycle) * i / (extra + 1),
                      rng.chance(100) ? 3'(rng.range(6, 7)) : 3'(rng.below(2)), 5'(rng.below(32)));
      if (!rng.chance(traffic.no_column_permille))
        q.add_command(column_due, q.dir ? (rng.chance(300) ? 3'd5 : 3'd3) : (rng.chance(300) ? 3'd4 : 3'd2),
                      5'(rng.below(32)));
      q.complete_due = column_due + rng.range(traffic.finish_min, traffic.finish_max);
      q.change_permille = rng.range(traffic.change_min, traffic.change_max);
      return q;
    endfunction

    logic [39:0] region_base[4];

    function logic [39:0] random_address();
      logic [39:0] low;
      low = 40'(rng.next()) & ((40'd1 << traffic.region_bits) - 1);
      if (rng.chance(100))
        return 40'(rng.next());
      return region_base[rng.below(4)] | low;
    endfunction

    // Pulls every pending column command of the flexible requests forward.
    function void hurry_requests(int lo, int hi);
      foreach (live[i]) begin
        tb_request q = live[i];
        longint due;
        if (q.exact || q.accept_cycle < 0)
          continue;
        due = cyc + 1 + rng.range(lo, hi);
        if (due < q.enqueue_cycle)
          due = q.enqueue_cycle;
        for (int c = q.cmd_next; c < q.cmd_due.size(); c++)
          if (q.cmd_due[c] > due)
            q.cmd_due[c] = due;
        if (q.complete_due > due + 20)
          q.complete_due = due + rng.range(1, 20);
      end
    endfunction

    // DIRECTED REQUESTS
    function tb_request new_exact(longint accept_cycle, logic [1:0] kind, logic [7:0] tag,
                                            logic [4:0] entry, logic [39:0] addr, logic [5:0] src);
      tb_request q = new(next_id++);
      q.exact = 1;
      q.accept_cycle = -1;
      q.kind = kind;
      q.dir = kind[0];
      q.tag = tag;
      q.entry = entry;
      q.addr = addr;
      q.src = src;
      q.enqueue_cycle = accept_cycle + 4;
      q.complete_due = accept_cycle + 4;
      if (accept_plan.exists(accept_cycle))
        fail($sformatf("bench: two accepts planned for cycle %0d", accept_cycle));
      accept_plan[accept_cycle] = q;
      tag_busy[tag] = 1;
      if (entry < NUM_ENTRIES) begin
        if (entry_owner[q.dir][entry] != null)
          fail($sformatf("bench: entry %0d of direction %0d planned while held", entry, q.dir));
        entry_owner[q.dir][entry] = q;
        q.entry_held = 1;
      end
      return q;
    endfunction

    function void plan_command(tb_request q, longint cycle, logic [2:0] op, logic [4:0] bank);
      if (command_plan.exists(cycle))
        fail($sformatf("bench: two commands planned for cycle %0d", cycle));
      command_plan[cycle] = q;
      q.add_command(cycle, op, bank);
    endfunction

    function void plan_done(tb_request q, longint cycle);
      q.complete_due = cycle;
      if (q.dir) begin
        if (write_done_plan.exists(cycle))
          fail($sformatf("bench: two write completions planned for cycle %0d", cycle));
        write_done_plan[cycle] = q;
      end else begin
        if (read_done_plan.exists(cycle))
          fail($sformatf("bench: two read completions planned for cycle %0d", cycle));
        read_done_plan[cycle] = q;
      end
    endfunction

    function int free_tag(int lo, int hi);
      for (int t = lo; t <= hi; t++)
        if (!tag_busy[t])
          return t;
      return -1;
    endfunction

    function int free_entry(int dir);
      for (int e = 0; e < NUM_ENTRIES; e++)
        if (entry_owner[dir][e] == null)
          return e;
      return -1;
    endfunction

    // A simple exact request: accept, optional column command, completion.
    function tb_request plan_simple(longint accept_cycle, bit dir, longint latency, longint column,
                                              int tag, logic [39:0] addr);
      tb_request q;
      int entry;
      entry = free_entry(dir);
      if (tag < 0)
        tag = free_tag(128, 255);
      if (entry < 0 || tag < 0) begin
        fail("bench: no free entry or tag for a planned request");
        return null;
      end
      q = new_exact(accept_cycle, {1'b0, dir}, 8'(tag), 5'(entry), addr, 6'(entry));
      if (column > 0)
        plan_command(q, accept_cycle + column, dir ? 3'd3 : 3'd2, 5'(entry));
      plan_done(q, accept_cycle + latency);
      return q;
    endfunction

    function int live_count();
      return live.size() + accept_plan.num();
    endfunction

    function int sampled_live();
      int n = 0;
      foreach (live[i])
        if (live[i].sampled && !live[i].completed)
          n++;
      return n;
    endfunction

    // CFG MONITOR
    // Called one nanosecond after each rising edge of cfg_clk.
    function void cfg_monitor();
      if (cfg_edges_seen >= 3 && !finished) begin
        if (cfg_in_reset) begin
          counted();
          if (bus.cfg_ack !== 1'b0 || bus.cfg_err !== 1'b0)
            fail($sformatf("cfg_ack %b cfg_err %b during the cfg_clk reset", bus.cfg_ack, bus.cfg_err));
        end else if (bus.cfg_rst_n) begin
          if (bus.cfg_ack === 1'b1 && ack_prev)
            fail("cfg_ack high for more than one cfg_clk cycle");
          if (bus.cfg_ack === 1'b1 && !master_busy)
            fail("cfg_ack with no request outstanding");
          if (bus.cfg_ack === 1'bx)
            fail("cfg_ack unknown");
        end
      end
      ack_prev = bus.cfg_ack === 1'b1;
    endfunction

    // CFG MASTER
    task cfg_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                                output logic [31:0] rdata, output bit err, output bit aborted);
      int waited;
      rdata = '0;
      err = 0;
      aborted = 0;
      while (!bus.cfg_rst_n)
        @(negedge bus.cfg_clk);
      repeat (1 + (cfg_no_gap ? 0 : pick.range(0, cfg_gap_max)))
        @(negedge bus.cfg_clk);
      cfg_no_gap = 0;
      // Anything that can move a ring's fill or the interrupt settings leaves
      // the interrupt level unknown until the next check.
      if ((write && (addr == A_IRQ_EN || addr == A_WMARK || addr == A_CMD)) ||
          (!write && addr >= A_RING && addr < A_RING + 12'h10))
        irq_expect = -1;
      if ((write && addr == A_CMD) || (!write && addr >= A_RING && addr < A_RING + 12'h10))
        fills_known = 0;
      bus.cfg_write = write;
      bus.cfg_addr = addr;
      bus.cfg_wdata = write ? wdata : 32'(pick.next());
      bus.cfg_req = 1'b1;
      master_busy = 1;
      xfer_req_cycle = cyc;
      if (filter_hook) begin
        filter_window_t w;
        w.cfg = filter_hook_cfg;
        w.lo = cyc - 1;
        w.hi = 0;
        w.hi_known = 0;
        w.opened = 0;
        filter_windows.push_back(w);
      end
      waited = 0;
      while (1) begin
        @(negedge bus.cfg_clk);
        if (!bus.cfg_rst_n) begin
          aborted = 1;
          break;
        end
        waited++;
        if (bus.cfg_ack === 1'b1)
          break;
        // The first edge after the raise samples cfg_req; cfg_ack may come 16 edges later.
        if (waited == cfg_limit + 2)
          fail($sformatf("transfer to %03h not acknowledged within %0d cfg_clk edges", addr, cfg_limit));
        if (waited > 2000) begin
          fail($sformatf("transfer to %03h never acknowledged", addr));
          aborted = 1;
          break;
        end
      end
      master_busy = 0;
      if (aborted) begin
        bus.cfg_req = 1'b0;
        err = 1;
        if (filter_hook && filter_windows.size() > 0)
          filter_windows[filter_windows.size() - 1].hi_known = 1;
        return;
      end
      rdata = bus.cfg_rdata;
      err = bus.cfg_err;
      xfer_ack_cycle = cyc;
      transfers++;
      transfer_cycles += xfer_ack_cycle - xfer_req_cycle;
      if (filter_hook) begin
        filter_windows[filter_windows.size() - 1].hi = cyc + 1;
        filter_windows[filter_windows.size() - 1].hi_known = 1;
      end
      counted();
      if ((err || write) && rdata !== 32'd0)
        fail($sformatf("cfg_rdata %08h with %s to %03h, expected 0", rdata, err ? "cfg_err" : "a write", addr));
      if ($isunknown(rdata) || $isunknown(err))
        fail($sformatf("unknown answer to a transfer to %03h", addr));
      @(negedge bus.cfg_clk);
      bus.cfg_req = 1'b0;
      bus.cfg_addr = 12'(pick.next());
      bus.cfg_wdata = 32'(pick.next());
      bus.cfg_write = 1'(pick.next());
    endtask

    task reg_read(input logic [11:0] addr, output logic [31:0] data);
      bit err;
      bit aborted;
      cfg_transfer(0, addr, 0, data, err, aborted);
      if (err && !aborted)
        fail($sformatf("read of %03h answered with cfg_err", addr));
    endtask

    task reg_write(input logic [11:0] addr, input logic [31:0] data);
      logic [31:0] rdata;
      bit err;
      bit aborted;
      cfg_transfer(1, addr, data, rdata, err, aborted);
      if (err && !aborted)
        fail($sformatf("write of %08h to %03h answered with cfg_err", data, addr));
      if (addr == A_IRQ_EN)
        irq_en_value = data & 32'hF;
      if (addr == A_WMARK)
        wmark_value = data & 32'h3FF;
    endtask

    task reg_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
      logic [31:0] data;
      reg_read(addr, data);
      counted();
      if (data !== expected)
        fail($sformatf("%s (%03h) reads %08h, expected %08h", what, addr, data, expected));
    endtask

    task expect_error(input bit write, input logic [11:0] addr, input logic [31:0] wdata);
      logic [31:0] data;
      bit err;
      bit aborted;
      cfg_transfer(write, addr, wdata, data, err, aborted);
      counted();
      if (!err)
        fail($sformatf("%s of %03h not answered with cfg_err", write ? "write" : "read", addr));
    endtask

    task read_wide(input logic [11:0] lo_addr, input logic [11:0] hi_addr, output logic [63:0] value);
      logic [31:0] low;
      logic [31:0] high;
      reg_read(lo_addr, low);
      reg_read(hi_addr, high);
      value = {high, low};
    endtask

    task wait_cycles(int n);
      repeat (n) @(posedge bus.mc_clk);
      #(mc_period * 0.25);
    endtask

    // RING READ-OUT
    task read_record(input int r, output logic [63:0] rec, output bit empty);
      logic [31:0] low;
      logic [31:0] high;
      bit err;
      bit aborted;
      longint read_cycle;
      longint read_start;
      rec = '0;
      cfg_transfer(0, A_RING + 12'(4 * r + 1), 0, low, err, aborted);
      read_start = xfer_req_cycle;
      read_cycle = xfer_ack_cycle;
      empty = err;
      if (err)
        return;
      cfg_transfer(0, A_RING + 12'(4 * r + 2), 0, high, err, aborted);
      if (err)
        fail($sformatf("RING_DATA_HI[%0d] answered with cfg_err", r));
      rec = {high, low};
      sb.record(r, rec, read_start, read_cycle);
    endtask

    task ring_read(input int r, output bit empty);
      logic [63:0] rec;
      read_record(r, rec, empty);
    endtask

    task drain_ring(int r, int limit = 100000);
      bit empty;
      int n = 0;
      empty = 0;
      while (!empty && n < limit) begin
        ring_read(r, empty);
        n++;
      end
    endtask

    task drain_all();
      bit again = 1;
      int passes = 0;
      while (again && passes < 20) begin
        again = 0;
        for (int r = 0; r < NUM_RINGS; r++) begin
          bit empty;
          ring_read(r, empty);
          if (!empty) begin
            again = 1;
            drain_ring(r);
          end
        end
        passes++;
      end
    endtask

    task ring_fill(int r, output int fill);
      logic [31:0] data;
      reg_read(A_RING + 12'(4 * r), data);
      fill = int'(data[9:0]);
      counted();
      if (data[31:10] != 0)
        fail($sformatf("RING_FILL[%0d] reads %08h, bits above 9 set", r, data));
    endtask

    // Waits for every request to end and its records to reach the rings.
    task settle();
      int guard = 0;
      traffic_on = 0;
      while (live_count() > 0 && guard < 4000) begin
        wait_cycles(16);
        guard++;
      end
      if (live_count() > 0)
        fail("bench: requests did not finish");
      wait_cycles(DRAIN_CYCLES + 8);
    endtask

    // COUNTER SNAPSHOT
    logic [47:0] snap_cycle;
    logic [47:0] snap_values[16];
    longint snap_lo;
    longint snap_hi;
    logic [31:0] snap_writes[NUM_RINGS];

    task take_snapshot(bit clear, bit quiet, bit both = 0);
      logic [47:0] values[16];
      logic [63:0] wide;
      logic [31:0] word;
      longint lo;
      longint hi;
      reg_write(A_CMD, clear ? (both ? (CMD_SNAPSHOT | CMD_SNAPSHOT_CLEAR) : CMD_SNAPSHOT_CLEAR) : CMD_SNAPSHOT);
      lo = xfer_req_cycle;
      hi = xfer_ack_cycle;
      snap_lo = lo;
      snap_hi = hi;
      for (int i = 0; i < 16; i++) begin
        read_wide(A_CNT_SNAP + 12'(2 * i), A_CNT_SNAP + 12'(2 * i + 1), wide);
        counted();
        if (wide[63:48] != 0)
          fail($sformatf("CNT_SNAP_HI[%0d] reads %08h, bits 31 to 16 set", i, wide[63:32]));
        values[i] = wide[47:0];
      end
      read_wide(A_CYCLE_SNAP, A_CYCLE_SNAP + 1, wide);
      counted();
      if (wide[63:48] != 0)
        fail($sformatf("CYCLE_SNAP_HI reads %08h, bits 31 to 16 set", wide[63:32]));
      snap_cycle = wide[47:0];
      snap_values = values;
      for (int r = 0; r < NUM_RINGS; r++) begin
        reg_read(A_RING_WRITES + 12'(r), word);
        snap_writes[r] = word;
        if (quiet) begin
          counted();
          if (longint'(word) != sb.ring_reads[r] + sb.ring_discards[r])
            fail($sformatf("RING_WRITES_SNAP[%0d] is %0d, but %0d records were read and %0d discarded", r, word,
                           sb.ring_reads[r], sb.ring_discards[r]));
        end
      end
      counted();
      if (!counts.snapshot(snap_cycle, values, clear, lo, hi)) begin
        string text = "";
        for (int i = 0; i < 16; i++)
          text = {text, $sformatf(" %0d", values[i])};
        fail($sformatf("counter snapshot (cycle counter %0d, command in cycles %0d to %0d) is not the cause counts of any allowed window:%s",
                       snap_cycle, lo, hi, text));
      end
    endtask

    task set_counting(bit on);
      logic [31:0] old = ctrl_value;
      reg_write(A_CTRL, {31'd0, on});
      ctrl_value = {31'd0, on};
      if (old[0] != on)
        counts.toggle(on, xfer_req_cycle - 8, xfer_ack_cycle + 2);
    endtask

    // FILTER
    task program_filter(filter_cfg_t value);
      int order[7];
      logic [11:0] addr[7];
      logic [31:0] data[7];
      addr[0] = A_MATCH_LO;
      data[0] = value.addr_match[31:0];
      addr[1] = A_MATCH_HI;
      data[1] = {24'd0, value.addr_match[39:32]};
      addr[2] = A_MASK_LO;
      data[2] = value.addr_mask[31:0];
      addr[3] = A_MASK_HI;
      data[3] = {24'd0, value.addr_mask[39:32]};
      addr[4] = A_FILT_SRC;
      data[4] = {18'd0, value.src_mask, 2'd0, value.src_match};
      addr[5] = A_INTERVAL;
      data[5] = {value.intv_mask, value.intv_base};
      addr[6] = A_SEED;
      data[6] = value.seed;
      for (int i = 0; i < 7; i++)
        order[i] = i;
      for (int i = 6; i > 0; i--) begin
        int j = pick.below(i + 1);
        int t = order[i];
        order[i] = order[j];
        order[j] = t;
      end
      for (int i = 0; i < 7; i++)
        reg_write(addr[order[i]], data[order[i]]);
      filter_hook = 1;
      filter_hook_cfg = value;
      reg_write(A_FILT_CTRL, {24'd0, value.type_en, 1'b0, value.random_en, value.match_en, value.sample_en});
      filter_hook = 0;
    endtask

    function filter_cfg_t match_all();
      filter_cfg_t c = '0;
      c.sample_en = 1;
      c.match_en = 1;
      c.type_en = 4'hF;
      return c;
    endfunction

    // HISTOGRAM
    task check_bin(int dir, int bin);
      logic [31:0] low;
      logic [31:0] high;
      longint lo;
      longint hi;
      longint expect_low;
      longint expect_high;
      logic [11:0] base;
      base = dir ? A_HIST_WR : A_HIST_RD;
      reg_read(base + 12'(2 * bin), low);
      lo = xfer_req_cycle;
      hi = xfer_ack_cycle;
      reg_read(base + 12'(2 * bin + 1), high);
      hist.range(dir, bin, lo, hi, expect_low, expect_high);
      counted();
      if (longint'({high, low}) < expect_low || longint'({high, low}) > expect_high)
        fail($sformatf("%s histogram bin %0d reads %0d, expected %0d to %0d", dir ? "write" : "read", bin,
                       {high, low}, expect_low, expect_high));
    endtask

    task check_bin_low(int dir, int bin);
      logic [31:0] low;
      longint expect_low;
      longint expect_high;
      longint lo;
      reg_read((dir ? A_HIST_WR : A_HIST_RD) + 12'(2 * bin), low);
      lo = xfer_req_cycle;
      hist.range(dir, bin, lo, xfer_ack_cycle, expect_low, expect_high);
      counted();
      if (longint'(low) < expect_low || longint'(low) > expect_high)
        fail($sformatf("%s histogram bin %0d reads %0d, expected %0d to %0d", dir ? "write" : "read", bin, low,
                       expect_low, expect_high));
    endtask

    task check_used_bins();
      for (int d = 0; d < 2; d++)
        for (int b = 0; b < HIST_BINS; b++)
          if (hist.done_cycle[d][b].size() > 0)
            check_bin(d, b);
    endtask

    task clear_hist(bit rd, bit wr);
      reg_write(A_CMD, (rd ? CMD_HIST_CLEAR_RD : 0) | (wr ? CMD_HIST_CLEAR_WR : 0));
      if (rd)
        hist.clear(0, xfer_req_cycle, xfer_ack_cycle);
      if (wr)
        hist.clear(1, xfer_req_cycle, xfer_ack_cycle);
    endtask

    // STATUS CHECKS
    task check_irq();
      int fill[NUM_RINGS];
      logic [31:0] status;
      logic [3:0] expected;
      for (int r = 0; r < NUM_RINGS; r++) begin
        ring_fill(r, fill[r]);
        expected[r] = fill[r] >= int'(wmark_value);
      end
      reg_read(A_IRQ_STATUS, status);
      counted();
      if (status !== {28'd0, expected})
        fail($sformatf("IRQ_STATUS reads %08h, expected %0h from fills %0d %0d %0d %0d and RING_WMARK %0d", status,
                       expected, fill[0], fill[1], fill[2], fill[3], wmark_value));
      irq_expect = |(expected & irq_en_value[3:0]);
      foreach (fill[r])
        known_fill[r] = fill[r];
      fills_known = 1;
      wait_cycles(4);
    endtask

    // A write of RING_WMARK or IRQ_EN while the fills are known. The write
    // returns one cfg_clk cycle after cfg_ack, and irq_ring must follow the
    // new setting within 4 cycles, so it is judged from then on.
    task irq_write(logic [11:0] addr, logic [31:0] value);
      logic [3:0] status;
      reg_write(addr, value);
      if (fills_known) begin
        foreach (status[r])
          status[r] = known_fill[r] >= int'(wmark_value);
        irq_expect = |(status & irq_en_value[3:0]);
      end
    endtask

    task stat_clear();
      reg_write(A_CMD, CMD_STAT_CLEAR);
      for (int s = 0; s < NUM_SLOTS; s++)
        loss_base[s] = sb.lost_on_slot(s);
      sampled_base = sampled_total;
      noslot_base_low = noslot_low;
      noslot_base_high = noslot_high;
    endtask

    // Everything that a quiet block shows: rings empty, slots idle, counters.
    task quiet_check();
      int fill;
      logic [31:0] data;
      longint low;
      longint high;
      drain_all();
      for (int r = 0; r < NUM_RINGS; r++) begin
        ring_fill(r, fill);
        if (fill != 0)
          fail($sformatf("RING_FILL[%0d] is %0d after the ring was read empty", r, fill));
      end
      sb.check_drained();
      sb.check_allocation();
      reg_expect(A_SLOT_BUSY, 32'd0, "SLOT_BUSY with every request ended");
      // Per slot where every request was seen in a ring, else the sum over the slots.
      if (!sb.unknown_binding && !sb.any_unseen()) begin
        for (int s = 0; s < NUM_SLOTS; s++) begin
          longint lost = sb.lost_on_slot(s) - loss_base[s];
          reg_expect(A_SLOT_LOSS + 12'(s), (lost > 32'hFFFF_FFFF) ? 32'hFFFF_FFFF : 32'(lost),
                     $sformatf("SLOT_LOSS[%0d]", s));
        end
      end else if (!sb.unknown_binding) begin
        longint sum = 0;
        longint expected = sb.lost_total();
        for (int s = 0; s < NUM_SLOTS; s++) begin
          reg_read(A_SLOT_LOSS + 12'(s), data);
          sum += longint'(data);
          expected -= loss_base[s];
        end
        counted();
        if (sum != expected)
          fail($sformatf("SLOT_LOSS adds up to %0d over the slots, expected %0d", sum, expected));
      end
      for (int s = NUM_SLOTS; s < 16; s++)
        reg_expect(A_SLOT_LOSS + 12'(s), 32'd0, $sformatf("SLOT_LOSS[%0d] of a slot that does not exist", s));
      reg_expect(A_SAMPLED, 32'(sampled_total - sampled_base), "SAMPLED_COUNT");
      reg_read(A_NOSLOT, data);
      low = noslot_low - noslot_base_low;
      high = noslot_high - noslot_base_high;
      counted();
      if (longint'(data) < low || longint'(data) > high)
        fail($sformatf("NOSLOT_COUNT reads %0d, expected %0d to %0d", data, low, high));
      take_snapshot(0, 1);
      check_irq();
    endtask

    // RESETS
    // Pulses come from two agents that run beside the test, so that a test can
    // start a transfer and have a reset meet it without forking. A pulse starts
    // at a falling edge of its clock, a given number of cycles after it is armed
    // or after cfg_req rises, so every edge count is exact.
    int mc_pulse_offset = -1;
    int mc_pulse_length = 16;
    bit mc_pulse_on_req = 0;
    bit mc_pulse_busy = 0;
    int cfg_pulse_offset = -1;
    int cfg_pulse_length = 4;
    bit cfg_pulse_on_req = 0;
    bit cfg_pulse_busy = 0;

    task mc_reset_agent();
      forever begin
        @(negedge bus.mc_clk);
        if (mc_pulse_offset >= 0 && (!mc_pulse_on_req || bus.cfg_req)) begin
          int offset = mc_pulse_offset;
          mc_pulse_offset = -1;
          repeat (offset)
            @(negedge bus.mc_clk);
          bus.mc_rst_n = 1'b0;
          repeat (mc_pulse_length)
            @(negedge bus.mc_clk);
          bus.mc_rst_n = 1'b1;
          mc_pulse_busy = 0;
        end
      end
    endtask

    task cfg_reset_agent();
      forever begin
        @(negedge bus.cfg_clk);
        if (cfg_pulse_offset >= 0 && (!cfg_pulse_on_req || bus.cfg_req)) begin
          int offset = cfg_pulse_offset;
          cfg_pulse_offset = -1;
          repeat (offset)
            @(negedge bus.cfg_clk);
          bus.cfg_rst_n = 1'b0;
          repeat (cfg_pulse_length)
            @(negedge bus.cfg_clk);
          bus.cfg_rst_n = 1'b1;
          cfg_pulse_busy = 0;
        end
      end
    endtask

    function void arm_mc_reset(int offset, int length, bit on_req);
      mc_pulse_length = length;
      mc_pulse_on_req = on_req;
      mc_pulse_busy = 1;
      mc_pulse_offset = offset;
    endfunction

    function void arm_cfg_reset(int offset, int length, bit on_req);
      cfg_pulse_length = length;
      cfg_pulse_on_req = on_req;
      cfg_pulse_busy = 1;
      cfg_pulse_offset = offset;
    endfunction

    task mc_reset_pulse(int cycles);
      arm_mc_reset(0, cycles, 0);
      while (mc_pulse_busy)
        @(posedge bus.mc_clk);
    endtask

    task cfg_reset_pulse(int cycles);
      arm_cfg_reset(0, cycles, 0);
      while (cfg_pulse_busy)
        @(posedge bus.cfg_clk);
    endtask

    task wait_mc_out_of_reset();
      while (mc_in_reset)
        @(posedge bus.mc_clk);
      #(mc_period * 0.25);
    endtask

    task wait_cfg_out_of_reset();
      while (cfg_in_reset)
        @(posedge bus.cfg_clk);
    endtask

    // Register values after reset.
    task check_reset_values();
      int fill;
      logic [31:0] data;
      bit err;
      bit aborted;
      reg_expect(A_ID, ID_VALUE, "ID");
      reg_expect(A_INFO, INFO_VALUE, "INFO");
      reg_expect(A_CTRL, 32'd0, "CTRL after reset");
      reg_expect(A_CMD, 32'd0, "CMD");
      reg_expect(A_IRQ_EN, 32'd0, "IRQ_EN after reset");
      reg_expect(A_WMARK, 32'd256, "RING_WMARK after reset");
      reg_expect(A_IRQ_STATUS, 32'd0, "IRQ_STATUS after reset");
      reg_expect(A_SLOT_BUSY, 32'd0, "SLOT_BUSY after reset");
      reg_expect(A_NOSLOT, 32'd0, "NOSLOT_COUNT after reset");
      reg_expect(A_SAMPLED, 32'd0, "SAMPLED_COUNT after reset");
      for (logic [11:0] a = A_FILT_CTRL; a <= A_SEED; a++)
        reg_expect(a, 32'd0, "filter register after reset");
      for (int s = 0; s < 16; s++)
        reg_expect(A_SLOT_LOSS + 12'(s), 32'd0, "SLOT_LOSS after reset");
      for (int r = 0; r < NUM_RINGS; r++) begin
        ring_fill(r, fill);
        if (fill != 0)
          fail($sformatf("RING_FILL[%0d] is %0d after reset", r, fill));
        cfg_transfer(0, A_RING + 12'(4 * r + 1), 0, data, err, aborted);
        counted();
        if (!err)
          fail($sformatf("RING_DATA_LO[%0d] of an empty ring after reset not answered with cfg_err", r));
      end
    endtask

    // SLOT COUNT
    // The model and the bench take the slot count from the design's package,
    // so the block must report the same count.
    task check_slot_count();
      logic [31:0] info;
      counted();
      if (NUM_SLOTS < 8 || NUM_SLOTS > 16)
        fail($sformatf("bench: NUM_SLOTS is %0d, but the bench covers 8 to 16 slots", NUM_SLOTS));
      reg_read(A_INFO, info);
      counted();
      if (info[7:0] !== 8'(NUM_SLOTS))
        fail($sformatf("INFO reports %0d slots, but the design's package has %0d", info[7:0], NUM_SLOTS));
    endtask

    // TESTS
    // FILLERS
    // A request that waits alone and changes its cause every few cycles, so
    // that it writes exactly the given number of records without loss.
    function tb_request plan_filler(longint a, int records, int every, logic [39:0] addr);
      tb_request q;
      int changes;
      longint column;
      changes = records - 4;
      column = a + 4 + (changes - 1) * every + 2;
      q = plan_simple(a, 0, column - a + 2, 0, -1, addr);
      if (q == null)
        return null;
      for (int i = 0; i < changes; i++)
        q.add_code(a + 4 + i * every, 3'(1 + i % 7));
      plan_command(q, column, 3'd2, 5'd3);
      return q;
    endfunction

    // Fills the ring that a lone request binds to (ring 0 when all slots are free).
    task fill_alone(int records, logic [39:0] addr);
      int left = records;
      while (left > 0) begin
        int n = (left > 300) ? 250 : left;
        tb_request q;
        q = plan_filler(cyc + 2, n, 3, addr);
        wait_cycles(4 + (n - 4) * 3 + 8);
        wait_cycles(DRAIN_CYCLES);
        left -= n;
      end
    endtask

    task expect_fill(int r, int expected);
      int fill;
      ring_fill(r, fill);
      if (fill != expected)
        fail($sformatf("RING_FILL[%0d] reads %0d, expected %0d", r, fill, expected));
    endtask

    // WORKLOAD
    // A snapshot command, then the cycle counter and the ring write counters.
    // Every slot must still be busy when the command is given.
    task light_snapshot(output logic [47:0] cycle, output logic [31:0] writes[NUM_RINGS]);
      logic [31:0] word;
      reg_write(A_CMD, CMD_SNAPSHOT);
      snap_lo = xfer_req_cycle;
      snap_hi = xfer_ack_cycle;
      counted();
      if (sampled_live() < NUM_SLOTS)
        fail($sformatf("workload: only %0d slots busy at a snapshot", sampled_live()));
      reg_read(A_CYCLE_SNAP, word);
      cycle = {16'd0, word};
      for (int r = 0; r < NUM_RINGS; r++)
        reg_read(A_RING_WRITES + 12'(r), writes[r]);
    endtask

    task test_workload();
      filter_cfg_t f;
      logic [47:0] first_cycle;
      logic [31:0] first_writes[NUM_RINGS];
      longint delta;
      longint records;
      int guard;

      set_counting(1);
      reg_write(A_IRQ_EN, 32'hF);
      reg_write(A_WMARK, 32'd384);
      irq_expect = -1;
      f = '0;
      f.sample_en = 1;
      f.match_en = 1;
      f.random_en = 1;
      f.type_en = 4'hF;
      f.addr_match = region_base[0];
      f.addr_mask = 40'hFF_FFF0_0000;
      f.intv_base = 16'd1;
      f.intv_mask = 16'd3;
      f.seed = 32'(pick.next());
      program_filter(f);

      // Long waits with busy cause codes keep every slot queue full.
      traffic.accept_permille = 600;
      traffic.wait_min = 600;
      traffic.wait_max = 900;
      traffic.finish_min = 4;
      traffic.finish_max = 40;
      traffic.change_min = 500;
      traffic.change_max = 900;
      traffic.extra_max = 3;
      traffic.tag_lo = 0;
      traffic.tag_hi = 255;
      traffic_on = 1;
      guard = 0;
      while (sampled_live() < NUM_SLOTS && guard < 3000) begin
        wait_cycles(1);
        guard++;
      end
      if (sampled_live() < NUM_SLOTS)
        fail($sformatf("workload: only %0d slots busy", sampled_live()));

      // Two snapshots; only the cycle and ring write counters are read.
      light_snapshot(first_cycle, first_writes);
      $display("FIGURE workload_from_ns %0d", longint'(real'(snap_hi) * mc_period));
      while (cyc < snap_lo + 290)
        wait_cycles(1);
      light_snapshot(snap_cycle, snap_writes);
      $display("FIGURE workload_to_ns %0d", longint'(real'(snap_lo) * mc_period));
      delta = longint'(snap_cycle) - longint'(first_cycle);
      records = 0;
      for (int r = 0; r < NUM_RINGS; r++) begin
        records += longint'(snap_writes[r] - first_writes[r]);
        counted();
        if (snap_writes[r] >= RING_DEPTH)
          fail($sformatf("workload: ring %0d took %0d records since reset, so it may have been full", r,
                         snap_writes[r]));
        // The write counters and the cycle counter are copied in one cycle, so
        // a ring backed up over the whole window took one record per cycle.
        counted();
        if (longint'(snap_writes[r] - first_writes[r]) != delta)
          fail($sformatf("workload: ring %0d took %0d records in %0d cycles, expected one in every cycle", r,
                         snap_writes[r] - first_writes[r], delta));
      end
      counted();
      if (delta < 256)
        fail($sformatf("workload: window of %0d cycles is shorter than 256", delta));
      $display("workload: %0d records in %0d cycles", records, delta);
      $display("FIGURE ring_records_per_kcycle %0d", (delta > 0) ? 1000 * records / delta : 0);

      // Wind down and read back every record.
      traffic.accept_permille = 200;
      traffic.wait_min = 4;
      traffic.wait_max = 40;
      hurry_requests(0, 80);
      wait_cycles(200);
      traffic_on = 0;
      settle();
      quiet_check();
      check_used_bins();
    endtask

    // FILTER
    task filter_phase(filter_cfg_t f, int cycles);
      program_filter(f);
      traffic_on = 1;
      wait_cycles(cycles);
      traffic_on = 0;
      settle();
      drain_all();
    endtask

    task test_filter();
      filter_cfg_t f;
      logic [39:0] old_match;
      logic [39:0] new_match;

      // Few records per request: the flags are what this run judges.
      traffic.accept_permille = 150;
      traffic.wait_min = 4;
      traffic.wait_max = 24;
      traffic.finish_min = 1;
      traffic.finish_max = 12;
      traffic.change_min = 0;
      traffic.change_max = 10;
      traffic.extra_max = 0;
      traffic.region_bits = 16;
      set_counting(1);

      // disabled
      f = match_all();
      f.sample_en = 0;
      filter_phase(f, 300);

      // address
      f = match_all();
      f.addr_match = region_base[1] | 40'h1_2345;
      f.addr_mask = 40'hFF_FFFF_0000;
      filter_phase(f, 300);

      // type
      f = match_all();
      f.type_en = 4'b0110;
      filter_phase(f, 300);
      f.type_en = 4'b1001;
      filter_phase(f, 300);

      // source
      f = match_all();
      f.src_match = 6'h2A;
      f.src_mask = 6'h38;
      filter_phase(f, 500);

      // random interval with a known seed
      f = '0;
      f.sample_en = 1;
      f.random_en = 1;
      f.type_en = 4'hF;
      f.intv_base = 16'd2;
      f.intv_mask = 16'd7;
      f.seed = 32'hACE1_0F35;
      filter_phase(f, 300);
      f.intv_base = 16'd0;
      f.intv_mask = 16'd0;
      f.seed = 32'd0;
      traffic.accept_permille = 60;
      filter_phase(f, 200);
      traffic.accept_permille = 150;
      f.intv_base = 16'd5;
      f.intv_mask = 16'hFFFF;
      f.seed = 32'd0;
      filter_phase(f, 300);

      // match and random together, type disabled for the match
      f = match_all();
      f.random_en = 1;
      f.addr_match = region_base[2];
      f.addr_mask = 40'hFF_FFF0_0000;
      f.type_en = 4'b0011;
      f.intv_base = 16'd3;
      f.intv_mask = 16'd3;
      f.seed = 32'h1234_5678;
      filter_phase(f, 300);

      // Changes under traffic, with accepts that only a torn setting would pick.
      old_match = 40'h12_0000_0000;
      new_match = 40'h34_8000_0000;
      region_base[0] = old_match;
      region_base[1] = new_match;
      region_base[2] = {new_match[39:32], old_match[31:0]};
      region_base[3] = {old_match[39:32], new_match[31:0]};
      traffic.region_bits = 0;
      traffic.accept_permille = 200;
      f = match_all();
      f.addr_match = old_match;
      f.addr_mask = 40'hFF_FFFF_FFFF;
      program_filter(f);
      traffic_on = 1;
      for (int i = 0; i < 8; i++) begin
        wait_cycles(pick.range(20, 120));
        f.addr_match = (i % 2 == 0) ? new_match : old_match;
        f.random_en = i >= 4;
        f.intv_base = 16'(i);
        f.intv_mask = 16'd3;
        f.seed = 32'(pick.next());
        program_filter(f);
      end
      // sampling off under traffic: busy slots still finish
      wait_cycles(60);
      f.sample_en = 0;
      program_filter(f);
      wait_cycles(200);
      traffic_on = 0;
      settle();
      quiet_check();
    endtask

    // SLOTS
    task test_slots();
      filter_cfg_t f;
      tb_request q[$];
      tb_request x;
      tb_request w;
      longint t0;
      logic [31:0] data;
      logic [7:0] reused;

      program_filter(match_all());
      set_counting(1);

      // exhaustion: eight picks more than there are slots
      t0 = cyc + 4;
      for (int i = 0; i < NUM_SLOTS + 8; i++)
        q.push_back(plan_simple(t0 + i, i % 2, 300 + i, 250 + i, -1, region_base[i % 4] | 40'(i)));
      wait_cycles(60);
      reg_expect(A_SLOT_BUSY, ALL_SLOTS, "SLOT_BUSY with every slot taken");
      reg_expect(A_SAMPLED, 32'(NUM_SLOTS), "SAMPLED_COUNT after exhaustion");
      reg_expect(A_NOSLOT, 32'd8, "NOSLOT_COUNT after exhaustion");
      counted();
      foreach (q[i])
        if (q[i].sampled != (i < NUM_SLOTS))
          fail($sformatf("exhaustion: pick %0d sampled %0d", i, q[i].sampled));
      settle();
      quiet_check();
      stat_clear();
      reg_expect(A_NOSLOT, 32'd0, "NOSLOT_COUNT after STAT_CLEAR");
      reg_expect(A_SAMPLED, 32'd0, "SAMPLED_COUNT after STAT_CLEAR");

      // flush: ring 0 full, so the slots bound to it hold queued records
      fill_alone(RING_DEPTH, region_base[0]);
      expect_fill(0, RING_DEPTH);
      q.delete();
      t0 = cyc + 4;
      for (int i = 0; i < NUM_SLOTS; i++) begin
        tb_request r = plan_simple(t0 + 2 * i, i % 2, 3000, 2900, -1, region_base[1] | 40'(i));
        r.add_code(t0 + 2 * i + 4, 3'd2);
        for (int c = 1; c < 6; c++)
          r.add_code(t0 + 2 * i + 4 + 3 * c, 3'(2 + c));
        q.push_back(r);
      end
      wait_cycles(120);
      reg_expect(A_SLOT_BUSY, ALL_SLOTS, "SLOT_BUSY before the flush");
      reg_write(A_CMD, CMD_FLUSH);
      sb.flush(xfer_req_cycle, xfer_ack_cycle);
      wait_cycles(8);
      reg_expect(A_SLOT_BUSY, 32'd0, "SLOT_BUSY after the flush");
      drain_all();
      // freed slots take new picks from slot 0 while the flushed requests still run
      t0 = cyc + 4;
      for (int i = 0; i < 4; i++)
        void'(plan_simple(t0 + i, 0, 40, 30, -1, region_base[2] | 40'(i)));
      wait_cycles(10);
      reg_expect(A_SLOT_BUSY, 32'h00F, "SLOT_BUSY after the flush and four picks");
      settle();
      quiet_check();

      // DR-1 and a FINAL at a full queue: ring 0 full, slot 0 completes, a pick follows at once
      fill_alone(RING_DEPTH, region_base[0]);
      expect_fill(0, RING_DEPTH);
      sb.ring_full(0, xfer_ack_cycle);
      f = match_all();
      f.addr_match = region_base[3];
      f.addr_mask = 40'hFF_FFF0_0000;
      program_filter(f);
      t0 = cyc + 4;
      x = plan_simple(t0, 0, 80, 60, -1, region_base[3] | 40'h21);
      x.change_permille = 0;
      x.add_code(t0 + 4, 3'd1);
      for (int c = 1; c < 20; c++)
        x.add_code(t0 + 4 + 2 * c, 3'(1 + c % 7));
      reused = x.tag;
      void'(plan_simple(t0 + 81, 1, 30, 20, -1, region_base[3] | 40'h47));
      wait_cycles(100);
      // The tag comes back for a request that the filter does not pick.
      w = new_exact(cyc + 4, 2'b00, reused, 5'(free_entry(0)), region_base[2] | 40'h21, 6'd1);
      w.enqueue_cycle = cyc + 9;
      plan_command(w, cyc + 12, 3'd0, 5'd1);
      plan_command(w, cyc + 20, 3'd2, 5'd1);
      plan_done(w, cyc + 40);
      wait_cycles(60);
      reg_expect(A_SLOT_BUSY, 32'h001, "SLOT_BUSY with a FINAL waiting for a full ring");
      expect_fill(0, RING_DEPTH);
      settle();
      quiet_check();
      flush_against_final();
      quiet_check();
      check_used_bins();
    endtask

    // FLUSH AGAINST A FINAL
    // A read T alone on slot 0 (entry 24, so no CAUSE records) completes in
    // cycle c, and a flush write raises cfg_req in cycle c + lead. The write
    // keeps its cfg_clk phase while c moves, so each step of lead moves the
    // flush by one cycle. The sweep goes from late to early and stops at the
    // first FINAL removed, so the point before it flushed in the cycle of the
    // FINAL's grant. Earlier points could flush T before its completion,
    // which the scoreboard cannot follow once it holds T's FINAL.
    task flush_against_final();
      logic [31:0] loss_before;
      logic [31:0] loss_after;
      longint loss_added;

      program_filter(match_all());
      reg_read(A_SLOT_LOSS, loss_before);
      outcomes[0] = 0;
      outcomes[1] = 0;
      for (int lead = 8; lead >= -24 && outcomes[1] == 0; lead--) begin
        tb_request t;
        tb_request u;
        longint c;
        longint lo;
        longint hi;
        logic [63:0] rec;
        bit empty;
        int finals;
        int flag;

        // T, then the write 17 cfg_clk cycles after the same edge
        @(negedge bus.cfg_clk);
        c = cyc + 68 - lead;
        t = new_exact(cyc + 4, 2'b00, 8'(free_tag(128, 255)), 5'd24, region_base[2] | 40'(lead + 100), 6'd5);
        plan_done(t, c);
        repeat (16)
          @(negedge bus.cfg_clk);
        cfg_no_gap = 1;
        reg_write(A_CMD, CMD_FLUSH);
        lo = xfer_req_cycle;
        hi = xfer_ack_cycle;
        counted();
        if (lo - c != lead)
          fail($sformatf("bench: flush raised %0d cycles after the completion, planned %0d", lo - c, lead));
        while (cyc < c + 32)
          wait_cycles(8);

        // T's records, then its slot's losses
        finals = 0;
        empty = 0;
        while (!empty) begin
          read_record(0, rec, empty);
          if (!empty && rec[63:61] == KIND_FINAL)
            finals++;
        end
        reg_read(A_SLOT_LOSS, loss_after);
        loss_added = longint'(loss_after) - longint'(loss_before);
        loss_before = loss_after;

        // The scoreboard takes a completion inside the flush window as
        // flushed. A FINAL read or counted as removed shows that the flush
        // came after the completion, so it gets the window from then on.
        counted();
        if (finals == 0 && loss_added == 0)
          fail($sformatf("bench: flush raised %0d cycles after the completion left no FINAL and no loss, so it may have acted before the completion, which the scoreboard cannot follow",
                         lead));
        sb.flush((lo > c) ? lo : c + 1, hi);

        // U on the freed slot
        u = new_exact(cyc + 4, 2'b00, 8'(free_tag(128, 255)), 5'd24, region_base[2] | 40'(lead + 200), 6'd6);
        plan_done(u, cyc + 24);
        settle();
        flag = -1;
        empty = 0;
        while (!empty) begin
          read_record(0, rec, empty);
          if (!empty && rec[63:61] == KIND_ACCEPT_A && rec[39:0] == u.addr)
            flag = rec[56];
        end

        counted();
        if (!(finals == 1 && flag == 0 && loss_added == 0) && !(finals == 0 && flag == 1 && loss_added == 1))
          fail($sformatf("flush raised %0d cycles after the completion of a read: %0d FINAL read, SLOT_LOSS[0] up by %0d, loss flag of the next ACCEPT_A %0d; expected either the FINAL with flag 0 and no loss or no FINAL with flag 1 and one loss",
                         lead, finals, loss_added, flag));
        outcomes[(finals == 0) ? 1 : 0]++;
      end
      $display("flush against a FINAL: %0d points with the FINAL read, then %0d with it removed", outcomes[0],
               outcomes[1]);
      counted();
      if (outcomes[0] == 0 || outcomes[1] == 0)
        fail("bench: the flush sweep did not reach both outcomes");
    endtask

    // RINGS
    // Round-robin order. Slot r alone fills ring r to 512, so it is the last
    // slot granted there. Then every slot takes a request, and slots r, r + 4,
    // r + 8 and r + 12, as far as they exist, wait on full ring r. Each has a
    // full queue and its FINAL, except one slot of rings 0 to 2, a different
    // place in each group, that has only its ACCEPT pair and FINAL. Every read
    // frees one entry and lets one grant through, so the records after the
    // fill give the order.
    task round_robin_contest();
      longint t0;
      int first[NUM_RINGS];
      int contests[NUM_RINGS];
      int contested[NUM_RINGS];
      int records[NUM_SLOTS];
      int order[$];

      t0 = cyc + 4;
      for (int r = 0; r < NUM_RINGS; r++)
        void'(plan_filler(t0 + r, RING_DEPTH, 2, region_base[3] | 40'(r)));
      wait_cycles(2 * RING_DEPTH + 64);
      for (int r = 0; r < NUM_RINGS; r++) begin
        expect_fill(r, RING_DEPTH);
        sb.ring_full(r, xfer_ack_cycle);
      end
      reg_expect(A_SLOT_BUSY, 32'd0, "SLOT_BUSY with every ring filled");

      t0 = cyc + 4;
      for (int s = 0; s < NUM_SLOTS; s++) begin
        int r = s % NUM_RINGS;
        int group = (NUM_SLOTS - 1 - r) / NUM_RINGS + 1;    // slots bound to ring r
        tb_request q;
        if (r < NUM_RINGS - 1 && s / NUM_RINGS == group - 1 - r) begin
          q = plan_simple(t0 + s, 0, 12, 0, -1, region_base[2] | 40'(s));
          records[s] = 3;
        end else begin
          q = plan_simple(t0 + s, 0, 40, 30, -1, region_base[2] | 40'(s));
          for (int c = 0; c < 12; c++)
            q.add_code(t0 + s + 4 + c, 3'(1 + c % 7));
          records[s] = 5;
        end
      end
      wait_cycles(NUM_SLOTS + 60);
      reg_expect(A_SLOT_BUSY, ALL_SLOTS, "SLOT_BUSY with every slot waiting for a full ring");

      for (int r = 0; r < NUM_RINGS; r++) begin
        int waiting[NUM_SLOTS];
        string seen;
        string wanted;
        first[r] = sb.order_slot[r].size() + RING_DEPTH;
        contests[r] = sb.order_contests[r];
        drain_ring(r);
        foreach (waiting[s])
          waiting[s] = (s % NUM_RINGS == r) ? records[s] : 0;
        round_robin_order(r, waiting, order);
        // Grants with another slot still waiting, so all but the last slot's tail.
        contested[r] = 0;
        foreach (order[i])
          for (int j = i + 1; j < order.size(); j++)
            if (order[j] != order[i]) begin
              contested[r]++;
              break;
            end
        seen = "";
        wanted = "";
        for (int i = first[r]; i < sb.order_slot[r].size(); i++)
          seen = {seen, $sformatf(" %0d", sb.order_slot[r][i])};
        foreach (order[i])
          wanted = {wanted, $sformatf(" %0d", order[i])};
        counted();
        if (seen != wanted)
          fail($sformatf("ring %0d: slots granted after the fill:%s, expected round-robin order:%s", r, seen,
                         wanted));
      end

      // The scoreboard's own order check must have judged every such grant.
      quiet_check();
      for (int r = 0; r < NUM_RINGS; r++) begin
        counted();
        if (sb.order_contests[r] - contests[r] < contested[r])
          fail($sformatf("bench: ring %0d: only %0d of %0d grants judged against another waiting slot", r,
                         sb.order_contests[r] - contests[r], contested[r]));
      end
    endtask

    // Round robin across a slot bound elsewhere. Slots 0, 1 and 3 end up on
    // ring 1 and slot 2 on ring 2: all twelve slots are taken in order, slots
    // 0, 5 and 9 are freed, slot 0 is taken again by a filler that leaves ring
    // 1 full with slot 0 granted last, slot 5 goes to ring 0, slot 3 is freed
    // and taken again by ring 1, and slot 1 issues a STEP. After slot 0 the
    // arbiter must grant slot 1, then slot 3.
    task round_robin_gap();
      tb_request held[NUM_SLOTS];
      tb_request late[2];
      longint t0;
      int fill;
      int first;
      int waiting[NUM_SLOTS];
      int order[$];
      string seen;
      string wanted;

      t0 = cyc + 4;
      for (int s = 0; s < NUM_SLOTS; s++)
        held[s] = new_exact(t0 + s, 2'b00, 8'(free_tag(128, 255)), 5'(24 + s % 8), region_base[1] | 40'(s), 6'(s));
      plan_done(held[0], t0 + 40);
      plan_done(held[5], t0 + 41);
      plan_done(held[9], t0 + 42);
      wait_cycles(80);

      ring_fill(1, fill);
      void'(plan_filler(cyc + 4, RING_DEPTH - fill + 2, 2, region_base[2] | 40'h5A));
      wait_cycles(2 * (RING_DEPTH - fill) + 40);
      expect_fill(1, RING_DEPTH);
      sb.ring_full(1, xfer_ack_cycle);

      late[0] = new_exact(cyc + 4, 2'b00, 8'(free_tag(128, 255)), 5'd30, region_base[1] | 40'h40, 6'h20);
      wait_cycles(12);
      plan_done(held[3], cyc + 4);
      wait_cycles(24);
      late[1] = new_exact(cyc + 4, 2'b00, 8'(free_tag(128, 255)), 5'd31, region_base[1] | 40'h41, 6'h21);
      wait_cycles(12);
      plan_command(held[1], cyc + 4, 3'd0, 5'd7);
      wait_cycles(24);
      reg_expect(A_SLOT_BUSY, ALL_SLOTS & ~32'h200, "SLOT_BUSY before the contest across slot 2");

      first = sb.order_slot[1].size() + RING_DEPTH;
      drain_ring(1);
      foreach (waiting[s])
        waiting[s] = 0;
      waiting[0] = 2;
      waiting[1] = 1;
      waiting[3] = 2;
      round_robin_order(0, waiting, order);
      seen = "";
      wanted = "";
      for (int i = first; i < sb.order_slot[1].size(); i++)
        seen = {seen, $sformatf(" %0d", sb.order_slot[1][i])};
      foreach (order[i])
        wanted = {wanted, $sformatf(" %0d", order[i])};
      counted();
      if (seen != wanted)
        fail($sformatf("ring 1: slots granted after the fill:%s, expected round-robin order:%s", seen, wanted));

      t0 = cyc + 4;
      foreach (held[s])
        if (s != 0 && s != 5 && s != 9 && s != 3)
          plan_done(held[s], t0 + s);
      plan_done(late[0], t0 + 20);
      plan_done(late[1], t0 + 21);
      settle();
      quiet_check();
    endtask

    // ACCEPT FIELDS
    function void check_field(string what, string field, logic [63:0] rec, logic [63:0] value,
                              logic [63:0] expected);
      counted();
      if (value !== expected)
        fail($sformatf("%s: %s reads %0h, expected %0h (record %016h)", what, field, value, expected, rec));
    endfunction

    // The ACCEPT pair of a sampled request, read first from ring r and decoded
    // field by field against the request and the time of its accept.
    task check_accept_pair(tb_request q, logic [47:0] ts, int slot, int r, string what);
      logic [63:0] first;
      logic [63:0] second;
      bit empty;
      counted();
      if (!q.sampled) begin
        fail($sformatf("%s: accept of cycle %0d was not sampled", what, q.accept_cycle));
        return;
      end

      read_record(r, first, empty);
      counted();
      if (empty) begin
        fail($sformatf("%s: ring %0d is empty, expected its ACCEPT_A", what, r));
        return;
      end
      check_field(what, "ACCEPT_A kind", first, first[63:61], KIND_ACCEPT_A);
      check_field(what, "ACCEPT_A slot", first, first[60:57], slot);
      check_field(what, "ACCEPT_A loss flag", first, first[56], 0);
      check_field(what, "ACCEPT_A time [15:0]", first, first[55:40], ts[15:0]);
      check_field(what, "ACCEPT_A address", first, first[39:0], q.addr);

      read_record(r, second, empty);
      counted();
      if (empty) begin
        fail($sformatf("%s: ring %0d holds no ACCEPT_B after its ACCEPT_A", what, r));
        return;
      end
      check_field(what, "ACCEPT_B kind", second, second[63:61], KIND_ACCEPT_B);
      check_field(what, "ACCEPT_B slot", second, second[60:57], slot);
      check_field(what, "ACCEPT_B loss flag", second, second[56], 0);
      check_field(what, "ACCEPT_B time [47:16]", second, second[55:24], ts[47:16]);
      check_field(what, "ACCEPT_B tag", second, second[23:16], q.tag);
      check_field(what, "ACCEPT_B type", second, second[15:14], q.kind);
      check_field(what, "ACCEPT_B source", second, second[13:8], q.src);
      check_field(what, "ACCEPT_B entry", second, second[7:3], q.entry);
      check_field(what, "ACCEPT_B bits 2:0", second, second[2:0], 0);
    endtask

    // DR-8. One request has every field at all ones, so a field cut short
    // shows. The other has alternating bits laid out so that the whole payload
    // alternates, so a field moved by one bit shows. Each is accepted at a
    // timestamp of its own pattern, which the bench sets by moving ts_base.
    // The first takes slot 0 on ring 0, the second slot 1 on ring 1.
    task accept_fields();
      localparam logic [47:0] ONES_TIME = 48'hFFFF_FFFF_FFFF;
      localparam logic [47:0] ALTERNATE_TIME = 48'hAAAA_AAAA_AAAA;
      tb_request ones;
      tb_request alternate;
      longint a;

      reg_expect(A_SLOT_BUSY, 32'd0, "SLOT_BUSY before the ACCEPT field test");
      a = cyc + 4;
      ts_base = ONES_TIME - 48'(a);
      ones = new_exact(a, 2'b11, 8'hFF, 5'h1F, 40'hFF_FFFF_FFFF, 6'h3F);
      plan_done(ones, a + 40);
      wait_cycles(8);
      a = cyc + 4;
      ts_base = ALTERNATE_TIME - 48'(a);
      alternate = new_exact(a, 2'b10, 8'hAA, 5'h15, 40'hAA_AAAA_AAAA, 6'h2A);
      plan_done(alternate, a + 24);
      settle();

      check_accept_pair(ones, ONES_TIME, 0, 0, "request with fields at all ones");
      check_accept_pair(alternate, ALTERNATE_TIME, 1, 1, "request with alternating bits");
      drain_all();
    endtask

    task test_rings();
      tb_request q[$];
      longint t0;
      int fill[NUM_RINGS];
      int target[NUM_RINGS];
      longint unread;
      logic [31:0] data;
      bit err;
      bit aborted;

      program_filter(match_all());
      for (int r = 0; r < NUM_RINGS; r++) begin
        expect_fill(r, 0);
        cfg_transfer(0, A_RING + 12'(4 * r + 1), 0, data, err, aborted);
        counted();
        if (!err)
          fail($sformatf("RING_DATA_LO[%0d] of an empty ring not answered with cfg_err", r));
      end
      check_irq();

      accept_fields();

      // DR-2: fill 511, then two slots of ring 0 waiting
      fill_alone(RING_DEPTH - 1, region_base[0]);
      expect_fill(0, RING_DEPTH - 1);
      t0 = cyc + 4;
      for (int i = 0; i < 5; i++) begin
        tb_request r = plan_simple(t0 + i, 0, 160, 150, -1, region_base[1] | 40'(i));
        for (int c = 0; c < 60; c++)
          r.add_code(t0 + i + 4 + 2 * c, 3'(1 + c % 7));
        q.push_back(r);
      end
      wait_cycles(40);
      expect_fill(0, RING_DEPTH);
      sb.ring_full(0, xfer_ack_cycle);
      wait_cycles(40);
      expect_fill(0, RING_DEPTH);
      reg_expect(A_SLOT_BUSY, 32'h01F, "SLOT_BUSY with five requests");
      check_irq();
      settle();
      expect_fill(0, RING_DEPTH);
      reg_expect(A_SLOT_BUSY, 32'h011, "SLOT_BUSY with two FINALs waiting for ring 0");
      quiet_check();

      round_robin_contest();
      round_robin_gap();

      // watermark and interrupt at known fills
      target[0] = 40;
      target[1] = 33;
      target[2] = 32;
      target[3] = 6;
      t0 = cyc + 4;
      for (int r = 0; r < NUM_RINGS; r++)
        void'(plan_filler(t0 + r, target[r], 4, region_base[2] | 40'(r)));
      settle();
      for (int r = 0; r < NUM_RINGS; r++)
        expect_fill(r, target[r]);
      reg_write(A_IRQ_EN, 32'hF);
      check_irq();
      foreach (target[i]) begin
        irq_write(A_WMARK, 32'(target[i]));
        wait_cycles(8);
        irq_write(A_WMARK, 32'(target[i] + 1));
        check_irq();
      end
      irq_write(A_WMARK, 32'd0);
      check_irq();
      irq_write(A_WMARK, 32'd1023);
      wait_cycles(8);
      irq_write(A_WMARK, 32'd256);
      for (int m = 0; m < 16; m++) begin
        irq_write(A_IRQ_EN, 32'(m));
        wait_cycles(pick.range(0, 8));
      end
      irq_write(A_WMARK, 32'(target[3]));
      for (int m = 0; m < 16; m++) begin
        irq_write(A_IRQ_EN, 32'(m));
        wait_cycles(pick.range(0, 8));
      end
      check_irq();
      irq_write(A_IRQ_EN, 32'h2);
      irq_write(A_WMARK, 32'(target[1]));
      check_irq();
      begin
        bit empty;
        ring_read(1, empty);
        check_irq();
        ring_read(0, empty);
        check_irq();
      end
      irq_expect = -1;

      // RING_DISCARD of rings 1 and 2, the others kept
      for (int r = 0; r < NUM_RINGS; r++)
        ring_fill(r, fill[r]);
      reg_write(A_CMD, 32'h600);
      sb.discard(1, fill[1]);
      sb.discard(2, fill[2]);
      expect_fill(1, 0);
      expect_fill(2, 0);
      expect_fill(0, fill[0]);
      expect_fill(3, fill[3]);
      for (int r = 1; r <= 2; r++) begin
        cfg_transfer(0, A_RING + 12'(4 * r + 1), 0, data, err, aborted);
        counted();
        if (!err)
          fail($sformatf("RING_DATA_LO[%0d] after RING_DISCARD not answered with cfg_err", r));
      end
      drain_all();
      unread = sb.unread_on('{0, 1, 1, 0});
      counted();
      if (unread != fill[1] + fill[2])
        fail($sformatf("RING_DISCARD dropped %0d records, but %0d records of rings 1 and 2 were never read",
                       fill[1] + fill[2], unread));
      reg_write(A_IRQ_EN, 32'h0);

      // the rings keep working after the discard
      traffic.accept_permille = 150;
      traffic.wait_max = 30;
      traffic.finish_max = 10;
      traffic.change_min = 20;
      traffic.change_max = 200;
      traffic_on = 1;
      wait_cycles(300);
      settle();
      quiet_check();
    endtask

    // CAUSE TRACKING
    task test_cause();
      filter_cfg_t f;
      tb_request r;
      tb_request s;
      longint a;
      int e;

      f = match_all();
      f.addr_match = 40'hAB_C000_0000;
      f.addr_mask = 40'hFF_F000_0000;
      program_filter(f);
      set_counting(1);
      traffic.accept_permille = 300;
      traffic.wait_min = 4;
      traffic.wait_max = 30;
      traffic.change_min = 100;
      traffic.change_max = 600;
      traffic.entry_lo = 8;
      traffic_on = 1;

      // runs, a STEP and a CAUSE in one cycle, the window closing at the column command
      a = cyc + 8;
      e = 3;
      while (entry_owner[0][e] != null)
        wait_cycles(1);
      r = new_exact(a, 2'b00, 8'hC1, 5'(e), 40'hAB_C000_0001, 6'h11);
      r.enqueue_cycle = a + 5;
      r.add_code(a + 5, 3'd3);
      r.add_code(a + 8, 3'd5);
      r.add_code(a + 9, 3'd1);
      r.add_code(a + 11, 3'd0);
      r.add_code(a + 12, 3'd7);
      r.add_code(a + 20, 3'd4);
      r.add_code(a + 21, 3'd6);
      plan_command(r, a + 8, 3'd0, 5'd9);
      plan_command(r, a + 14, 3'd1, 5'd9);
      plan_command(r, a + 20, 3'd2, 5'd9);
      plan_command(r, a + 24, 3'd6, 5'd9);
      plan_done(r, a + 45);
      // the entry is refilled after the column command with other codes
      wait_cycles(30);
      s = new_exact(cyc + 2, 2'b10, 8'hC2, 5'(e), 40'hAB_C000_0002, 6'h12);
      for (int c = 0; c < 10; c++)
        s.add_code(cyc + 6 + 2 * c, 3'(1 + c % 7));
      plan_command(s, cyc + 40, 3'd4, 5'd2);
      plan_done(s, cyc + 44);

      // no column command: the completion ends the window, with a change in that cycle
      a = cyc + 60;
      r = new_exact(a, 2'b01, 8'hC3, 5'(free_entry(1)), 40'hAB_C000_0003, 6'h13);
      r.add_code(a + 4, 3'd2);
      r.add_code(a + 10, 3'd3);
      r.add_code(a + 30, 3'd1);
      plan_done(r, a + 30);

      // an entry number above 23 reads code 0
      a = cyc + 62;
      r = new_exact(a, 2'b00, 8'hC4, 5'd29, 40'hAB_C000_0004, 6'h14);
      plan_command(r, a + 9, 3'd4, 5'd1);
      plan_done(r, a + 25);

      // a change in the column command's own cycle, and a write entry beside a busy read entry
      a = cyc + 64;
      e = free_entry(1);
      r = new_exact(a, 2'b11, 8'hC5, 5'(e), 40'hAB_C000_0005, 6'h15);
      r.add_code(a + 4, 3'd6);
      r.add_code(a + 12, 3'd2);
      plan_command(r, a + 12, 3'd5, 5'd4);
      plan_done(r, a + 20);
      wait_cycles(150);

      // five slots changing every cycle: the two on ring 0 lose records
      a = cyc + 8;
      for (int i = 0; i < 5; i++) begin
        r = plan_simple(a + i, i % 2, 90, 80, -1, 40'hAB_C000_0100 | 40'(i));
        for (int c = 0; c < 70; c++)
          r.add_code(a + i + 4 + c, 3'(1 + (c + i) % 7));
      end
      wait_cycles(150);

      // run overflow: one run past 65,535 cycles and one of exactly 65,535
      a = cyc + 8;
      r = new_exact(a, 2'b00, 8'hC6, 5'(free_entry(0)), 40'hAB_C000_0006, 6'h16);
      r.add_code(a + 4, 3'd5);
      r.add_code(a + 4 + RUN_MAX + 10, 3'd2);
      plan_command(r, a + 4 + RUN_MAX + 14, 3'd2, 5'd0);
      plan_done(r, a + 4 + RUN_MAX + 20);
      s = new_exact(a + 1, 2'b01, 8'hC7, 5'(free_entry(1)), 40'hAB_C000_0007, 6'h17);
      s.add_code(a + 5, 3'd6);
      s.add_code(a + 5 + RUN_MAX, 3'd1);
      plan_done(s, a + 5 + RUN_MAX + 3);
      r = new_exact(a + 2, 2'b00, 8'hC8, 5'(free_entry(0)), 40'hAB_C000_0008, 6'h18);
      r.add_code(a + 6, 3'd3);
      plan_done(r, a + 6 + RUN_MAX + 2);
      traffic.accept_permille = 20;
      wait_cycles(RUN_MAX + 40);
      traffic_on = 0;
      settle();
      quiet_check();
      check_used_bins();
    endtask

    // CAUSE COUNTERS
    task check_sums(logic [47:0] values[16], longint cycles, string what);
      for (int d = 0; d < 2; d++) begin
        longint sum = 0;
        for (int k = 0; k < 8; k++)
          sum += longint'(values[8 * d + k]);
        counted();
        if (sum != NUM_ENTRIES * cycles)
          fail($sformatf("%s: direction %0d counters add up to %0d, expected %0d x %0d cycles", what, d, sum,
                         NUM_ENTRIES, cycles));
      end
    endtask

    function void read_counters(output logic [47:0] values[16]);
      values = snap_values;
    endfunction

    task test_counters();
      logic [47:0] first[16];
      logic [47:0] second[16];
      logic [47:0] cycle_a;
      logic [47:0] cycle_b;
      logic [31:0] word;

      // nothing counts before CNT_EN
      take_snapshot(0, 1);
      read_counters(first);
      foreach (first[i]) begin
        counted();
        if (first[i] != 0)
          fail($sformatf("counter %0d is %0d before CNT_EN was set", i, first[i]));
      end
      counted();
      if (longint'(snap_cycle) > snap_hi - mc_release_cycle || longint'(snap_cycle) + 16 < snap_lo - mc_release_cycle)
        fail($sformatf("cycle counter %0d, but the snapshot came %0d to %0d cycles after the reset", snap_cycle,
                       snap_lo - mc_release_cycle, snap_hi - mc_release_cycle));

      traffic.accept_permille = 400;
      traffic.change_min = 50;
      traffic.change_max = 500;
      traffic.wait_max = 120;
      traffic_on = 1;
      wait_cycles(50);
      set_counting(1);
      wait_cycles(300);
      take_snapshot(0, 0);
      wait_cycles(pick.range(50, 300));
      take_snapshot(0, 0);

      // snapshot-and-clear loses no cycle
      take_snapshot(1, 0);
      cycle_a = snap_cycle;
      for (int i = 0; i < 4; i++) begin
        wait_cycles(pick.range(0, 200));
        take_snapshot(1, 0);
        cycle_b = snap_cycle;
        read_counters(second);
        check_sums(second, longint'(cycle_b - cycle_a), "snapshot after SNAPSHOT_CLEAR");
        cycle_a = cycle_b;
      end
      take_snapshot(0, 0);
      read_counters(first);
      check_sums(first, longint'(snap_cycle - cycle_a), "snapshot without clear");

      // CNT_EN off holds every counter
      set_counting(0);
      wait_cycles(20);
      take_snapshot(0, 0);
      read_counters(first);
      wait_cycles(200);
      take_snapshot(0, 0);
      read_counters(second);
      foreach (first[i]) begin
        counted();
        if (first[i] != second[i])
          fail($sformatf("counter %0d moved from %0d to %0d with CNT_EN clear", i, first[i], second[i]));
      end
      set_counting(1);
      wait_cycles(150);
      take_snapshot(0, 0);
      set_counting(0);
      set_counting(1);
      take_snapshot(1, 0);
      wait_cycles(100);
      take_snapshot(0, 0);

      // both snapshot bits in one write act as SNAPSHOT_CLEAR
      take_snapshot(1, 0, 1);
      cycle_a = snap_cycle;
      wait_cycles(pick.range(0, 100));
      take_snapshot(0, 0);
      read_counters(first);
      check_sums(first, longint'(snap_cycle - cycle_a), "snapshot after SNAPSHOT with SNAPSHOT_CLEAR");

      // a low word read is not torn by a later snapshot
      reg_read(A_CNT_SNAP, word);
      reg_write(A_CMD, CMD_SNAPSHOT);
      reg_expect(A_CNT_SNAP + 1, 32'd0, "CNT_SNAP_HI after a later snapshot");
      take_snapshot(1, 0);
      traffic_on = 0;
      settle();
      quiet_check();
    endtask
    // HISTOGRAMS
    // Requests of one latency presented back to back: accepts at the given
    // cycles, completions the latency later. Entries above 23 hold no queue entry.
    task plan_latency_burst(longint first, int count, int spacing, bit dir, int latency,
                                      int alternate = 0);
      for (int i = 0; i < count; i++) begin
        tb_request q;
        int tag;
        longint a;
        int l;
        l = latency;
        a = first + i * spacing;
        if (alternate != 0) begin
          l = (i % 2 == 0) ? latency : latency + alternate;
          a = first + i - l;
        end
        tag = free_tag(128, 255);
        q = new_exact(a, {1'b0, dir}, 8'(tag), 5'(24 + i % 8), region_base[0] | 40'(i), 6'(i));
        plan_done(q, a + l);
      end
    endtask

    task check_zero_bins(int dir, int first, int last, bit high);
      logic [31:0] data;
      for (int b = first; b <= last; b++) begin
        reg_read((dir ? A_HIST_WR : A_HIST_RD) + 12'(2 * b), data);
        counted();
        if (data != 0)
          fail($sformatf("%s histogram bin %0d reads %0d, expected 0", dir ? "write" : "read", b, data));
        if (high) begin
          reg_read((dir ? A_HIST_WR : A_HIST_RD) + 12'(2 * b + 1), data);
          counted();
          if (data != 0)
            fail($sformatf("%s histogram bin %0d high word reads %08h, expected 0", dir ? "write" : "read", b, data));
        end
      end
    endtask

    task test_hist();
      int latencies[10] = '{4, 40, 63, 64, 79, 80, 655, 1071, 1072, 1500};
      longint t0;
      logic [31:0] low;
      logic [31:0] high;

      program_filter(match_all());

      // bin function, both directions
      t0 = cyc + 4;
      foreach (latencies[i]) begin
        void'(plan_simple(t0 + 2 * i, 0, latencies[i], 0, -1, region_base[0] | 40'(i)));
        void'(plan_simple(t0 + 2 * i + 1, 1, latencies[i], (latencies[i] > 10) ? 5 : 0, -1, region_base[1] | 40'(i)));
      end
      settle();
      check_used_bins();
      check_zero_bins(0, 0, 3, 1);
      check_zero_bins(1, 101, 104, 1);

      // DR-5: every bin reads 0 from the first cycles after a reset
      mc_reset_pulse(16);
      wait_mc_out_of_reset();
      for (int d = 0; d < 2; d++)
        check_zero_bins(d, 0, HIST_BINS - 1, 0);
      check_zero_bins(0, 100, 101, 1);
      program_filter(match_all());
      drain_all();

      // DR-9: one bin at spacings of 1 to 4 cycles, then 24 back to back, per direction
      for (int d = 0; d < 2; d++) begin
        for (int spacing = 1; spacing <= 4; spacing++) begin
          plan_latency_burst(cyc + 4, 6, spacing, d, 4 + spacing);
          wait_cycles(40);
        end
        plan_latency_burst(cyc + 4, 24, 1, d, 4);
        wait_cycles(60);
        // two bins alternating in consecutive cycles
        plan_latency_burst(cyc + 12, 20, 1, d, 4, 2);
        wait_cycles(60);
        counted();
        if (done_run_max[d] < 20)
          fail($sformatf("bench: only %0d sampled %s completions in consecutive cycles", done_run_max[d],
                         d ? "write" : "read"));
      end
      settle();
      drain_all();
      check_used_bins();

      // DR-5: completions in every cycle around a clear of the read histogram.
      // Runs of 31 keep the scheduler's free cycles away from the clear's effect.
      plan_latency_burst(cyc + 40, 11, 1, 0, 5);
      plan_latency_burst(cyc + 52, 31, 1, 0, 5);
      plan_latency_burst(cyc + 84, 31, 1, 0, 5);
      plan_latency_burst(cyc + 116, 17, 1, 0, 5);
      wait_cycles(60);
      clear_hist(1, 0);
      wait_cycles(80);
      settle();
      drain_all();
      check_used_bins();
      check_bin(1, 4);

      // DR-10: low word, update, high word
      plan_latency_burst(cyc + 4, 3, 3, 0, 7);
      wait_cycles(30);
      reg_read(A_HIST_RD + 12'(2 * 7), low);
      plan_latency_burst(cyc + 4, 3, 3, 0, 7);
      wait_cycles(30);
      reg_read(A_HIST_RD + 12'(2 * 7 + 1), high);
      counted();
      if (high != 0)
        fail($sformatf("HIST_RD_HI[7] reads %08h after an update, expected the held 0", high));
      check_bin(0, 7);

      // reads while the same bin is updated
      plan_latency_burst(cyc + 4, 31, 1, 1, 9);
      plan_latency_burst(cyc + 36, 29, 1, 1, 9);
      for (int i = 0; i < 4; i++)
        check_bin_low(1, 9);
      settle();
      drain_all();
      check_bin(1, 9);

      // both histograms cleared by one command
      clear_hist(1, 1);
      check_used_bins();
      quiet_check();
    endtask

    // REGISTERS
    typedef struct {
      logic [11:0] addr;
      logic [31:0] mask;
      logic [31:0] value;
    } rw_reg_t;

    rw_reg_t rw_regs[$];

    function void add_rw(logic [11:0] addr, logic [31:0] mask, logic [31:0] value);
      rw_reg_t r;
      r.addr = addr;
      r.mask = mask;
      r.value = value;
      rw_regs.push_back(r);
    endfunction

    task check_rw(string when);
      foreach (rw_regs[i])
        reg_expect(rw_regs[i].addr, rw_regs[i].value, $sformatf("RW register %03h %s", rw_regs[i].addr, when));
    endtask

    task write_rw(int i, logic [31:0] data);
      if (rw_regs[i].addr == A_FILT_CTRL) begin
        filter_cfg_t f = '0;
        f.sample_en = data[0];
        f.match_en = data[1];
        f.random_en = data[2];
        f.type_en = data[7:4];
        f.addr_match = {rw_regs[2].value[7:0], rw_regs[1].value};
        f.addr_mask = {rw_regs[4].value[7:0], rw_regs[3].value};
        f.src_match = rw_regs[5].value[5:0];
        f.src_mask = rw_regs[5].value[13:8];
        f.intv_base = rw_regs[6].value[15:0];
        f.intv_mask = rw_regs[6].value[31:16];
        f.seed = rw_regs[7].value;
        filter_hook = 1;
        filter_hook_cfg = f;
      end
      if (rw_regs[i].addr == A_CTRL && (data[0] != ctrl_value[0])) begin
        reg_write(A_CTRL, data);
        counts.toggle(data[0], xfer_req_cycle - 8, xfer_ack_cycle + 2);
        ctrl_value = {31'd0, data[0]};
      end else begin
        reg_write(rw_regs[i].addr, data);
      end
      filter_hook = 0;
      rw_regs[i].value = data & rw_regs[i].mask;
    endtask

    task test_regs();
      logic [11:0] read_only[$];
      logic [11:0] unmapped[$];
      logic [31:0] data;
      logic [63:0] record_a;
      int fill;
      bit err;
      bit aborted;

      check_reset_values();

      add_rw(A_FILT_CTRL, 32'h0000_00F7, 32'd0);
      add_rw(A_MATCH_LO, 32'hFFFF_FFFF, 32'd0);
      add_rw(A_MATCH_HI, 32'h0000_00FF, 32'd0);
      add_rw(A_MASK_LO, 32'hFFFF_FFFF, 32'd0);
      add_rw(A_MASK_HI, 32'h0000_00FF, 32'd0);
      add_rw(A_FILT_SRC, 32'h0000_3F3F, 32'd0);
      add_rw(A_INTERVAL, 32'hFFFF_FFFF, 32'd0);
      add_rw(A_SEED, 32'hFFFF_FFFF, 32'd0);
      add_rw(A_CTRL, 32'h0000_0001, 32'd0);
      add_rw(A_IRQ_EN, 32'h0000_000F, 32'd0);
      add_rw(A_WMARK, 32'h0000_03FF, 32'd256);
      irq_expect = -1;

      // every RW register: all ones, a pattern, zero
      for (int i = 1; i < rw_regs.size(); i++) begin
        write_rw(i, 32'hFFFF_FFFF);
        reg_expect(rw_regs[i].addr, rw_regs[i].value, "RW register after all ones");
        write_rw(i, 32'(pick.next()));
        reg_expect(rw_regs[i].addr, rw_regs[i].value, "RW register after a pattern");
      end
      write_rw(0, 32'hFFFF_FFFF);
      reg_expect(A_FILT_CTRL, 32'hF7, "FILT_CTRL after all ones");
      write_rw(0, 32'h0000_0000);
      check_rw("after the first pass");

      // read-only registers answer writes with cfg_err and keep their value
      read_only = '{A_ID, A_INFO, A_IRQ_STATUS, A_SLOT_BUSY, A_NOSLOT, A_SAMPLED, A_SLOT_LOSS,
                    A_SLOT_LOSS + 12'(NUM_SLOTS - 1), A_SLOT_LOSS + 12'd15, A_RING, A_RING + 12'd1, A_RING + 12'd2,
                    A_RING + 12'd13, A_CNT_SNAP, A_CNT_SNAP + 12'd31, A_CYCLE_SNAP, A_CYCLE_SNAP + 12'd1,
                    A_RING_WRITES, A_RING_WRITES + 12'd3, A_HIST_RD, A_HIST_RD + 12'd255, A_HIST_WR + 12'd1,
                    A_HIST_WR + 12'd200};
      foreach (read_only[i])
        expect_error(1, read_only[i], 32'(pick.next()));
      reg_expect(A_ID, ID_VALUE, "ID after a write");
      reg_expect(A_INFO, INFO_VALUE, "INFO after a write");
      check_rw("after writes to read-only registers");

      // unmapped addresses
      unmapped = '{12'h007, 12'h00B, 12'h00C, 12'h00F, 12'h018, 12'h01F, 12'h030, 12'h03F, 12'h043, 12'h047, 12'h04F, 12'h050,
                   12'h07F, 12'h0A2, 12'h0A3, 12'h0A8, 12'h0C0, 12'h0FF, 12'h300, 12'h5A5, 12'h7FF, 12'hFFF};
      foreach (unmapped[i]) begin
        expect_error(0, unmapped[i], 0);
        expect_error(1, unmapped[i], 32'hFFFF_FFFF);
      end
      check_rw("after accesses to unmapped addresses");
      reg_expect(A_CMD, 32'd0, "CMD");
      reg_write(A_CMD, 32'd0);

      // random mix of mapped and unmapped accesses
      for (int n = 0; n < 120; n++) begin
        int i = pick.below(rw_regs.size());
        case (pick.below(4))
          0: write_rw(i, 32'(pick.next()));
          1: reg_expect(rw_regs[i].addr, rw_regs[i].value, "RW register in the random mix");
          2: expect_error(pick.below(2), unmapped[pick.below(unmapped.size())], 32'(pick.next()));
          default: expect_error(1, read_only[pick.below(read_only.size())], 32'(pick.next()));
        endcase
      end
      check_rw("after the random mix");

      // one hold register behind every high word
      for (int i = 0; i < rw_regs.size(); i++)
        if (rw_regs[i].addr != A_WMARK)
          write_rw(i, 32'd0);
      write_rw(rw_regs.size() - 1, 32'd256);
      program_filter(match_all());
      void'(plan_simple(cyc + 4, 1, 20, 10, -1, 40'hFE_DCBA_9876));
      settle();
      expect_fill(0, 4);
      // a write to a ring data address removes nothing
      expect_error(1, A_RING + 12'd1, 32'd0);
      expect_fill(0, 4);
      reg_read(A_RING + 12'd1, data);
      record_a[31:0] = data;
      reg_read(A_HIST_RD + 12'd1, data);
      record_a[63:32] = data;
      reg_expect(A_RING + 12'd2, record_a[63:32], "RING_DATA_HI after another high word");
      reg_expect(A_CNT_SNAP + 12'd7, record_a[63:32], "CNT_SNAP_HI[3] after RING_DATA_LO");
      reg_expect(A_CYCLE_SNAP + 12'd1, record_a[63:32], "CYCLE_SNAP_HI after RING_DATA_LO");
      reg_expect(A_HIST_RD + 12'd9, record_a[63:32], "HIST_RD_HI[4] after other high words");
      reg_expect(A_RING + 12'd2, record_a[63:32], "RING_DATA_HI after other high words");
      sb.record(0, record_a, xfer_req_cycle, xfer_ack_cycle);
      reg_read(A_HIST_WR + 12'(2 * 20), data);
      counted();
      if (data != 1)
        fail($sformatf("HIST_WR_LO[20] reads %0d, expected 1", data));
      reg_expect(A_RING + 12'd2, 32'd0, "RING_DATA_HI after a histogram low word");
      reg_expect(A_CYCLE_SNAP + 12'd1, 32'd0, "CYCLE_SNAP_HI after a histogram low word");
      // A 48-bit value fills the hold with zeros above bit 47.
      reg_write(A_CMD, CMD_SNAPSHOT);
      reg_read(A_CYCLE_SNAP, data);
      reg_expect(A_HIST_WR + 12'd1, 32'd0, "HIST_WR_HI after CYCLE_SNAP_LO");
      begin
        bit empty;
        ring_read(0, empty);
      end
      reg_read(A_CNT_SNAP, data);
      reg_expect(A_RING + 12'd2, 32'd0, "RING_DATA_HI after CNT_SNAP_LO");
      expect_fill(0, 2);
      drain_all();

      // interrupt from one ring
      void'(plan_simple(cyc + 4, 0, 12, 0, -1, 40'h01_0000_0000));
      settle();
      ring_fill(0, fill);
      reg_write(A_WMARK, 32'(fill));
      reg_write(A_IRQ_EN, 32'h1);
      check_irq();
      irq_write(A_IRQ_EN, 32'hE);
      wait_cycles(6);
      irq_write(A_IRQ_EN, 32'h1);
      wait_cycles(6);
      irq_write(A_WMARK, 32'(fill + 1));
      wait_cycles(6);
      irq_write(A_WMARK, 32'(fill));
      check_irq();
      begin
        bit empty;
        ring_read(0, empty);
      end
      check_irq();
      reg_write(A_IRQ_EN, 32'h0);
      reg_write(A_WMARK, 32'd256);
      quiet_check();
    endtask
    // MC_CLK RESET
    // Starts a transfer and asserts mc_rst_n a given number of mc_clk cycles
    // after cfg_req rises; returns the transfer's answer.
    task transfer_under_mc_reset(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                                 input int offset, input int length, output logic [31:0] rdata,
                                 output bit err);
      bit aborted;
      arm_mc_reset(offset, length, 1);
      cfg_transfer(write, addr, wdata, rdata, err, aborted);
      while (mc_pulse_busy)
        @(posedge bus.mc_clk);
      wait_mc_out_of_reset();
    endtask

    // Outcome counts live in an array: held in plain variables across this
    // loop, Verilator 5.046 folds them to their values before the loop.
    int outcomes[4];

    function void set_limit(int cycles);
      cfg_limit = cycles;
    endfunction

    task test_reset_mc();
      logic [31:0] data;
      bit err;

      set_limit(80);
      foreach (outcomes[i])
        outcomes[i] = 0;

      // a read and a write with the reset asserted in each mc_clk cycle of the transfer
      for (int offset = 0; offset < 48; offset++) begin
        reg_write(A_WMARK, 32'h1A5);
        transfer_under_mc_reset(0, A_WMARK, 0, offset, 16, data, err);
        counted();
        if (err) begin
          outcomes[1]++;
          if (data != 0)
            fail($sformatf("read with mc_rst_n at offset %0d: cfg_err with data %08h", offset, data));
        end else begin
          outcomes[0]++;
          if (data != 32'h1A5)
            fail($sformatf("read with mc_rst_n at offset %0d returned %08h, expected 1a5", offset, data));
        end
        cfg_no_gap = 1;
        reg_expect(A_WMARK, 32'd256, "RING_WMARK in the first transfer after an mc_clk reset");

        transfer_under_mc_reset(1, A_WMARK, 32'h0C3, offset, 16 + offset % 3, data, err);
        outcomes[err ? 3 : 2]++;
        reg_expect(A_WMARK, 32'd256, "RING_WMARK after a write that met an mc_clk reset");
        transfer_under_mc_reset(1, A_CTRL, 32'h1, offset, 16, data, err);
        reg_expect(A_CTRL, 32'd0, "CTRL after a write that met an mc_clk reset");
      end
      $display("reset sweep: reads %0d acknowledged, %0d errors; writes %0d acknowledged, %0d errors",
               outcomes[0], outcomes[1], outcomes[2], outcomes[3]);
      counted();
      if (outcomes[0] == 0 || outcomes[1] == 0 || outcomes[2] == 0 || outcomes[3] == 0)
        fail("bench: the reset sweep did not reach both outcomes");
      set_limit(16);

      // reads raised around the end of a reset: cfg_err or the reset value, never a hang
      outcomes[0] = 0;
      outcomes[1] = 0;
      for (int start = 8; start <= 26; start++) begin
        logic [31:0] value;
        bit error;
        bit aborted;
        reg_write(A_WMARK, 32'h1A5);
        arm_mc_reset(0, 16, 0);
        while (bus.mc_rst_n)
          @(negedge bus.mc_clk);
        repeat (start)
          @(negedge bus.mc_clk);
        cfg_no_gap = 1;
        cfg_transfer(0, A_WMARK, 0, value, error, aborted);
        counted();
        if (error ? value != 0 : value != 32'd256)
          fail($sformatf("read raised %0d cycles into a 16-cycle reset: cfg_err %0d, data %08h", start, error, value));
        outcomes[error ? 1 : 0]++;
        while (mc_pulse_busy)
          @(posedge bus.mc_clk);
        wait_mc_out_of_reset();
        reg_expect(A_WMARK, 32'd256, "RING_WMARK after a read around the end of a reset");
      end
      $display("reads around the release: %0d answered, %0d errors", outcomes[0], outcomes[1]);
      counted();
      if (outcomes[0] == 0 || outcomes[1] == 0)
        fail("bench: the reads around the release did not reach both outcomes");

      // longer resets
      for (int i = 0; i < 3; i++) begin
        mc_reset_pulse(17 + 40 * i);
        wait_mc_out_of_reset();
        reg_expect(A_WMARK, 32'd256, "RING_WMARK after a longer mc_clk reset");
      end

      // reset in mid-traffic, then traffic again
      program_filter(match_all());
      set_counting(1);
      reg_write(A_IRQ_EN, 32'hF);
      reg_write(A_WMARK, 32'd4);
      irq_expect = -1;
      traffic.accept_permille = 150;
      traffic.wait_min = 20;
      traffic.wait_max = 120;
      traffic.change_min = 200;
      traffic.change_max = 600;
      traffic_on = 1;
      wait_cycles(400);
      begin
        bit empty;
        ring_read(1, empty);
      end
      mc_reset_pulse(16);
      wait_mc_out_of_reset();
      check_reset_values();
      check_zero_bins(0, 0, 31, 0);
      check_zero_bins(1, 0, 31, 0);
      take_snapshot(0, 1);
      check_irq();
      program_filter(match_all());
      set_counting(1);
      wait_cycles(400);
      settle();
      quiet_check();
      check_used_bins();
    endtask

    // CFG_CLK RESET
    task transfer_under_cfg_reset(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                                  input int offset, input int length);
      logic [31:0] rdata;
      bit err;
      bit aborted;
      arm_cfg_reset(offset, length, 1);
      cfg_transfer(write, addr, wdata, rdata, err, aborted);
      while (cfg_pulse_busy)
        @(posedge bus.cfg_clk);
      wait_cfg_out_of_reset();
    endtask

    task test_reset_cfg();
      logic [31:0] data;
      logic [31:0] old_value;
      logic [31:0] new_value;
      int old_seen;
      int new_seen;

      cfg_limit = 40;
      reg_write(A_SEED, 32'h1357_9BDF);
      reg_write(A_MATCH_LO, 32'h0246_8ACE);
      reg_write(A_IRQ_EN, 32'h0);
      old_seen = 0;
      new_seen = 0;

      // a write cut by cfg_rst_n in each cfg_clk cycle: old or new value, nothing else touched
      for (int offset = 0; offset < 14; offset++) begin
        old_value = {22'd0, 10'(100 + offset)};
        new_value = {22'd0, 10'(600 + offset)};
        reg_write(A_WMARK, old_value);
        transfer_under_cfg_reset(1, A_WMARK, new_value, offset, 4 + offset % 2);
        cfg_no_gap = 1;
        reg_read(A_WMARK, data);
        counted();
        if (data == old_value)
          old_seen++;
        else if (data == new_value)
          new_seen++;
        else
          fail($sformatf("RING_WMARK is %08h after a write cut by cfg_rst_n at offset %0d, expected %0h or %0h",
                         data, offset, old_value, new_value));
        reg_expect(A_SEED, 32'h1357_9BDF, "FILT_SEED after a cut write to RING_WMARK");
        reg_expect(A_MATCH_LO, 32'h0246_8ACE, "FILT_ADDR_MATCH_LO after a cut write to RING_WMARK");
        reg_expect(A_CTRL, 32'd0, "CTRL after a cut write to RING_WMARK");
      end
      $display("cfg reset sweep: %0d old values, %0d new values", old_seen, new_seen);

      // cfg_rst_n alone during traffic: the trace goes on
      program_filter(match_all());
      set_counting(1);
      traffic.accept_permille = 300;
      traffic.wait_max = 60;
      traffic_on = 1;
      wait_cycles(200);
      cfg_reset_pulse(4);
      wait_cfg_out_of_reset();
      reg_expect(A_CTRL, 32'd1, "CTRL after a cfg_clk reset");
      wait_cycles(100);
      cfg_reset_pulse(9);
      wait_cfg_out_of_reset();
      reg_expect(A_FILT_CTRL, 32'hF3, "FILT_CTRL after a cfg_clk reset");
      traffic_on = 0;
      settle();
      quiet_check();

      // both resets: together, overlapping either way, and back to back
      for (int order = 0; order < 4; order++) begin
        program_filter(match_all());
        traffic_on = 1;
        wait_cycles(100);
        // 0 together, 1 mc_clk first, 2 cfg_clk first, 3 cfg_clk then mc_clk without overlap
        arm_mc_reset((order == 2) ? 6 : (order == 3) ? 30 : 0, 16 + 4 * (order % 2), 0);
        arm_cfg_reset((order == 1) ? 3 : 0, 4 + order, 0);
        while (mc_pulse_busy || cfg_pulse_busy)
          @(posedge bus.mc_clk);
        wait_mc_out_of_reset();
        wait_cfg_out_of_reset();
        cfg_no_gap = 1;
        reg_expect(A_WMARK, 32'd256, "RING_WMARK after both resets");
        reg_expect(A_CTRL, 32'd0, "CTRL after both resets");
        check_reset_values();
        traffic_on = 0;
        settle();
      end
      program_filter(match_all());
      traffic_on = 1;
      wait_cycles(300);
      settle();
      cut_histogram_reads();
      quiet_check();
    endtask

    // CFG_CLK RESET DURING A LONG ACCESS
    // A histogram read takes the read port only in a cycle without a
    // completion of its direction, so a run of 31 completions keeps it
    // executing on the mc_clk side for several cfg_clk cycles. cfg_rst_n is
    // asserted in each cfg_clk cycle of such a read, and the first transfer
    // after the release must be answered normally.
    task cut_histogram_reads();
      outcomes[0] = 0;
      for (int offset = 0; offset < 12; offset++) begin
        logic [31:0] value;
        bit error;
        bit aborted;
        plan_latency_burst(cyc + 4, 31, 1, 0, 5);
        wait_cycles(12);
        cfg_no_gap = 1;
        arm_cfg_reset(offset, 4, 1);
        cfg_transfer(0, A_HIST_RD + 12'(2 * 5), 0, value, error, aborted);
        outcomes[0] += aborted;
        while (cfg_pulse_busy)
          @(posedge bus.cfg_clk);
        wait_cfg_out_of_reset();
        cfg_no_gap = 1;
        reg_expect(A_WMARK, wmark_value, "RING_WMARK in the first transfer after a histogram read cut by cfg_rst_n");
        wait_cycles(40);
      end
      $display("histogram reads under cfg_rst_n: %0d of 12 cut", outcomes[0]);
      counted();
      if (outcomes[0] == 0 || outcomes[0] == 12)
        fail("bench: the histogram read sweep did not reach both outcomes");
      settle();
      check_bin(0, 5);
    endtask

    // POWER-UP
    // Mainly for runs from random flop and memory values: every register and
    // bin reads its reset value, and the block then traces normally.
    task test_power_up();
      check_reset_values();
      check_zero_bins(0, 0, HIST_BINS - 1, 0);
      check_zero_bins(1, 0, HIST_BINS - 1, 0);
      program_filter(match_all());
      set_counting(1);
      traffic_on = 1;
      wait_cycles(100);
      settle();
      quiet_check();
      check_used_bins();
    endtask

    // RANDOM
    task test_random();
      filter_cfg_t f;
      int steps;
      traffic.accept_permille = pick.range(80, 200);
      traffic.write_permille = pick.range(200, 700);
      traffic.wait_min = 4;
      traffic.wait_max = pick.range(20, 150);
      traffic.finish_max = pick.range(5, 60);
      traffic.change_min = pick.range(0, 100);
      traffic.change_max = pick.range(100, 800);
      traffic.extra_max = pick.range(0, 4);
      traffic.tag_lo = 0;
      traffic.tag_hi = 255;
      f = match_all();
      f.random_en = pick.below(2);
      f.addr_match = region_base[pick.below(4)];
      f.addr_mask = 40'hFF_FFF0_0000;
      f.type_en = 4'(pick.range(1, 15));
      f.intv_base = 16'(pick.below(4));
      f.intv_mask = 16'(pick.below(8));
      f.seed = 32'(pick.next());
      program_filter(f);
      set_counting(1);
      traffic_on = 1;
      steps = 30;
      for (int n = 0; n < steps; n++) begin
        case (pick.below(8))
          0: take_snapshot(pick.below(2), 0);
          1: check_bin_low(pick.below(2), pick.below(HIST_BINS));
          2: begin
            f.addr_match = region_base[pick.below(4)];
            f.random_en = pick.below(2);
            f.type_en = 4'(pick.range(1, 15));
            program_filter(f);
          end
          3: begin
            if (counts.toggle_lo.size() >= 2)
              take_snapshot(0, 0);
            set_counting(pick.below(4) != 0);
          end
          4: begin
            reg_write(A_WMARK, 32'(pick.below(40)));
            reg_write(A_IRQ_EN, 32'(pick.below(16)));
            irq_expect = -1;
          end
          default: begin
            int r = pick.below(NUM_RINGS);
            for (int i = 0; i < 8; i++) begin
              bit empty;
              ring_read(r, empty);
            end
          end
        endcase
        wait_cycles(pick.range(0, 100));
      end
      traffic_on = 0;
      settle();
      quiet_check();
      check_used_bins();
    endtask

    // MAIN
    task run();
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      rng = new(seed * 7919 + 17);
      pick = new(seed * 104729 + 3);
      ts_base = 48'h8000_0000_0000 | 48'(pick.next());
      traffic = default_traffic();
      foreach (region_base[i])
        region_base[i] = 40'(pick.next()) & ~40'hF_FFFF;
      filter = new();
      sb = new();
      hist = new();
      counts = new();
      foreach (tag_busy[t])
        tag_busy[t] = 0;
      foreach (entry_owner[d, e])
        entry_owner[d][e] = null;
      foreach (loss_base[s])
        loss_base[s] = 0;
      done_last[0] = -10;
      done_last[1] = -10;
      done_run_max[0] = 0;
      done_run_max[1] = 0;
      done_run[0] = 0;
      done_run[1] = 0;
      cur_accept = null;
      cur_command = null;
      cur_done[0] = null;
      cur_done[1] = null;
      error_count = 0;
      check_count = 0;

      // Both resets from the start, at their minimum length but in the reset
      // tests. The pins start high and fall just after time 0: a pin low from
      // the start gives the synchronizers no falling edge, so from random
      // values their asynchronous clear would wait for the first clock edge.
      #0.1;
      bus.mc_rst_n = 1'b0;
      bus.cfg_rst_n = 1'b0;
      repeat (16 + ((test_name == "reset_mc") ? 7 : 0))
        @(negedge bus.mc_clk);
      bus.mc_rst_n = 1'b1;
      repeat (1 + ((test_name == "reset_cfg") ? 3 : 0))
        @(negedge bus.cfg_clk);
      bus.cfg_rst_n = 1'b1;
      wait_mc_out_of_reset();
      wait_cfg_out_of_reset();

      // Accepts from the first cycle after the release: the filter starts
      // disabled, so none may be flagged whatever state the flops started in.
      traffic_on = 1;
      wait_cycles(48);
      traffic_on = 0;
      check_slot_count();

      case (test_name)
        "power_up": test_power_up();
        "workload": test_workload();
        "filter": test_filter();
        "slots": test_slots();
        "rings": test_rings();
        "cause": test_cause();
        "counters": test_counters();
        "hist": test_hist();
        "regs": test_regs();
        "reset_mc": test_reset_mc();
        "reset_cfg": test_reset_cfg();
        "random": test_random();
        default: fail($sformatf("unknown test '%s'", test_name));
      endcase

      finished = 1;
      $display("checks %0d, errors %0d, cycles %0d, transfers %0d averaging %0d cycles", check_count, error_count,
               cyc, transfers, (transfers > 0) ? transfer_cycles / transfers : 0);
      $display("FIGURE cycles %0d", cyc);
      if (error_count == 0 && check_count >= 100)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
    endtask

    function new(virtual trc_bus bus);
      this.bus = bus;
    endfunction
  endclass

endpackage
