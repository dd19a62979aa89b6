`timescale 1ns/1ps

module trc_scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int PATTERN = 256;        // cycles compared once the longest chain is full
  localparam int MAX_CYCLES = 8192;

  // CLOCKS
  // Both clocks run at the shift frequency, 100 MHz, in phase.
  logic mc_clk = 1'b0;
  logic cfg_clk = 1'b0;

  always #5 mc_clk = ~mc_clk;
  always #5 cfg_clk = ~cfg_clk;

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
  logic         scan_en = 1'b1;
  logic         scan_mode = 1'b1;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  trc_top dut (.*);

  // EXPECTED CHAINS
  // +lengthN and +invertingN give chain N's flop count and whether its scan_out shows the input inverted.
  int length [CHAINS];
  bit inverting [CHAINS];
  bit sent [CHAINS][MAX_CYCLES];
  bit seen [CHAINS][MAX_CYCLES];
  int longest;
  int cycles;
  int failures;

  // A 32-bit Galois LFSR per chain, each from its own seed.
  logic [31:0] lfsr [CHAINS];

  function automatic string inversion(bit inverted);
    return inverted ? ", inverted" : "";
  endfunction

  function automatic bit shows_pattern(int chain, int latency, bit inverted, int last);
    for (int n = latency; n <= last; n++) begin
      if (seen[chain][n] != (sent[chain][n - latency + 1] ^ inverted)) return 1'b0;
    end
    return 1'b1;
  endfunction

  initial begin
    longest = 0;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("inverting%0d=%%d", chain), value)) begin
        $display("SCAN SHIFT FAIL: no expected length for chain %0d", chain);
        $finish;
      end
      inverting[chain] = value[0];
      if (length[chain] > longest) longest = length[chain];
      lfsr[chain] = 32'h1234_5678 + 32'h0101_0101 * chain;
    end
    cycles = longest + PATTERN;
    if (cycles >= MAX_CYCLES) begin
      $display("SCAN SHIFT FAIL: chains longer than the bench allows (%0d)", longest);
      $finish;
    end

    // SHIFT
    // Bit n enters at rising edge n, and scan_out is read at the falling edge after it.
    for (int n = 1; n <= cycles; n++) begin
      @(negedge mc_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (n > 1) seen[chain][n - 1] = scan_out[chain];
        lfsr[chain] = (lfsr[chain] >> 1) ^ (lfsr[chain][0] ? 32'h8020_0003 : 32'h0);
        sent[chain][n] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
    end
    @(negedge mc_clk);
    for (int chain = 0; chain < CHAINS; chain++) begin
      seen[chain][cycles] = scan_out[chain];
    end

    // COMPARE
    // A chain of length L shows bit n - L + 1 after edge n. Where that fails, the latency that does fit over at
    // least half the pattern is searched for and reported.
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (shows_pattern(chain, length[chain], inverting[chain], cycles)) begin
        $display("chain %0d: %0d flops, pattern seen after exactly %0d cycles%s", chain, length[chain],
                 length[chain], inversion(inverting[chain]));
      end else begin
        int found;
        bit found_inverted;
        found = 0;
        for (int latency = 1; latency <= cycles - PATTERN / 2 && found == 0; latency++) begin
          for (int inverted = 0; inverted < 2 && found == 0; inverted++) begin
            if (shows_pattern(chain, latency, inverted[0], cycles)) begin
              found = latency;
              found_inverted = inverted[0];
            end
          end
        end
        failures++;
        if (found > 0) begin
          $display("chain %0d: expected %0d flops%s, pattern seen after %0d cycles%s", chain, length[chain],
                   inversion(inverting[chain]), found, inversion(found_inverted));
        end else begin
          $display("chain %0d: expected %0d flops%s, pattern never seen at scan_out[%0d]", chain, length[chain],
                   inversion(inverting[chain]), chain);
        end
      end
    end

    if (failures > 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    end
    $finish;
  end

endmodule
