package trc_model_pkg;

  // SIZES
  // The slot count follows the design's package, from 8 to 16 slots.
  localparam int NUM_SLOTS = trc_pkg::NUM_SLOTS;
  localparam int NUM_RINGS = 4;
  localparam int RING_DEPTH = 512;
  localparam int NUM_ENTRIES = 24;
  localparam int HIST_BINS = 128;
  localparam int RUN_MAX = 65535;
  localparam int LATENCY_MAX = (1 << 20) - 1;

  // A completed slot whose ring is not full drains its queue and FINAL within
  // this many cycles. Five records at one grant in NUM_SLOTS cycles each (16
  // at most), plus room for the design's pipeline.
  localparam int DRAIN_CYCLES = 128;

  // Completions this close to a histogram read or clear may or may not be in it.
  localparam int HIST_MARGIN = 12;

  // A record that is not dropped is in its slot queue, or its FINAL waits in
  // the slot, at most this many cycles after its event. The order check takes
  // a slot as waiting only from then on.
  localparam int RECORD_SLACK = 32;

  // RECORD KINDS
  localparam logic [2:0] KIND_ACCEPT_A = 3'd0;
  localparam logic [2:0] KIND_ACCEPT_B = 3'd1;
  localparam logic [2:0] KIND_STEP = 3'd2;
  localparam logic [2:0] KIND_CAUSE = 3'd3;
  localparam logic [2:0] KIND_FINAL = 3'd4;

  // CHECK ACCOUNTING
  int unsigned error_count = 0;
  int unsigned check_count = 0;
  int unsigned error_print_limit = 60;

  function automatic void fail(string text);
    error_count++;
    if (error_count <= error_print_limit)
      $error("%s", text);
    else if (error_count == error_print_limit + 1)
      $display("note: further mismatch messages are suppressed");
  endfunction

  function automatic void counted();
    check_count++;
  endfunction

  // RECORDS
  function automatic logic [63:0] accept_a_record(logic [47:0] ts, logic [39:0] addr);
    return {KIND_ACCEPT_A, 4'd0, 1'b0, ts[15:0], addr};
  endfunction

  function automatic logic [63:0] accept_b_record(logic [47:0] ts, logic [7:0] tag, logic [1:0] kind,
                                                  logic [5:0] src, logic [4:0] entry);
    return {KIND_ACCEPT_B, 4'd0, 1'b0, ts[47:16], tag, kind, src, entry, 3'd0};
  endfunction

  function automatic logic [63:0] step_record(logic [47:0] ts, logic [7:0] tag, logic [2:0] op,
                                              logic [4:0] bank, longint delta);
    logic [19:0] field;
    field = (delta > LATENCY_MAX) ? 20'hFFFFF : 20'(delta);
    return {KIND_STEP, 4'd0, 1'b0, ts[15:0], tag, op, bank, field, 4'd0};
  endfunction

  function automatic logic [63:0] cause_record(logic [47:0] ts, logic [7:0] tag, logic [2:0] old_code,
                                               logic [2:0] new_code, int length);
    return {KIND_CAUSE, 4'd0, 1'b0, ts[15:0], tag, old_code, new_code, 16'(length), 10'd0};
  endfunction

  function automatic logic [63:0] final_record(logic [47:0] ts, logic [2:0] code, int length,
                                               logic dir, longint latency);
    logic [19:0] field;
    field = (latency > LATENCY_MAX) ? 20'hFFFFF : 20'(latency);
    return {KIND_FINAL, 4'd0, 1'b0, ts[15:0], code, 16'(length), dir, field};
  endfunction

  function automatic string kind_name(logic [2:0] kind);
    case (kind)
      KIND_ACCEPT_A: return "ACCEPT_A";
      KIND_ACCEPT_B: return "ACCEPT_B";
      KIND_STEP: return "STEP";
      KIND_CAUSE: return "CAUSE";
      KIND_FINAL: return "FINAL";
      default: return "BAD_KIND";
    endcase
  endfunction

  function automatic string record_text(logic [63:0] rec);
    return $sformatf("%s slot %0d loss %0d payload %014h", kind_name(rec[63:61]), rec[60:57], rec[56],
                     rec[55:0]);
  endfunction

  // Kind and payload; slot and loss are judged on their own.
  function automatic bit same_record(logic [63:0] a, logic [63:0] b);
    return a[63:61] == b[63:61] && a[55:0] == b[55:0];
  endfunction

  function automatic int hist_bin(longint latency);
    if (latency < 64)
      return int'(latency);
    if (latency < 1072)
      return 64 + int'((latency - 64) >> 4);
    return 127;
  endfunction

  function automatic logic [31:0] lfsr_step(logic [31:0] value);
    return (value >> 1) ^ (value[0] ? 32'h8020_0003 : 32'h0);
  endfunction

  function automatic bit column_command(logic [2:0] op);
    return op >= 3'd2 && op <= 3'd5;
  endfunction

  // ROUND-ROBIN ORDER
  // Place of a slot in the arbiter's search after it granted last_slot: the
  // slots above it, then from slot 0 up to last_slot itself. After reset
  // (last_slot -1) the search starts at slot 0.
  function automatic int round_robin_rank(int last_slot, int slot);
    if (last_slot < 0)
      return slot;
    return (slot - last_slot - 1 + NUM_SLOTS) % NUM_SLOTS;
  endfunction

  // The grants for slots that all wait with the given numbers of records.
  function automatic void round_robin_order(int last_slot, int records[NUM_SLOTS], ref int order[$]);
    int left[NUM_SLOTS];
    int best;
    left = records;
    order.delete();
    do begin
      best = -1;
      for (int s = 0; s < NUM_SLOTS; s++)
        if (left[s] > 0 && (best < 0 || round_robin_rank(last_slot, s) < round_robin_rank(last_slot, best)))
          best = s;
      if (best >= 0) begin
        order.push_back(best);
        left[best]--;
        last_slot = best;
      end
    end while (best >= 0);
  endfunction

  // FILTER
  typedef struct packed {
    logic sample_en;
    logic match_en;
    logic random_en;
    logic [3:0] type_en;
    logic [39:0] addr_match;
    logic [39:0] addr_mask;
    logic [5:0] src_match;
    logic [5:0] src_mask;
    logic [15:0] intv_base;
    logic [15:0] intv_mask;
    logic [31:0] seed;
  } filter_cfg_t;

  class trc_filter_state;
    filter_cfg_t cfg;
    logic [31:0] lfsr;
    int counter;
    bit switched;           // a hypothesis that has taken the pending settings

    function new();
      cfg = '0;
      lfsr = 32'd1;
      counter = 0;
      switched = 0;
    endfunction

    function void apply(filter_cfg_t value);
      cfg = value;
      lfsr = (value.seed == 0) ? 32'd1 : value.seed;
      counter = int'(value.intv_base);
    endfunction

    function trc_filter_state copy();
      trc_filter_state other = new();
      other.cfg = cfg;
      other.lfsr = lfsr;
      other.counter = counter;
      other.switched = switched;
      return other;
    endfunction

    function bit same(trc_filter_state other);
      return cfg == other.cfg && lfsr == other.lfsr && counter == other.counter && switched == other.switched;
    endfunction

    // Judges one accept and advances the interval.
    function bit judge(logic [39:0] addr, logic [1:0] kind, logic [5:0] src);
      bit match;
      bit expire;
      match = cfg.match_en && (((addr ^ cfg.addr_match) & cfg.addr_mask) == 40'd0) &&
              (((src ^ cfg.src_match) & cfg.src_mask) == 6'd0) && cfg.type_en[kind];
      expire = 0;
      if (cfg.sample_en && cfg.random_en) begin
        if (counter == 0) begin
          expire = 1;
          lfsr = lfsr_step(lfsr);
          counter = int'(cfg.intv_base) + int'(lfsr[15:0] & cfg.intv_mask);
        end else begin
          counter--;
        end
      end
      return cfg.sample_en && (match || expire);
    endfunction
  endclass

  // The set of filter states that the accepts so far allow. A settings change
  // is a window in which each accept may see the old or the new settings, with
  // one switch point, so each switch point is one hypothesis.
  class trc_filter_model;
    trc_filter_state states[$];
    filter_cfg_t pending;
    bit window;

    function new();
      reset();
    endfunction

    function void reset();
      trc_filter_state first = new();
      states.delete();
      states.push_back(first);
      window = 0;
    endfunction

    function void open_window(filter_cfg_t value);
      pending = value;
      window = 1;
      foreach (states[i])
        states[i].switched = 0;
    endfunction

    function void close_window();
      if (!window)
        return;
      foreach (states[i])
        if (!states[i].switched)
          states[i].apply(pending);
      foreach (states[i])
        states[i].switched = 0;
      window = 0;
      dedupe();
    endfunction

    function void dedupe();
      trc_filter_state kept[$];
      foreach (states[i]) begin
        bit found = 0;
        foreach (kept[j])
          if (kept[j].same(states[i]))
            found = 1;
        if (!found)
          kept.push_back(states[i]);
      end
      states = kept;
    endfunction

    // Returns the pick of every hypothesis, in the order of states.
    function void judge(logic [39:0] addr, logic [1:0] kind, logic [5:0] src, ref bit picks[$]);
      if (window) begin
        bit old_alive = 0;
        foreach (states[i])
          if (!states[i].switched)
            old_alive = 1;
        if (old_alive) begin
          trc_filter_state fresh = new();
          fresh.apply(pending);
          fresh.switched = 1;
          states.push_back(fresh);
          dedupe();
        end
      end
      picks.delete();
      foreach (states[i])
        picks.push_back(states[i].judge(addr, kind, src));
    endfunction

    function void keep_only(bit picks[$], bit value);
      trc_filter_state kept[$];
      foreach (states[i])
        if (picks[i] == value)
          kept.push_back(states[i]);
      states = kept;
    endfunction
  endclass

  // REQUEST
  // The records that one sampled request must produce, from the events that
  // the bench presents to the block.
  class trc_request;
    int id;
    longint accept_cycle;
    logic [47:0] accept_ts;
    logic [39:0] addr;
    logic [7:0] tag;
    logic [1:0] kind;
    logic [5:0] src;
    logic [4:0] entry;
    logic dir;

    bit window_open;
    logic [2:0] run_code;
    int run_length;
    bit completed;
    longint done_cycle;
    longint latency;
    bit aborted;

    logic [63:0] expected[$];
    longint event_cycle[$];     // cycle of the event behind each expected record

    // scoreboard state
    bit sampled;
    int slot;
    int ring;
    bit bound;
    int cursor;
    int skipped;
    bit final_read;
    longint final_read_cycle;
    bit broken;
    bit flush_exposed;      // a flush may have removed records of this request
    bit accept_loss;        // loss flag seen on its ACCEPT_A
    bit ring_discarded;     // RING_DISCARD dropped its unread records

    function new(int id, longint cycle, logic [47:0] ts, logic [39:0] addr, logic [7:0] tag,
                 logic [1:0] kind, logic [5:0] src, logic [4:0] entry);
      this.id = id;
      accept_cycle = cycle;
      accept_ts = ts;
      this.addr = addr;
      this.tag = tag;
      this.kind = kind;
      this.src = src;
      this.entry = entry;
      dir = kind[0];
      window_open = 1;
      run_code = 3'd0;
      run_length = 0;
      completed = 0;
      done_cycle = 0;
      latency = 0;
      aborted = 0;
      sampled = 0;
      slot = -1;
      ring = -1;
      bound = 0;
      cursor = 0;
      skipped = 0;
      final_read = 0;
      final_read_cycle = 0;
      broken = 0;
      flush_exposed = 0;
      accept_loss = 0;
      ring_discarded = 0;
      add_record(accept_a_record(ts, addr), cycle);
      add_record(accept_b_record(ts, tag, kind, src, entry), cycle);
    endfunction

    function void add_record(logic [63:0] rec, longint cycle);
      expected.push_back(rec);
      event_cycle.push_back(cycle);
    endfunction

    // The code of the request's entry in one cycle after the accept.
    function void cause_cycle(longint cycle, logic [47:0] ts, logic [2:0] code);
      if (!window_open || aborted || completed)
        return;
      if (run_length == 0) begin
        run_code = code;
        run_length = 1;
      end else if (code != run_code) begin
        add_record(cause_record(ts, tag, run_code, code, run_length), cycle);
        run_code = code;
        run_length = 1;
      end else if (run_length == RUN_MAX) begin
        add_record(cause_record(ts, tag, run_code, code, RUN_MAX), cycle);
        run_length = 1;
      end else begin
        run_length++;
      end
    endfunction

    function void command(longint cycle, logic [47:0] ts, logic [2:0] op, logic [4:0] bank);
      if (aborted || completed)
        return;
      add_record(step_record(ts, tag, op, bank, cycle - accept_cycle), cycle);
      if (column_command(op))
        window_open = 0;
    endfunction

    function void complete(longint cycle, logic [47:0] ts);
      if (aborted || completed)
        return;
      completed = 1;
      window_open = 0;
      done_cycle = cycle;
      latency = cycle - accept_cycle;
      add_record(final_record(ts, run_code, run_length, dir, latency), cycle);
    endfunction

    function string name();
      return $sformatf("request %0d (tag %02h, accepted in cycle %0d)", id, tag, accept_cycle);
    endfunction
  endclass

  // SCOREBOARD
  // Matches ring records to requests and judges slot allocation, ring binding,
  // losses and the sample flag against every outcome the specification allows.
  class trc_scoreboard;
    trc_request requests[$];    // sampled, in accept order
    trc_request active[$];      // sampled and possibly still holding a slot
    trc_request open_request[NUM_SLOTS][NUM_RINGS];
    longint ring_reads[NUM_RINGS];
    longint ring_discards[NUM_RINGS];
    longint generated;
    longint read_total;
    longint discard_total;
    longint last_full_cycle;    // last cycle in which some ring may have been full
    longint flush_lo[$];
    longint flush_hi[$];
    bit unknown_binding;        // records were discarded unread
    longint full_from[NUM_RINGS][$];  // a ring known full from this cycle
    longint full_until[NUM_RINGS][$]; // until its next read (-1 while none)

    // Records read from each ring, in ring order, which is grant order.
    int order_slot[NUM_RINGS][$];
    int order_prev[NUM_RINGS][$];       // slot granted before, -1 after reset, -2 unknown
    longint order_event[NUM_RINGS][$];  // -1 where unknown
    longint order_start[NUM_RINGS][$];  // cycle in which its read was requested
    longint order_grant[NUM_RINGS][$];  // earliest cycle in which it can have been granted
    int order_last[NUM_RINGS];
    bit order_counted[NUM_RINGS];       // no discard since reset, so read k removed grant k
    int order_checked[NUM_RINGS];
    int order_contests[NUM_RINGS];      // grants judged against another waiting slot
    longint order_reset;

    function new();
      reset(0);
    endfunction

    function void reset(longint cycle);
      requests.delete();
      active.delete();
      foreach (open_request[s, r])
        open_request[s][r] = null;
      foreach (ring_reads[r]) begin
        ring_reads[r] = 0;
        ring_discards[r] = 0;
      end
      generated = 0;
      read_total = 0;
      discard_total = 0;
      last_full_cycle = -1;
      flush_lo.delete();
      flush_hi.delete();
      unknown_binding = 0;
      foreach (full_from[r]) begin
        full_from[r].delete();
        full_until[r].delete();
      end
      foreach (order_slot[r]) begin
        order_slot[r].delete();
        order_prev[r].delete();
        order_event[r].delete();
        order_start[r].delete();
        order_grant[r].delete();
        order_last[r] = -1;
        order_counted[r] = 1;
        order_checked[r] = 0;
        order_contests[r] = 0;
      end
      order_reset = cycle;
    endfunction

    function void add(trc_request request);
      request.sampled = 1;
      requests.push_back(request);
      active.push_back(request);
    endfunction

    // Called once per cycle after the cycle's records are generated.
    function void tick(longint cycle);
      longint total;
      total = generated;
      foreach (active[i])
        total += active[i].expected.size();
      // Upper bound on the records in all rings together.
      if (total - read_total - discard_total >= RING_DEPTH)
        last_full_cycle = cycle;
    endfunction

    function bit in_flush(longint cycle);
      foreach (flush_lo[i])
        if (cycle >= flush_lo[i] && cycle <= flush_hi[i])
          return 1;
      return 0;
    endfunction

    // Whether the request certainly no longer holds its slot at cycle a.
    function bit certainly_free_at(trc_request request, longint a);
      foreach (flush_lo[i])
        if (request.accept_cycle + 3 < flush_lo[i] && flush_hi[i] + 1 < a)
          return 1;
      if (!request.completed || request.done_cycle >= a)
        return 0;
      if (request.final_read && request.final_read_cycle < a)
        return 1;
      if (request.done_cycle + DRAIN_CYCLES < a && last_full_cycle < request.done_cycle)
        return 1;
      return 0;
    endfunction

    // Whether the request certainly holds its slot at cycle a. A FINAL that
    // meets a ring known to be full stays in its slot until the ring is read.
    function bit certainly_busy_at(trc_request request, longint a);
      if (request.accept_cycle >= a)
        return 0;
      foreach (flush_lo[i])
        if (request.accept_cycle + 3 < flush_hi[i] && flush_lo[i] <= a)
          return 0;
      if (request.aborted)
        return 0;
      if (!request.completed || request.done_cycle >= a)
        return 1;
      if (request.ring >= 0)
        foreach (full_from[request.ring][i])
          if (full_from[request.ring][i] <= request.done_cycle &&
              (full_until[request.ring][i] < 0 || full_until[request.ring][i] >= a))
            return 1;
      return 0;
    endfunction

    function void ring_full(int r, longint cycle);
      full_from[r].push_back(cycle);
      full_until[r].push_back(-1);
    endfunction

    // Requests that have left their slots no longer grow, so their records
    // move into the running total.
    function void prune(longint now);
      trc_request kept[$];
      foreach (active[i])
        if (certainly_free_at(active[i], now) && (active[i].completed || active[i].aborted))
          generated += active[i].expected.size();
        else
          kept.push_back(active[i]);
      active = kept;
    endfunction

    // Busy slot counts at cycle a: certainly busy and possibly busy.
    function void occupancy(longint a, output int busy_low, output int busy_high);
      busy_low = 0;
      busy_high = 0;
      foreach (active[i]) begin
        if (active[i].accept_cycle >= a)
          continue;
        if (certainly_free_at(active[i], a))
          continue;
        busy_high++;
        if (certainly_busy_at(active[i], a))
          busy_low++;
      end
    endfunction

    function void flush(longint lo, longint hi);
      flush_lo.push_back(lo);
      flush_hi.push_back(hi);
      foreach (requests[i])
        if (requests[i].accept_cycle + 3 <= hi && !certainly_free_at(requests[i], lo)) begin
          requests[i].flush_exposed = 1;
          if (requests[i].accept_cycle + 3 < lo && (!requests[i].completed || requests[i].done_cycle >= lo))
            requests[i].aborted = 1;
        end
    endfunction

    function bit flush_between(longint lo, longint hi);
      foreach (flush_lo[i])
        if (flush_hi[i] >= lo && flush_lo[i] <= hi)
          return 1;
      return 0;
    endfunction

    function trc_request find_accept(logic [63:0] rec);
      trc_request found;
      found = null;
      foreach (requests[i])
        if (!requests[i].bound && requests[i].accept_ts[15:0] == rec[55:40] && requests[i].addr == rec[39:0])
          found = requests[i];
      return found;
    endfunction

    function trc_request previous_on_slot(trc_request request);
      trc_request prev;
      prev = null;
      foreach (requests[i])
        if (requests[i] != request && requests[i].bound && requests[i].slot == request.slot &&
            requests[i].accept_cycle < request.accept_cycle)
          if (prev == null || requests[i].accept_cycle > prev.accept_cycle)
            prev = requests[i];
      return prev;
    endfunction

    // The loss flag of an ACCEPT_A, once every ring has been read: set exactly
    // when a flush freed the slot since its previous request.
    function void check_accept_loss(trc_request q);
      trc_request prev;
      bit unseen;
      int expected;
      longint free_from;
      prev = previous_on_slot(q);
      // A request never seen in a ring may have had the slot only after prev left it.
      free_from = -1;
      if (prev != null && prev.final_read)
        free_from = prev.done_cycle;
      else if (prev != null) begin
        free_from = q.accept_cycle;
        foreach (flush_lo[i])
          if (flush_hi[i] >= prev.accept_cycle && flush_lo[i] < free_from)
            free_from = flush_lo[i];
      end
      unseen = 0;
      foreach (requests[i])
        if (!requests[i].bound && requests[i].accept_cycle < q.accept_cycle &&
            requests[i].accept_cycle >= free_from)
          unseen = 1;
      if (!flush_between((prev == null) ? 0 : prev.accept_cycle, q.accept_cycle))
        expected = 0;
      else if (prev != null && prev.final_read && !unseen)
        expected = 0;
      else if (prev != null && !prev.final_read && !unseen)
        expected = 1;
      else
        expected = -1;
      if (unknown_binding)
        expected = -1;
      counted();
      if (expected >= 0 && q.accept_loss != expected[0])
        fail($sformatf("%s: ACCEPT_A loss flag %0d, expected %0d (%s)", q.name(), q.accept_loss, expected,
                       expected ? "its slot was freed by a flush" : "no record of the slot was lost"));
    endfunction

    // One record read from ring r by a transfer that spans cycles start to now.
    function void record(int r, logic [63:0] rec, longint start, longint now);
      int s;
      trc_request request;
      int j;
      counted();
      ring_reads[r]++;
      read_total++;
      foreach (full_until[r][i])
        if (full_until[r][i] < 0)
          full_until[r][i] = start;
      s = int'(rec[60:57]);
      if (s >= NUM_SLOTS) begin
        fail($sformatf("ring %0d: record with slot %0d: %s", r, s, record_text(rec)));
        order_last[r] = -2;
        return;
      end
      add_grant(r, s, start);
      if (rec[63:61] == KIND_ACCEPT_A) begin
        request = find_accept(rec);
        if (request == null) begin
          fail($sformatf("ring %0d: ACCEPT_A of no sampled request: %s", r, record_text(rec)));
          return;
        end
        if (open_request[s][r] != null && !open_request[s][r].aborted && !open_request[s][r].flush_exposed)
          fail($sformatf("ring %0d slot %0d: %s starts before %s has its FINAL", r, s, request.name(),
                         open_request[s][r].name()));
        request.bound = 1;
        request.slot = s;
        request.ring = r;
        open_request[s][r] = request;
        request.accept_loss = rec[56];
      end else begin
        request = open_request[s][r];
        if (request == null) begin
          fail($sformatf("ring %0d: record of slot %0d with no request open on that slot and ring: %s", r, s,
                         record_text(rec)));
          return;
        end
      end
      if (request.broken)
        return;

      j = request.cursor;
      while (j < request.expected.size() && !same_record(request.expected[j], rec))
        j++;
      if (j >= request.expected.size()) begin
        fail($sformatf("ring %0d: %s: read %s, expected %s", r, request.name(), record_text(rec),
                       (request.cursor < request.expected.size()) ? record_text(request.expected[request.cursor])
                                                                  : "no further record"));
        request.broken = 1;
        return;
      end
      grant_event(r, request.event_cycle[j]);
      for (int k = request.cursor; k < j; k++)
        if (request.expected[k][63:61] != KIND_CAUSE && request.expected[k][63:61] != KIND_STEP) begin
          fail($sformatf("ring %0d: %s: %s is missing (only ACCEPT, STEP and CAUSE records can be lost)",
                         r, request.name(), record_text(request.expected[k])));
          request.broken = 1;
          return;
        end
      if (j > request.cursor && !rec[56])
        fail($sformatf("ring %0d: %s: %0d record(s) lost before %s, but its loss flag is clear", r,
                       request.name(), j - request.cursor, record_text(rec)));
      if (j == request.cursor && rec[56] && j != 0)
        fail($sformatf("ring %0d: %s: loss flag set on %s with nothing lost", r, request.name(),
                       record_text(rec)));
      request.skipped += j - request.cursor;
      request.cursor = j + 1;
      if (rec[63:61] == KIND_FINAL) begin
        request.final_read = 1;
        request.final_read_cycle = now;
        open_request[s][r] = null;
      end
    endfunction

    // GRANT ORDER
    // A ring full at 512 grants record p only once record p - 512 is read, and
    // never before record p - 1 nor before the event behind record p.
    function void add_grant(int r, int s, longint start);
      int p = order_slot[r].size();
      longint earliest;
      earliest = (p > 0) ? order_grant[r][p - 1] + 1 : order_reset;
      if (order_counted[r] && p >= RING_DEPTH && order_start[r][p - RING_DEPTH] > earliest)
        earliest = order_start[r][p - RING_DEPTH];
      order_slot[r].push_back(s);
      order_prev[r].push_back(order_last[r]);
      order_event[r].push_back(-1);
      order_start[r].push_back(start);
      order_grant[r].push_back(earliest);
      order_last[r] = s;
    endfunction

    function void grant_event(int r, longint cycle);
      int p = order_slot[r].size() - 1;
      order_event[r][p] = cycle;
      if (cycle > order_grant[r][p])
        order_grant[r][p] = cycle;
    endfunction

    // Each grant against the slots that certainly waited for it: a slot waited
    // when a record of it, read later from the ring, had its event at least
    // RECORD_SLACK cycles before the grant. No such slot may come before the
    // granted one in the round-robin search.
    function void check_order();
      for (int r = 0; r < NUM_RINGS; r++) begin
        longint next_event[NUM_SLOTS];
        int size = order_slot[r].size();
        foreach (next_event[x])
          next_event[x] = -1;
        for (int p = size - 1; p >= order_checked[r]; p--) begin
          int s = order_slot[r][p];
          int prev = order_prev[r][p];
          int passed = -1;
          bit contest = 0;
          if (prev >= -1)
            for (int x = 0; x < NUM_SLOTS; x++)
              if (x != s && next_event[x] >= 0 && next_event[x] + RECORD_SLACK <= order_grant[r][p]) begin
                contest = 1;
                if (passed < 0 && round_robin_rank(prev, x) < round_robin_rank(prev, s))
                  passed = x;
              end
          if (contest) begin
            counted();
            order_contests[r]++;
          end
          if (passed >= 0)
            fail($sformatf("ring %0d: read %0d is a grant to slot %0d after %s, but slot %0d was waiting with a record of cycle %0d (grant not before cycle %0d)",
                           r, p, s, (prev < 0) ? "reset" : $sformatf("slot %0d", prev), passed, next_event[passed],
                           order_grant[r][p]));
          if (order_event[r][p] >= 0)
            next_event[s] = order_event[r][p];
        end
        order_checked[r] = size;
      end
    endfunction

    function void discard(int r, longint fill);
      order_last[r] = -2;
      order_counted[r] = 0;
      ring_discards[r] += fill;
      discard_total += fill;
      unknown_binding = 1;
      for (int s = 0; s < NUM_SLOTS; s++)
        if (open_request[s][r] != null) begin
          open_request[s][r].ring_discarded = 1;
          open_request[s][r] = null;
        end
    endfunction

    // Records that a discard of the given rings should have dropped: the
    // unread rest of every request open on them, and every request not yet seen.
    function longint unread_on(bit rings[NUM_RINGS]);
      longint total = 0;
      foreach (requests[i])
        if (!requests[i].bound || rings[requests[i].ring])
          total += requests[i].expected.size() - requests[i].cursor;
      return total;
    endfunction

    // Records lost by slot s, over every request bound to it. Valid when all
    // rings have been read empty and every request has ended.
    function longint lost_on_slot(int s);
      longint total = 0;
      foreach (requests[i])
        if (requests[i].bound && requests[i].slot == s)
          total += requests[i].skipped + (requests[i].ring_discarded ? 0 :
                                          requests[i].expected.size() - requests[i].cursor);
      return total;
    endfunction

    // Records lost by all slots together, including requests never seen in a ring.
    function longint lost_total();
      longint total = 0;
      foreach (requests[i])
        if (!requests[i].ring_discarded)
          total += requests[i].skipped + requests[i].expected.size() - requests[i].cursor;
      return total;
    endfunction

    // Whether some request that no ring has shown may hold a slot at cycle a.
    function bit unseen_busy(longint a);
      foreach (requests[i])
        if (!requests[i].bound && requests[i].accept_cycle < a && !certainly_free_at(requests[i], a))
          return 1;
      return 0;
    endfunction

    function bit any_unseen();
      foreach (requests[i])
        if (!requests[i].bound)
          return 1;
      return 0;
    endfunction

    // Checks once every ring has been read empty and every request has ended.
    function void check_drained();
      check_order();
      foreach (requests[i]) begin
        trc_request q = requests[i];
        counted();
        if (!q.bound) begin
          if (!unknown_binding && !q.flush_exposed)
            fail($sformatf("%s was sampled but no ACCEPT_A was read", q.name()));
          continue;
        end
        if (q.broken)
          continue;
        check_accept_loss(q);
        if (q.completed && !q.aborted && !q.final_read && !q.flush_exposed && !q.ring_discarded)
          fail($sformatf("%s completed in cycle %0d but its FINAL was never read", q.name(), q.done_cycle));
        if (q.aborted && q.final_read)
          fail($sformatf("%s was flushed but its FINAL was read", q.name()));
      end
    endfunction

    // Slot number and ring binding of every bound request.
    function void check_allocation();
      foreach (requests[i]) begin
        trc_request q = requests[i];
        longint a = q.accept_cycle;
        int low[NUM_RINGS];
        int high[NUM_RINGS];
        bit lower_free;
        bit unseen;
        if (!q.bound || q.broken)
          continue;
        if (in_flush(a) || flush_between(a - 8, a + 8))
          continue;
        counted();
        foreach (low[r]) begin
          low[r] = 0;
          high[r] = 0;
        end
        lower_free = 0;
        unseen = unknown_binding || unseen_busy(a);
        for (int s = 0; s < NUM_SLOTS; s++) begin
          bit any_busy = 0;
          bit any_possible = 0;
          foreach (requests[k]) begin
            trc_request o = requests[k];
            if (o == q || !o.bound || o.slot != s || o.accept_cycle >= a)
              continue;
            if (certainly_free_at(o, a))
              continue;
            any_possible = 1;
            if (certainly_busy_at(o, a)) begin
              any_busy = 1;
              low[o.ring]++;
            end
            high[o.ring]++;
          end
          if (s == q.slot && any_busy)
            fail($sformatf("%s got slot %0d, which was still busy", q.name(), s));
          if (s < q.slot && !any_possible && !unseen)
            lower_free = 1;
        end
        if (lower_free)
          fail($sformatf("%s got slot %0d, but a lower slot was free", q.name(), q.slot));
        if (!unseen)
          for (int r = 0; r < NUM_RINGS; r++) begin
            if (r == q.ring)
              continue;
            if (r < q.ring && high[r] <= low[q.ring])
              fail($sformatf("%s bound to ring %0d with %0d busy slots, ring %0d had at most %0d", q.name(),
                             q.ring, low[q.ring], r, high[r]));
            if (r > q.ring && high[r] < low[q.ring])
              fail($sformatf("%s bound to ring %0d with %0d busy slots, ring %0d had at most %0d", q.name(),
                             q.ring, low[q.ring], r, high[r]));
          end
      end
    endfunction
  endclass

  // HISTOGRAMS
  class trc_hist_model;
    longint done_cycle[2][HIST_BINS][$];
    longint clear_hi[2];

    function new();
      reset(0);
    endfunction

    function void reset(longint cycle);
      foreach (done_cycle[d, b])
        done_cycle[d][b].delete();
      clear_hi[0] = cycle;
      clear_hi[1] = cycle;
    endfunction

    function void complete(int dir, longint latency, longint cycle);
      done_cycle[dir][hist_bin(latency)].push_back(cycle);
    endfunction

    function void clear(int dir, longint lo, longint hi);
      longint kept[$];
      foreach (done_cycle[dir][b]) begin
        kept.delete();
        foreach (done_cycle[dir][b][i])
          if (done_cycle[dir][b][i] >= lo - HIST_MARGIN)
            kept.push_back(done_cycle[dir][b][i]);
        done_cycle[dir][b] = kept;
      end
      clear_hi[dir] = hi;
    endfunction

    // Range of a bin for a read whose transfer spans cycles lo to hi.
    function void range(int dir, int bin, longint lo, longint hi, output longint low, output longint high);
      low = 0;
      high = 0;
      foreach (done_cycle[dir][bin][i]) begin
        longint c = done_cycle[dir][bin][i];
        if (c > clear_hi[dir] && c <= lo - HIST_MARGIN)
          low++;
        if (c <= hi)
          high++;
      end
    endfunction

    function longint total(int dir);
      longint sum = 0;
      foreach (done_cycle[dir][b])
        sum += done_cycle[dir][b].size();
      return sum;
    endfunction
  endclass

  // CAUSE COUNTERS
  // Keeps per-cycle counts of every cause code and direction, and explains
  // each snapshot by one offset between the cycle counter and the bench's
  // cycles, and by one effect cycle for each CNT_EN change.
  class trc_count_model;
    localparam int OFFSET_RANGE = 16;
    longint prefix[$];          // 16 running sums per logged cycle
    longint first_cycle;
    longint release_cycle;
    longint toggle_lo[$];
    longint toggle_hi[$];
    bit toggle_on[$];
    bit offset_ok[2 * OFFSET_RANGE + 1];
    longint base[2 * OFFSET_RANGE + 1][16];
    longint last_y[2 * OFFSET_RANGE + 1];
    bit enabled_at_y[2 * OFFSET_RANGE + 1];
    int snapshots;

    function new();
      reset(0);
    endfunction

    function void reset(longint cycle);
      prefix.delete();
      first_cycle = cycle;
      release_cycle = cycle;
      toggle_lo.delete();
      toggle_hi.delete();
      toggle_on.delete();
      foreach (offset_ok[d]) begin
        offset_ok[d] = 1;
        last_y[d] = cycle;
        enabled_at_y[d] = 0;
        foreach (base[d][k])
          base[d][k] = 0;
      end
      snapshots = 0;
    endfunction

    // The domain leaves reset; the cycle counter starts near here.
    function void released(longint cycle);
      release_cycle = cycle;
      foreach (last_y[d])
        last_y[d] = cycle;
    endfunction

    function void log(longint cycle, int counts[16]);
      int n = prefix.size();
      if (cycle != first_cycle + n / 16)
        fail($sformatf("bench: counter log out of step at cycle %0d", cycle));
      for (int k = 0; k < 16; k++)
        prefix.push_back(((n == 0) ? 0 : prefix[n - 16 + k]) + counts[k]);
    endfunction

    function longint sum_to(longint cycle, int k);
      longint index = cycle - first_cycle;
      if (index < 0)
        return 0;
      if (index * 16 + k >= prefix.size())
        return -1;
      return prefix[index * 16 + k];
    endfunction

    // Counts over cycles lo to hi, both included.
    function longint between(longint lo, longint hi, int k);
      if (hi < lo)
        return 0;
      return sum_to(hi, k) - sum_to(lo - 1, k);
    endfunction

    function void toggle(bit on, longint lo, longint hi);
      toggle_lo.push_back(lo);
      toggle_hi.push_back(hi);
      toggle_on.push_back(on);
    endfunction

    // Counted cycles in (from, to] given the enable state at from and the toggle points.
    function void accumulate(longint from, longint to, bit enabled, longint points[$], ref longint sums[16]);
      longint start = from + 1;
      bit state = enabled;
      for (int i = 0; i <= points.size(); i++) begin
        longint stop = (i < points.size()) ? points[i] - 1 : to;
        if (stop > to)
          stop = to;
        if (state)
          for (int k = 0; k < 16; k++)
            sums[k] += between(start, stop, k);
        if (i < points.size()) begin
          if (points[i] > start)
            start = points[i];
          state = toggle_on[i];
        end
      end
    endfunction

    function bit try_points(int d, longint y, logic [47:0] values[16], bit clear, int level,
                            longint points[$]);
      if (level == toggle_lo.size()) begin
        longint sums[16];
        for (int k = 0; k < 16; k++)
          sums[k] = base[d][k];
        accumulate(last_y[d], y, enabled_at_y[d], points, sums);
        for (int k = 0; k < 16; k++)
          if (48'(sums[k]) != values[k])
            return 0;
        for (int k = 0; k < 16; k++)
          base[d][k] = clear ? 0 : sums[k];
        last_y[d] = y;
        if (toggle_on.size() > 0)
          enabled_at_y[d] = toggle_on[toggle_on.size() - 1];
        return 1;
      end
      for (longint p = toggle_lo[level]; p <= toggle_hi[level]; p++) begin
        if (points.size() > 0 && p < points[points.size() - 1])
          continue;
        if (p <= last_y[d] || p > y)
          continue;
        points.push_back(p);
        if (try_points(d, y, values, clear, level + 1, points))
          return 1;
        void'(points.pop_back());
      end
      return 0;
    endfunction

    // A snapshot whose command spans cycles lo to hi. Returns 0 on mismatch.
    function bit snapshot(logic [47:0] cycle_count, logic [47:0] values[16], bit clear, longint lo, longint hi);
      bit any = 0;
      for (int d = 0; d <= 2 * OFFSET_RANGE; d++) begin
        longint y = release_cycle + longint'(cycle_count) + (d - OFFSET_RANGE);
        longint points[$];
        if (!offset_ok[d])
          continue;
        if (y < lo - 8 || y > hi + 2 || sum_to(y, 0) < 0) begin
          offset_ok[d] = 0;
          continue;
        end
        offset_ok[d] = try_points(d, y, values, clear, 0, points);
        any |= offset_ok[d];
      end
      toggle_lo.delete();
      toggle_hi.delete();
      toggle_on.delete();
      snapshots++;
      return any;
    endfunction
  endclass

endpackage
