`timescale 1ns/1ps

module trc_reset_xcheck_tb;

  // CLOCKS
  // cfg_clk starts 370 ps after mc_clk, so no edge of one clock meets an edge of the other.
  logic mc_clk = 1'b0;
  logic cfg_clk = 1'b0;

  always #0.5 mc_clk = ~mc_clk;

  initial begin
    #0.37;
    forever #2.0 cfg_clk = ~cfg_clk;
  end

  // PORTS
  logic         mc_rst_n = 1'b1;
  logic         cfg_rst_n = 1'b1;
  logic         sch_acc_valid = 1'b0;
  logic [39:0]  sch_acc_addr = '0;
  logic [7:0]   sch_acc_tag = '0;
  logic [1:0]   sch_acc_type = '0;
  logic [5:0]   sch_acc_src = '0;
  logic [4:0]   sch_acc_entry = '0;
  logic         sch_cmd_valid = 1'b0;
  logic [2:0]   sch_cmd_op = '0;
  logic [7:0]   sch_cmd_tag = '0;
  logic [4:0]   sch_cmd_bank = '0;
  logic         sch_rdc_valid = 1'b0;
  logic [7:0]   sch_rdc_tag = '0;
  logic         sch_wrc_valid = 1'b0;
  logic [7:0]   sch_wrc_tag = '0;
  logic [143:0] sch_cause = '0;
  logic         sch_sample_flag;
  logic [47:0]  ts_time = '0;
  logic         cfg_req = 1'b0;
  logic         cfg_write = 1'b0;
  logic [11:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic         cfg_err;
  logic [31:0]  cfg_rdata;
  logic         irq_ring;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  trc_top dut (.*);

  // OUTPUT CHECKS
  // A domain's outputs are watched from the edge at which its first reset has taken hold, which is the third
  // rising edge of its clock after the pin falls, and never released afterwards. Chains 0 to 7 belong to mc_clk
  // and chain 8 to cfg_clk.
  bit    mc_watched = 1'b0;
  bit    cfg_watched = 1'b0;
  string phase = "start";
  int    unknown_count = 0;
  int    check_count = 0;
  string first_failure = "";

  task automatic report_unknown(input string name, input string value);
    unknown_count++;
    if (first_failure == "") begin
      first_failure = $sformatf("%s = %s at %0.3f ns (%s)", name, value, $realtime, phase);
    end
    if (unknown_count <= 10) begin
      $display("UNKNOWN %s = %s at %0.3f ns (%s)", name, value, $realtime, phase);
    end
  endtask

  task automatic check_bit(input string name, input logic value);
    check_count++;
    if (value !== 1'b0 && value !== 1'b1) begin
      report_unknown(name, $sformatf("%b", value));
    end
  endtask

  task automatic check_outputs;
    if (mc_watched) begin
      check_bit("sch_sample_flag", sch_sample_flag);
      check_bit("irq_ring", irq_ring);
      for (int chain = 0; chain < 8; chain++) begin
        check_bit($sformatf("scan_out[%0d]", chain), scan_out[chain]);
      end
    end
    if (cfg_watched) begin
      check_bit("cfg_ack", cfg_ack);
      check_bit("cfg_err", cfg_err);
      check_bit("scan_out[8]", scan_out[8]);
      if (cfg_ack === 1'b1 && (^cfg_rdata === 1'bx)) begin
        report_unknown("cfg_rdata", $sformatf("%h", cfg_rdata));
      end
    end
  endtask

  // Strobes fall 50 ps off the 100 ps grid, away from every clock edge.
  initial begin
    #0.05;
    forever begin
      check_outputs();
      #0.1;
    end
  end

  always @(negedge mc_rst_n) begin
    repeat (3) @(posedge mc_clk);
    #0.001;
    mc_watched = 1'b1;
    check_outputs();
  end

  always @(negedge cfg_rst_n) begin
    repeat (3) @(posedge cfg_clk);
    #0.001;
    cfg_watched = 1'b1;
    check_outputs();
  end

  // ACTIVITY SEEN
  int flags_seen = 0;
  int irq_seen = 0;

  always @(negedge mc_clk) begin
    ts_time <= ts_time + 1'b1;
    if (sch_sample_flag === 1'b1) flags_seen++;
    if (irq_ring === 1'b1) irq_seen++;
  end

  // RESET PULSES
  // Each pin falls 230 ps after an mc_clk edge and stays low for exactly its minimum length.
  localparam realtime MC_RESET_NS = 16.0;   // 16 mc_clk cycles
  localparam realtime CFG_RESET_NS = 16.0;  // 4 cfg_clk cycles

  task automatic pulse_mc_reset;
    @(posedge mc_clk);
    #0.23;
    mc_rst_n = 1'b0;
    #(MC_RESET_NS);
    mc_rst_n = 1'b1;
  endtask

  task automatic pulse_cfg_reset;
    @(posedge mc_clk);
    #0.23;
    cfg_rst_n = 1'b0;
    #(CFG_RESET_NS);
    cfg_rst_n = 1'b1;
  endtask

  task automatic pulse_both_resets;
    @(posedge mc_clk);
    #0.23;
    mc_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #(MC_RESET_NS);
    mc_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
  endtask

  // REGISTER PORT
  // Requests change 100 ps after a cfg_clk edge, and the answer is sampled at the falling edge of its cycle.
  int access_failures = 0;

  task automatic register_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                                 output logic [31:0] rdata, output logic err);
    int waited;
    @(posedge cfg_clk);
    #0.1;
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = wdata;
    waited = 0;
    rdata = 'x;
    err = 1'bx;
    forever begin
      @(negedge cfg_clk);
      if (cfg_ack === 1'b1) begin
        rdata = cfg_rdata;
        err = cfg_err;
        break;
      end
      waited++;
      if (waited > 64) begin
        access_failures++;
        $display("NO ACKNOWLEDGE for %s of 0x%h within 64 cfg_clk cycles (%s)", write ? "write" : "read", addr, phase);
        break;
      end
    end
    @(posedge cfg_clk);
    #0.1;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    @(posedge cfg_clk);
  endtask

  task automatic write_register(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic err;
    register_access(1'b1, addr, wdata, rdata, err);
    if (err !== 1'b0) begin
      access_failures++;
      $display("WRITE of 0x%h answered with cfg_err %b (%s)", addr, err, phase);
    end
  endtask

  task automatic read_register(input logic [11:0] addr, output logic [31:0] rdata);
    logic err;
    register_access(1'b0, addr, 32'd0, rdata, err);
    if (err !== 1'b0) begin
      access_failures++;
      $display("READ of 0x%h answered with cfg_err %b (%s)", addr, err, phase);
    end
  endtask

  // EVENT BUS
  logic [7:0] next_tag = 8'd1;

  task automatic accept(input int count);
    for (int i = 0; i < count; i++) begin
      @(negedge mc_clk);
      sch_acc_valid <= 1'b1;
      sch_acc_addr <= {8'h12, 24'h0, next_tag};
      sch_acc_tag <= next_tag;
      sch_acc_type <= next_tag[1:0];
      sch_acc_src <= next_tag[5:0];
      sch_acc_entry <= next_tag % 24;
      next_tag <= next_tag + 1'b1;
      @(negedge mc_clk);
      sch_acc_valid <= 1'b0;
      repeat (2) @(negedge mc_clk);
    end
  endtask

  // TRAFFIC
  // Sampling of every accept on the match test, and the ring interrupt at a fill of one record.
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_IRQ_EN = 12'h004;
  localparam logic [11:0] ADDR_RING_WMARK = 12'h005;
  localparam logic [11:0] ADDR_FILT_CTRL = 12'h010;
  localparam logic [11:0] ADDR_RING_FILL = 12'h040;
  localparam logic [11:0] ADDR_RING_DATA_LO = 12'h041;
  localparam logic [11:0] ADDR_RING_DATA_HI = 12'h042;

  int traffic_failures = 0;

  task automatic traffic(input string name);
    logic [31:0] value;
    int flags_before;
    int irq_before;
    phase = {name, ", programming"};
    write_register(ADDR_IRQ_EN, 32'h0000_000f);
    write_register(ADDR_RING_WMARK, 32'd1);
    write_register(ADDR_FILT_CTRL, 32'h0000_00f3);
    phase = {name, ", accepts"};
    flags_before = flags_seen;
    irq_before = irq_seen;
    accept(4);
    repeat (20) @(negedge mc_clk);
    phase = {name, ", register reads"};
    read_register(ADDR_ID, value);
    if (value !== 32'h5452_4301) begin
      traffic_failures++;
      $display("ID read 0x%h (%s)", value, phase);
    end
    read_register(ADDR_RING_FILL, value);
    read_register(ADDR_RING_DATA_LO, value);
    read_register(ADDR_RING_DATA_HI, value);
    if (flags_seen == flags_before) begin
      traffic_failures++;
      $display("No sample flag during %s", name);
    end
    if (irq_seen == irq_before) begin
      traffic_failures++;
      $display("No ring interrupt during %s", name);
    end
  endtask

  // SEQUENCE
  // The resets first act on a design whose state is entirely unknown, in the order that +order names. Each
  // reset is then repeated alone, and both together, on a known design under traffic.
  string order;

  initial begin
    if (!$value$plusargs("order=%s", order)) order = "together";

    phase = "unknown state";
    repeat (8) @(posedge mc_clk);

    // Icarus compares no strings in a case statement.
    if (order == "together") begin
      phase = "both resets from unknown state";
      pulse_both_resets();
    end else if (order == "mc_first") begin
      phase = "mc_rst_n alone from unknown state";
      pulse_mc_reset();
      repeat (30) @(posedge mc_clk);
      phase = "cfg_rst_n alone after mc_rst_n";
      pulse_cfg_reset();
    end else if (order == "cfg_first") begin
      phase = "cfg_rst_n alone from unknown state";
      pulse_cfg_reset();
      repeat (30) @(posedge mc_clk);
      phase = "mc_rst_n alone after cfg_rst_n";
      pulse_mc_reset();
    end else begin
      $display("RESET XCHECK FAIL: unknown order '%s'", order);
      $finish;
    end

    phase = "idle bus after release";
    repeat (40) @(posedge mc_clk);
    traffic("first traffic");

    fork
      begin
        phase = "mc_rst_n alone under traffic";
        pulse_mc_reset();
      end
      accept(3);
    join
    repeat (20) @(posedge mc_clk);
    traffic("traffic after mc_rst_n");

    fork
      begin
        phase = "cfg_rst_n alone under traffic";
        pulse_cfg_reset();
      end
      accept(3);
    join
    repeat (20) @(posedge mc_clk);
    traffic("traffic after cfg_rst_n");

    fork
      begin
        phase = "both resets under traffic";
        pulse_both_resets();
      end
      accept(3);
    join
    repeat (20) @(posedge mc_clk);
    traffic("traffic after both resets");
    repeat (20) @(posedge mc_clk);

    // VERDICT
    if (!mc_watched || !cfg_watched) begin
      $display("RESET XCHECK FAIL (%s): a domain was never watched", order);
    end else if (unknown_count > 0) begin
      $display("RESET XCHECK FAIL (%s): %0d unknown samples, first %s", order, unknown_count, first_failure);
    end else if (access_failures > 0 || traffic_failures > 0) begin
      $display("RESET XCHECK FAIL (%s): %0d register and %0d traffic failures", order, access_failures,
               traffic_failures);
    end else begin
      $display("RESET XCHECK PASS (%s): %0d output samples known, %0d sample flags, %0d cycles of interrupt",
               order, check_count, flags_seen, irq_seen);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #20000;
    $display("RESET XCHECK FAIL (%s): watchdog at %0.1f ns (%s)", order, $realtime, phase);
    $finish;
  end

endmodule
