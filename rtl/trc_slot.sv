// Sample slot that follows one request and queues its records.
module trc_slot
  import trc_pkg::*;
#(
  parameter int SLOT = 0
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // ALLOCATION
  input  logic                  load,
  input  logic [7:0]            acc_tag,
  input  logic                  acc_write,       // direction bit of the accept type
  input  logic [4:0]            acc_entry,
  input  logic [RING_BITS-1:0]  bind_ring,       // in the cycle after load, as the alloc_ fields
  input  logic [39:0]           alloc_addr,
  input  logic [7:0]            alloc_tag,
  input  logic [1:0]            alloc_type,
  input  logic [5:0]            alloc_src,
  input  logic [4:0]            alloc_entry,
  input  logic [47:0]           alloc_time,

  // EVENT BUS
  input  logic                  cmd_valid,
  input  logic [7:0]            cmd_tag,
  input  logic                  rdc_valid,
  input  logic [7:0]            rdc_tag,
  input  logic                  wrc_valid,
  input  logic [7:0]            wrc_tag,
  input  logic [143:0]          cause_slot,
  input  logic [2:0]            cmd_op_late,     // cmd_op one cycle after the input register
  input  logic [4:0]            cmd_bank_late,   // cmd_bank one cycle after the input register
  input  logic [15:0]           timestamp_late,  // timestamp[15:0] one cycle after the input register

  // COMMANDS
  input  logic                  cmd_flush,
  input  logic                  cmd_stat_clear,

  // RING ARBITERS
  output logic [NUM_RINGS-1:0]  req,             // record waiting, on the bit of the bound ring
  output logic [63:0]           head,
  output logic [2:0]            head_kind,
  input  logic [NUM_RINGS-1:0]  grant,           // from each ring's arbiter, pops the head

  // STATUS
  output logic                  busy,
  output logic [RING_BITS-1:0]  ring,
  output logic [31:0]           loss_count,

  // COMPLETION TO THE HISTOGRAMS
  output logic                  done,
  output logic                  done_write,
  output logic [LATENCY_BITS-1:0] done_latency
);

  localparam logic [3:0] SLOT_ID = 4'(SLOT);
  localparam logic [RUN_BITS-1:0] RUN_MAX = '1;
  localparam logic [LATENCY_BITS-1:0] LATENCY_MAX = '1;

  logic                     slot_clk;
  logic                     gate_open;

  // Request state
  logic                     loaded;          // cycle after the load, ACCEPT records written
  logic                     active;          // from the load to the completion
  logic                     window;          // cause tracking open
  logic [7:0]               tag;
  logic [4:0]               entry;
  logic                     write_dir;
  logic [RING_BITS-1:0]     ring_bind;
  logic [LATENCY_BITS-1:0]  latency;
  logic [2:0]               run_code;
  logic [RUN_BITS-1:0]      run_length;
  logic                     run_start;       // no tracked cycle yet
  logic                     run_full;        // run_length at its maximum
  logic                     final_wait;      // FINAL built, not yet in the queue
  logic [15:0]              final_time;

  // Match stage, one cycle behind the input registers
  logic                     match_valid;
  logic                     match_step;
  logic                     match_done;
  logic [2:0]               match_cause;
  logic                     match_change;    // match_cause differs from the cause one cycle before

  // Queue and losses
  logic [63:0]              queue [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0]   read_hot;        // one-hot read pointer
  logic [QUEUE_DEPTH-1:0]   write_hot;       // one-hot write pointer
  logic [QUEUE_DEPTH-1:0]   level;           // records queued, thermometer coded: bit k set above k records
  logic                     head_valid;
  logic [NUM_RINGS-1:0]     ring_req;
  logic                     loss_pending;    // loss flag for the next written record
  logic [1:0]               lost_dropped;    // records dropped in the previous cycle
  logic [2:0]               lost_flushed;    // records removed by a flush in the previous cycle
  logic                     lost_popped;     // one of them went to the ring after all
  logic [3:0]               loss_low_sum;
  logic [2:0]               loss_low;
  logic [2:0]               loss_low_shown;  // loss_low one cycle late, in step with loss_high
  logic [28:0]              loss_high;
  logic                     loss_carry;
  logic                     loss_saturated;
  logic                     done_pulse;

  // CLOCK GATE
  assign busy = active | final_wait | head_valid;
  assign gate_open = busy | load | loaded | done_pulse | (|lost_dropped) | (|lost_flushed) | loss_carry | (loss_low != loss_low_shown) | cmd_stat_clear;

  trc_icg u_icg (
    .clk       (clk),
    .rst       (rst),
    .enable    (gate_open),
    .scan_en   (scan_en),
    .gated_clk (slot_clk)
  );

  // MATCH STAGE
  logic [2:0] cause_pick;

  always_comb begin
    cause_pick = '0;
    for (int e = 0; e < NUM_ENTRIES; e++) begin
      if (entry == 5'(e)) begin
        cause_pick = cause_pick | (write_dir ? cause_slot[3*(NUM_ENTRIES+e) +: 3] : cause_slot[3*e +: 3]);
      end
    end
  end

  logic kill;   // completion or flush in the tracking stage
  logic flush;

  always_ff @(posedge slot_clk) begin
    if (rst) begin
      match_valid <= 1'b0;
    end else begin
      match_valid <= active & ~kill;
    end
  end

  always_ff @(posedge slot_clk) begin
    match_step <= cmd_valid & (cmd_tag == tag);
    match_done <= write_dir ? (wrc_valid & (wrc_tag == tag)) : (rdc_valid & (rdc_tag == tag));
    match_cause <= cause_pick;
    match_change <= (cause_pick != match_cause);
  end

  // TRACKING STAGE
  // Works on the event of two cycles earlier, so CAUSE, STEP and FINAL of one
  // cycle come out together and in order.
  logic track;
  logic step;
  logic complete;
  logic column;
  logic cause_record;

  assign track = match_valid & window;
  assign step = match_valid & match_step;
  assign complete = match_valid & match_done;
  assign column = (cmd_op_late == OP_RD) | (cmd_op_late == OP_WR) | (cmd_op_late == OP_RDA) | (cmd_op_late == OP_WRA);
  // While the run is tracked, run_code is the cause of the cycle before, so
  // the change can be found one stage early.
  assign cause_record = track & ~run_start & (match_change | run_full);

  // A flush spares a slot in the cycle after its load, whose sample flag is
  // not yet out, so a flagged request is always one that was traced. A slot
  // in its load cycle is free and has nothing to flush.
  assign flush = cmd_flush & ~loaded;
  assign kill = complete | flush;

  always_ff @(posedge slot_clk) begin
    if (rst) begin
      loaded <= 1'b0;
      active <= 1'b0;
    end else begin
      loaded <= load;
      active <= load | (active & ~kill);
    end
  end

  always_ff @(posedge slot_clk) begin
    if (load) begin
      tag <= acc_tag;
      entry <= acc_entry;
      write_dir <= acc_write;
    end
  end

  // Tracking starts two cycles after the load, so its state is set up in the
  // cycle after, which keeps the load itself light.
  always_ff @(posedge slot_clk) begin
    if (rst) begin
      window <= 1'b0;
    end else if (loaded) begin
      window <= 1'b1;
    end else begin
      window <= window & ~kill & ~(step & column);
    end
  end

  always_ff @(posedge slot_clk) begin
    if (loaded) begin
      ring_bind <= bind_ring;
      run_code <= '0;
      run_length <= '0;
      run_start <= 1'b1;
      run_full <= 1'b0;
    end else if (track) begin
      run_code <= match_cause;
      run_start <= 1'b0;
      if (run_start | cause_record) begin
        run_length <= 1;
        run_full <= 1'b0;
      end else begin
        run_length <= run_length + 1'b1;
        run_full <= (run_length == RUN_MAX - 1'b1);
      end
    end
  end

  // The latency stops at the completion and is then read by FINAL.
  always_ff @(posedge slot_clk) begin
    if (loaded) begin
      latency <= 1;
    end else if (active & ~complete & (latency != LATENCY_MAX)) begin
      latency <= latency + 1'b1;
    end
  end

  always_ff @(posedge slot_clk) begin
    if (complete) begin
      final_time <= timestamp_late;
    end
  end

  // RECORDS
  logic [63:0] accept_a;
  logic [63:0] accept_b;
  logic [63:0] cause_rec;
  logic [63:0] step_rec;
  logic [63:0] final_rec;

  assign accept_a = {KIND_ACCEPT_A, SLOT_ID, loss_pending, alloc_time[15:0], alloc_addr};
  assign accept_b = {KIND_ACCEPT_B, SLOT_ID, 1'b0, alloc_time[47:16], alloc_tag, alloc_type, alloc_src, alloc_entry, 3'b000};
  assign cause_rec = {KIND_CAUSE, SLOT_ID, loss_pending, timestamp_late, tag, run_code, match_cause, run_length, 10'd0};
  assign step_rec = {KIND_STEP, SLOT_ID, loss_pending & ~cause_record, timestamp_late, tag, cmd_op_late, cmd_bank_late, latency, 4'd0};
  assign final_rec = {KIND_FINAL, SLOT_ID, loss_pending, final_time, run_code, run_length, write_dir, latency};

  // QUEUE WRITE PORTS
  // Port 0 takes the first record of the cycle and port 1 the second, so a
  // record is dropped only after every earlier one of its cycle. The ACCEPT
  // records go into entries 0 and 1 of the empty queue, apart from the ports.
  // Each entry has a clock gate of its own, which stands for its write enable.
  logic        write0;
  logic        write1;
  logic [63:0] data0;
  logic        final_write;
  logic        room0;
  logic        room1;
  logic        put0;
  logic        put1;
  logic        drop0;
  logic        drop1;
  logic        pop;

  assign room0 = ~level[QUEUE_DEPTH-1];
  assign room1 = ~level[QUEUE_DEPTH-2];
  assign final_write = final_wait & room0;
  assign write0 = cause_record | step | final_write;
  assign write1 = cause_record & step;
  assign data0 = cause_record ? cause_rec : (step ? step_rec : final_rec);
  assign put0 = write0 & room0;
  assign put1 = write1 & room1;
  assign drop0 = write0 & ~room0;
  assign drop1 = write1 & ~room1;
  assign pop = |grant;

  logic [QUEUE_DEPTH-1:0] write_next;    // entry after the write pointer

  assign write_next = {write_hot[QUEUE_DEPTH-2:0], write_hot[QUEUE_DEPTH-1]};

  logic [QUEUE_DEPTH-1:0] entry_clk;

  // QUEUE ENTRIES
  for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : g_entry
    localparam bit ACCEPT_ENTRY = (k < 2);

    logic        entry_write;
    logic [63:0] record;

    assign entry_write = (ACCEPT_ENTRY & loaded) | (put0 & write_hot[k]) | (put1 & write_next[k]);

    trc_icg u_icg_entry (
      .clk       (clk),
      .rst       (rst),
      .enable    (entry_write),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[k])
    );

    always_ff @(posedge entry_clk[k]) begin
      if (ACCEPT_ENTRY && loaded) begin
        record <= (k == 0) ? accept_a : accept_b;
      end else if (write_hot[k]) begin
        record <= data0;
      end else begin
        record <= step_rec;
      end
    end

    assign queue[k] = record;
  end

  // QUEUE POINTERS
  // The pop comes late in the cycle, so it only selects between values that
  // are ready without it. The level is thermometer coded, so that the pop is
  // a shift of the level after the writes and not a subtraction.
  logic [QUEUE_DEPTH-1:0] filled;   // level after the writes, before the pop
  logic       left_many;
  logic       left_one;
  logic       left_any;        // a record left after the pop
  logic       final_next;

  // A second write comes only with a first.
  assign filled = put1 ? {level[QUEUE_DEPTH-3:0], 2'b11} : (put0 ? {level[QUEUE_DEPTH-2:0], 1'b1} : level);
  assign left_many = filled[1];
  assign left_one = filled[0] & ~filled[1];
  assign left_any = left_many | (left_one & ~pop);
  assign final_next = (final_wait & ~final_write) | complete;

  always_ff @(posedge slot_clk) begin
    if (rst | flush) begin
      read_hot <= 4'b0001;
      write_hot <= 4'b0001;
      level <= '0;
      head_valid <= 1'b0;
      ring_req <= '0;
      final_wait <= 1'b0;
    end else if (loaded) begin
      read_hot <= 4'b0001;
      write_hot <= 4'b0100;
      level <= 4'b0011;
      head_valid <= 1'b1;
      for (int r = 0; r < NUM_RINGS; r++) begin
        ring_req[r] <= (bind_ring == RING_BITS'(r));
      end
    end else begin
      read_hot <= pop ? {read_hot[QUEUE_DEPTH-2:0], read_hot[QUEUE_DEPTH-1]} : read_hot;
      if (put1) begin
        write_hot <= {write_next[QUEUE_DEPTH-2:0], write_next[QUEUE_DEPTH-1]};
      end else if (put0) begin
        write_hot <= write_next;
      end
      level <= pop ? {1'b0, filled[QUEUE_DEPTH-1:1]} : filled;
      head_valid <= left_any;
      // Only the bound ring grants, so its own grant stands for the pop.
      for (int r = 0; r < NUM_RINGS; r++) begin
        ring_req[r] <= (ring_bind == RING_BITS'(r)) & (left_many | (left_one & ~grant[r]));
      end
      final_wait <= final_next;
    end
  end

  // LOSSES
  // A record popped in the cycle of a flush reached its ring. It is counted
  // in lost_flushed with the rest and taken off again by lost_popped. A flush
  // flags the slot's next record when it ends a request that is still tracked,
  // drops a FINAL still to be written or removes a record that the pop leaves.
  // As for the level, the pop only selects between two values ready without it.
  logic [2:0] held;
  logic       loss_kept;   // the flag's next state if the pop takes the head
  logic       loss_head;   // the flag's next state if the head stays

  assign held = 3'(filled[0]) + 3'(filled[1]) + 3'(filled[2]) + 3'(filled[3]) + 3'(final_next);
  assign loss_kept = drop0 | drop1 | (flush & (active | final_wait | filled[1])) | (loss_pending & ~((put0 | loaded) & ~flush));
  assign loss_head = loss_kept | (flush & filled[0]);

  always_ff @(posedge slot_clk) begin
    if (rst) begin
      loss_pending <= 1'b0;
      lost_dropped <= '0;
      lost_flushed <= '0;
      lost_popped <= 1'b0;
    end else begin
      loss_pending <= pop ? loss_kept : loss_head;
      lost_dropped <= {drop0 & drop1, drop0 ^ drop1};
      lost_flushed <= flush ? held : 3'd0;
      lost_popped <= flush & pop;
    end
  end

  // The counter adds in two steps: the three low bits take the losses and
  // their carry goes into the high bits in the next cycle. The low bits are
  // shown one cycle late, so the count seen is always a whole sum.
  assign loss_low_sum = {1'b0, loss_low} + {2'b00, lost_dropped} + {1'b0, lost_flushed} - {3'b000, lost_popped};

  always_ff @(posedge slot_clk) begin
    if (rst | cmd_stat_clear) begin
      loss_low <= '0;
      loss_low_shown <= '0;
      loss_high <= '0;
      loss_carry <= 1'b0;
      loss_saturated <= 1'b0;
    end else if (loss_saturated | (loss_carry & (&loss_high))) begin
      loss_low <= '1;
      loss_low_shown <= '1;
      loss_carry <= 1'b0;
      loss_saturated <= 1'b1;
    end else begin
      loss_low <= loss_low_sum[2:0];
      loss_low_shown <= loss_low;
      loss_high <= loss_high + 29'(loss_carry);
      loss_carry <= loss_low_sum[3];
    end
  end

  assign loss_count = {loss_high, loss_low_shown};

  // COMPLETION PULSE
  always_ff @(posedge slot_clk) begin
    if (rst) begin
      done_pulse <= 1'b0;
    end else begin
      done_pulse <= complete;
    end
  end

  // OUTPUTS
  always_comb begin
    head = '0;
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      head = head | (queue[k] & {64{read_hot[k]}});
    end
  end

  assign req = ring_req;
  assign head_kind = head[63:61];
  assign ring = ring_bind;
  assign done = done_pulse;
  assign done_write = write_dir;
  assign done_latency = latency;

  // CHECKS
  assert property (@(posedge clk) disable iff (rst) !(load && busy));
  assert property (@(posedge clk) disable iff (rst) (level & (level + 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (rst) !(pop && !head_valid));
  assert property (@(posedge clk) disable iff (rst) (grant & (grant - 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (rst) head_valid == level[0]);
  assert property (@(posedge clk) disable iff (rst) (grant & ~ring_req) == '0);

endmodule
