module trc_tb;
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

  // The bench lives in a class: module tasks with timing are inlined into
  // their callers by Verilator, which makes one process too large to compile.
  trc_bench bench = new(bus);
  real mc_period = 1.0;
  real cfg_period = 4.0;
  real cfg_phase;

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", mc_period));
    bench.mc_period = mc_period;
    forever begin
      #(mc_period / 2.0);
      bus.mc_clk = ~bus.mc_clk;
    end
  end

  // cfg_clk starts at a phase off the 0.5 ns grid of mc_clk, drawn from the seed.
  initial begin
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    cfg_phase = 0.13 + 0.5 * real'(seed % 7) + 0.07 * real'(seed % 5);
    #(cfg_phase);
    forever begin
      #(cfg_period / 2.0);
      bus.cfg_clk = ~bus.cfg_clk;
    end
  end

  // EDGES
  always @(posedge bus.mc_clk) bench.mc_edge();

  always @(negedge bus.mc_clk) bench.drive_cycle();

  always @(posedge bus.cfg_clk) begin
    bench.cfg_edge();
    #1.0;
    bench.cfg_monitor();
  end

  // RESET AGENTS
  initial bench.mc_reset_agent();

  initial bench.cfg_reset_agent();

  // MAIN
  initial begin
    bench.run();
    $finish;
  end

  // ASSERTIONS
  // The design's assertions are held off until the power-up reset is
  // released, since the flops may start from random values. Both domains are
  // in reset by then.
  initial begin
    $assertoff;
    @(posedge bus.mc_rst_n);
    $asserton;
  end

  // WATCHDOG
  initial begin
    longint limit_ns = 400_000;
    void'($value$plusargs("watchdog_ns=%d", limit_ns));
    #(real'(limit_ns));
    fail($sformatf("watchdog: the test did not finish within %0d ns", limit_ns));
    bench.finished = 1;
    $display("BENCH FAIL");
    $finish;
  end

endmodule
