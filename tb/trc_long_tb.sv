module trc_long_tb;
  import trc_model_pkg::*;
  import trc_bench_pkg::*;

  trc_bus bus ();

  trc_top dut (
    .mc_clk(bus.mc_clk),
    .mc_rst_n(bus.mc_rst_n),
    .cfg_clk(bus.cfg_clk),
    .cfg_rst_n(bus.cfg_rst_n),
    .sch_acc_valid(bus.sch_acc_valid),
    .sch_acc_addr(bus.sch_acc_addr),
    .sch_acc_tag(bus.sch_acc_tag),
    .sch_acc_type(bus.sch_acc_type),
    .sch_acc_src(bus.sch_acc_src),
    .sch_acc_entry(bus.sch_acc_entry),
    .sch_cmd_valid(bus.sch_cmd_valid),
    .sch_cmd_op(bus.sch_cmd_op),
    .sch_cmd_tag(bus.sch_cmd_tag),
    .sch_cmd_bank(bus.sch_cmd_bank),
    .sch_rdc_valid(bus.sch_rdc_valid),
    .sch_rdc_tag(bus.sch_rdc_tag),
    .sch_wrc_valid(bus.sch_wrc_valid),
    .sch_wrc_tag(bus.sch_wrc_tag),
    .sch_cause(bus.sch_cause),
    .sch_sample_flag(bus.sch_sample_flag),
    .ts_time(bus.ts_time),
    .cfg_req(bus.cfg_req),
    .cfg_write(bus.cfg_write),
    .cfg_addr(bus.cfg_addr),
    .cfg_wdata(bus.cfg_wdata),
    .cfg_ack(bus.cfg_ack),
    .cfg_err(bus.cfg_err),
    .cfg_rdata(bus.cfg_rdata),
    .irq_ring(bus.irq_ring),
    .scan_en(bus.scan_en),
    .scan_mode(bus.scan_mode),
    .scan_in(bus.scan_in),
    .scan_out(bus.scan_out)
  );

  // SLOT LOSS PRESET
  // On the RTL every slot carries a preset that loads the high part of its
  // loss counter when asked. A netlist has no trc_slot to bind to, so there
  // presets stays 0 and the counts start from zero.
  int presets = 0;
  int preset_slot = -1;
  int preset_requests = 0;

  bind trc_slot trc_loss_preset #(.SLOT(SLOT)) u_loss_preset (.clk(clk));

  localparam longint COUNTER_CARRY = 64'd1 << 23;   // carry out of the low 23 bits of a counter
  localparam longint HIST_CARRY = 64'd1 << 16;      // first carry into the upper 48 bits of a bin
  localparam int HIST_LATENCY = 4;
  localparam logic [31:0] FILT_ALL = 32'h0000_00F3;  // SAMPLE_EN, MATCH_EN, every type, no mask

  real mc_period = 1.0;
  string test_name = "";
  longint cycle = 0;

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", mc_period));
    forever begin
      #(mc_period / 2.0);
      bus.mc_clk = ~bus.mc_clk;
    end
  end

  initial begin
    #(0.37);
    forever begin
      #2.0;
      bus.cfg_clk = ~bus.cfg_clk;
    end
  end

  // REGISTER PORT
  task automatic transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit err);
    int waited = 0;
    @(negedge bus.cfg_clk);
    bus.cfg_write = write;
    bus.cfg_addr = addr;
    bus.cfg_wdata = write ? wdata : 32'd0;
    bus.cfg_req = 1'b1;
    do begin
      @(negedge bus.cfg_clk);
      waited++;
    end while (bus.cfg_ack !== 1'b1 && waited < 40);
    counted();
    if (bus.cfg_ack !== 1'b1)
      fail($sformatf("transfer to %03h not acknowledged within 40 cfg_clk cycles", addr));
    rdata = bus.cfg_rdata;
    err = bus.cfg_err;
    @(negedge bus.cfg_clk);
    bus.cfg_req = 1'b0;
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit err;
    transfer(1, addr, data, rdata, err);
    counted();
    if (err)
      fail($sformatf("write of %08h to %03h answered with cfg_err", data, addr));
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] data);
    bit err;
    transfer(0, addr, 0, data, err);
    counted();
    if (err)
      fail($sformatf("read of %03h answered with cfg_err", addr));
  endtask

  task automatic read_wide(input logic [11:0] lo_addr, output logic [63:0] value);
    logic [31:0] low;
    logic [31:0] high;
    read_reg(lo_addr, low);
    read_reg(lo_addr + 12'd1, high);
    value = {high, low};
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_reg(addr, data);
    counted();
    if (data !== expected)
      fail($sformatf("%s (%03h) reads %08h, expected %08h", what, addr, data, expected));
  endtask

  // Long waits take one delay rather than an event per cycle, which keeps
  // the counter run fast. They end at a falling edge of mc_clk.
  task automatic wait_cycles(longint n);
    if (n > 64) begin
      @(negedge bus.mc_clk);
      #(real'(n - 2) * mc_period + mc_period / 4.0);
      n = 1;
    end
    repeat (n) @(negedge bus.mc_clk);
  endtask

  // SCHEDULER
  // Inputs change at the falling edge of mc_clk. Events are planned by cycle,
  // and the traffic of the histogram test adds one accept in every cycle with
  // its completion 4 cycles later. An accept presented in cycle k is flagged
  // in cycle k + 3.
  typedef struct {
    logic [7:0] tag;
    bit write;
    logic [4:0] entry;
    logic [39:0] addr;
  } accept_t;

  accept_t accept_plan[longint];
  logic [7:0] command_plan[longint];
  logic [7:0] done_plan[2][longint];
  bit accept_write[longint];
  bit traffic_on = 0;
  longint traffic_count = 0;
  longint accepts[2];
  longint sampled[2];

  always @(negedge bus.mc_clk) begin
    cycle++;

    // FLAG OF THE ACCEPT OF THREE CYCLES AGO
    if (accept_write.exists(cycle - 3)) begin
      if (bus.sch_sample_flag === 1'b1)
        sampled[accept_write[cycle - 3]]++;
      accept_write.delete(cycle - 3);
    end else if (bus.sch_sample_flag !== 1'b0) begin
      counted();
      fail($sformatf("cycle %0d: sch_sample_flag is %b with no accept three cycles earlier", cycle,
                     bus.sch_sample_flag));
    end

    // TRAFFIC
    // Reads and writes take turns, so each direction leaves every other
    // cycle without a completion. Entries above 23 keep cause code 0.
    if (traffic_on) begin
      accept_t a;
      a.tag = 8'(traffic_count);
      a.write = 1'(traffic_count % 2);
      a.entry = 5'(24 + traffic_count % 8);
      a.addr = 40'(traffic_count);
      accept_plan[cycle] = a;
      done_plan[a.write][cycle + HIST_LATENCY] = a.tag;
      traffic_count++;
    end

    // PINS
    bus.sch_acc_valid = accept_plan.exists(cycle);
    if (accept_plan.exists(cycle)) begin
      bus.sch_acc_tag = accept_plan[cycle].tag;
      bus.sch_acc_type = {1'b0, accept_plan[cycle].write};
      bus.sch_acc_entry = accept_plan[cycle].entry;
      bus.sch_acc_addr = accept_plan[cycle].addr;
      bus.sch_acc_src = 6'(accept_plan[cycle].addr);
      accept_write[cycle] = accept_plan[cycle].write;
      accepts[accept_plan[cycle].write]++;
      accept_plan.delete(cycle);
    end
    bus.sch_cmd_valid = command_plan.exists(cycle);
    if (command_plan.exists(cycle)) begin
      bus.sch_cmd_tag = command_plan[cycle];
      bus.sch_cmd_op = trc_pkg::OP_ACT;
      bus.sch_cmd_bank = 5'(cycle);
      command_plan.delete(cycle);
    end
    bus.sch_rdc_valid = done_plan[0].exists(cycle);
    if (done_plan[0].exists(cycle)) begin
      bus.sch_rdc_tag = done_plan[0][cycle];
      done_plan[0].delete(cycle);
    end
    bus.sch_wrc_valid = done_plan[1].exists(cycle);
    if (done_plan[1].exists(cycle)) begin
      bus.sch_wrc_tag = done_plan[1][cycle];
      done_plan[1].delete(cycle);
    end
    bus.ts_time = 48'(cycle);
  end

  // RESET
  task automatic start();
    #0.1;
    bus.mc_rst_n = 1'b0;
    bus.cfg_rst_n = 1'b0;
    repeat (16)
      @(negedge bus.mc_clk);
    bus.mc_rst_n = 1'b1;
    @(negedge bus.cfg_clk);
    bus.cfg_rst_n = 1'b1;
    repeat (8)
      @(negedge bus.cfg_clk);
    expect_reg(A_ID, ID_VALUE, "ID");
  endtask

  // CAUSE COUNTERS ACROSS THE CARRY
  // Every queue entry of both directions shows code k for exactly
  // phase_cycles cycles, k from 1 to 7, and then code 0 for as long. Each
  // counter passes 2^23, so its carry runs 18 bits into the upper part of the
  // adder, through every level of the prefix AND that a count below 2^37
  // uses. Code 0 also stands around both snapshots, so the counters of codes
  // 1 to 7 are exact and those of code 0 follow from the cycle counter.
  task automatic test_counter_carry();
    longint phase_cycles = (COUNTER_CARRY + NUM_ENTRIES - 1) / NUM_ENTRIES + 64;
    logic [63:0] first_cycle;
    logic [63:0] last_cycle;
    logic [63:0] value;
    longint counted_cycles;

    write_reg(A_CTRL, 32'd1);
    wait_cycles(16);
    write_reg(A_CMD, CMD_SNAPSHOT_CLEAR);
    read_wide(A_CYCLE_SNAP, first_cycle);

    for (int k = 1; k <= 8; k++) begin
      @(negedge bus.mc_clk);
      bus.sch_cause = {(2 * NUM_ENTRIES){3'(k % 8)}};
      wait_cycles(phase_cycles - 1);
    end
    @(negedge bus.mc_clk);
    bus.sch_cause = '0;

    wait_cycles(16);
    write_reg(A_CMD, CMD_SNAPSHOT);
    read_wide(A_CYCLE_SNAP, last_cycle);
    counted_cycles = longint'(last_cycle - first_cycle);
    counted();
    if (counted_cycles < 8 * phase_cycles || counted_cycles > 8 * phase_cycles + 400)
      fail($sformatf("the cycle counter moved by %0d between the snapshots, expected a little over %0d",
                     counted_cycles, 8 * phase_cycles));

    for (int d = 0; d < 2; d++)
      for (int k = 0; k < trc_pkg::NUM_CAUSES; k++) begin
        longint expected;
        expected = (k == 0) ? NUM_ENTRIES * (counted_cycles - 7 * phase_cycles) : NUM_ENTRIES * phase_cycles;
        read_wide(A_CNT_SNAP + 12'(2 * (8 * d + k)), value);
        counted();
        if (value !== 64'(expected))
          fail($sformatf("counter of direction %0d, code %0d reads %0d, expected %0d", d, k, value, expected));
        counted();
        if (expected < COUNTER_CARRY)
          fail($sformatf("bench: counter of direction %0d, code %0d stays below 2^23", d, k));
      end
  endtask

  // HISTOGRAM BINS ACROSS THE CARRY
  // Requests of latency 4 in every cycle, reads and writes in turn, until
  // both bins hold more than 2^16 completions. RING_DISCARD keeps the rings
  // from filling, so FINAL records never hold a slot.
  task automatic test_hist_carry();
    string direction[2] = '{"read", "write"};
    logic [63:0] value;
    logic [31:0] word;
    longint total;

    write_reg(A_FILT_CTRL, FILT_ALL);
    wait_cycles(8);
    traffic_on = 1;
    while (sampled[0] < HIST_CARRY + 32 || sampled[1] < HIST_CARRY + 32)
      write_reg(A_CMD, 32'h0000_0F00);
    traffic_on = 0;
    wait_cycles(64);
    write_reg(A_CMD, 32'h0000_0F00);
    wait_cycles(16);
    expect_reg(A_SLOT_BUSY, 32'd0, "SLOT_BUSY after the last completion");

    for (int d = 0; d < 2; d++) begin
      read_wide((d ? A_HIST_WR : A_HIST_RD) + 12'(2 * hist_bin(HIST_LATENCY)), value);
      counted();
      if (value !== 64'(sampled[d]))
        fail($sformatf("%s histogram bin %0d reads %0d, expected %0d", direction[d], hist_bin(HIST_LATENCY),
                       value, sampled[d]));
      read_wide((d ? A_HIST_WR : A_HIST_RD) + 12'(2 * (hist_bin(HIST_LATENCY) + 1)), value);
      counted();
      if (value !== 64'd0)
        fail($sformatf("%s histogram bin %0d reads %0d, expected 0", direction[d], hist_bin(HIST_LATENCY) + 1,
                       value));
    end
    total = sampled[0] + sampled[1];
    expect_reg(A_SAMPLED, 32'(total), "SAMPLED_COUNT");
    read_reg(A_NOSLOT, word);
    counted();
    if (longint'(word) != accepts[0] + accepts[1] - total)
      fail($sformatf("NOSLOT_COUNT reads %0d, but %0d of %0d accepts were not flagged", word,
                     accepts[0] + accepts[1] - total, accepts[0] + accepts[1]));
    $display("histogram carry: %0d reads and %0d writes sampled of %0d accepts", sampled[0], sampled[1],
             accepts[0] + accepts[1]);
  endtask

  // SLOT LOSS SATURATION
  // One request on slot 0 issues a STEP every other cycle. Ring 0 takes 512
  // records and the slot queue 4 more, so every STEP after the 514th is
  // lost. The count starts just below its limit where the preset exists.
  task automatic issue_steps(int count, logic [7:0] tag);
    for (int i = 0; i < count; i++)
      command_plan[cycle + 2 + 2 * i] = tag;
    wait_cycles(2 * count + 2);
  endtask

  task automatic expect_loss(longint base, longint lost, string when);
    longint expected = base + lost;
    wait_cycles(8);
    expect_reg(A_SLOT_LOSS, (expected > 64'hFFFF_FFFF) ? 32'hFFFF_FFFF : 32'(expected), when);
  endtask

  task automatic test_loss_saturation();
    longint base;
    accept_t accept;

    counted();
    if (presets != 0 && presets != NUM_SLOTS)
      fail($sformatf("bench: %0d slot loss presets, expected none or %0d", presets, NUM_SLOTS));
    base = 0;
    if (presets != 0) begin
      preset_slot = 0;
      preset_requests++;
      base = 64'hFFFF_FFF8;
    end
    $display("slot loss presets: %0d", presets);
    wait_cycles(4);
    expect_loss(base, 0, "SLOT_LOSS[0] after the preset");

    write_reg(A_FILT_CTRL, FILT_ALL);
    wait_cycles(8);
    accept.tag = 8'h5C;
    accept.write = 0;
    accept.entry = 5'd30;
    accept.addr = 40'h12_3456_7890;
    accept_plan[cycle + 2] = accept;
    wait_cycles(8);

    issue_steps(RING_DEPTH - 2 + trc_pkg::QUEUE_DEPTH + 3, 8'h5C);
    expect_loss(base, 3, "SLOT_LOSS[0] after three lost STEP records");
    issue_steps(10, 8'h5C);
    expect_loss(base, 13, "SLOT_LOSS[0] after thirteen lost STEP records");
    issue_steps(4, 8'h5C);
    expect_loss(base, 17, "SLOT_LOSS[0] after seventeen lost STEP records");
    write_reg(A_CMD, CMD_STAT_CLEAR);
    expect_loss(0, 0, "SLOT_LOSS[0] after STAT_CLEAR");
    issue_steps(2, 8'h5C);
    expect_loss(0, 2, "SLOT_LOSS[0] counting again after STAT_CLEAR");

    // The FINAL waits for the full ring until it is discarded.
    done_plan[0][cycle + 2] = 8'h5C;
    wait_cycles(34);
    expect_reg(A_SLOT_BUSY, 32'd1, "SLOT_BUSY with the FINAL waiting for ring 0");
    write_reg(A_CMD, 32'h0000_0100);
    wait_cycles(32);
    expect_reg(A_SLOT_BUSY, 32'd0, "SLOT_BUSY after RING_DISCARD");
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    error_count = 0;
    check_count = 0;
    start();
    case (test_name)
      "counter_carry": test_counter_carry();
      "hist_carry": test_hist_carry();
      "loss_saturation": test_loss_saturation();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    $display("checks %0d, errors %0d, cycles %0d", check_count, error_count, cycle);
    if (error_count == 0 && check_count >= 10)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // WATCHDOG
  initial begin
    longint limit_ns = 4_000_000;
    void'($value$plusargs("watchdog_ns=%d", limit_ns));
    #(real'(limit_ns));
    fail($sformatf("watchdog: the test did not finish within %0d ns", limit_ns));
    $display("BENCH FAIL");
    $finish;
  end

endmodule

module trc_loss_preset #(
  parameter int SLOT = 0
) (
  input logic clk
);

  int served = 0;

  initial trc_long_tb.presets++;

  // A deposit, so the flop takes it as its old value at the next edge.
  always @(negedge clk) begin
    if (trc_long_tb.preset_slot == SLOT && trc_long_tb.preset_requests != served) begin
      served = trc_long_tb.preset_requests;
      trc_slot.loss_high = '1;
    end
  end

endmodule
