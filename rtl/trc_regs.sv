// Control and status registers of the mc_clk domain, with the read path.
module trc_regs
  import trc_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   scan_en,

  // ACCESS FROM THE REGISTER PORT
  input  logic                                   access_valid,   // pulse, fields held until access_done
  input  logic                                   access_write,
  input  logic [11:0]                            access_addr,
  input  logic [31:0]                            access_wdata,
  output logic                                   access_done,    // pulse
  output logic                                   access_err,
  output logic [31:0]                            access_rdata,

  // FILTER SETTINGS
  output logic                                   filt_apply,
  output logic                                   filt_sample_en,
  output logic                                   filt_match_en,
  output logic                                   filt_random_en,
  output logic [3:0]                             filt_type_en,
  output logic [39:0]                            filt_addr_match,
  output logic [39:0]                            filt_addr_mask,
  output logic [5:0]                             filt_src_match,
  output logic [5:0]                             filt_src_mask,
  output logic [15:0]                            filt_intv_base,
  output logic [15:0]                            filt_intv_mask,
  output logic [31:0]                            filt_seed,

  // COMMANDS AND CONTROL
  output logic                                   cmd_flush,
  output logic                                   cmd_snapshot,
  output logic                                   cmd_snapshot_clear,
  output logic                                   cmd_hist_clear_rd,
  output logic                                   cmd_hist_clear_wr,
  output logic                                   cmd_stat_clear,
  output logic [NUM_RINGS-1:0]                   cmd_ring_discard,
  output logic                                   cnt_en,
  output logic [RING_PTR_BITS-1:0]               ring_wmark,

  // FILTER AND SLOT STATUS
  input  logic [NUM_SLOTS-1:0]                   slot_busy,
  input  logic [NUM_SLOTS-1:0][31:0]             slot_loss,
  input  logic                                   noslot_event,
  input  logic                                   sampled_event,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                                   missed_event,   // for the sample-missed status, not used yet
  /* verilator lint_on UNUSEDSIGNAL */

  // RINGS
  output logic [NUM_RINGS-1:0]                   ring_rd_req,
  input  logic [NUM_RINGS-1:0]                   ring_rd_done,
  input  logic [NUM_RINGS-1:0]                   ring_rd_empty,
  input  logic [NUM_RINGS-1:0][63:0]             ring_rd_data,
  input  logic [NUM_RINGS-1:0][RING_PTR_BITS-1:0] ring_fill,
  input  logic [NUM_RINGS-1:0]                   ring_at_wmark,

  // COUNTER SNAPSHOTS
  output logic [4:0]                             snap_sel,
  input  logic [47:0]                            snap_data,

  // HISTOGRAMS
  output logic                                   hist_rd_req,
  output logic                                   hist_wr_req,
  output logic [6:0]                             hist_bin,
  input  logic                                   hist_rd_done,
  input  logic                                   hist_wr_done,
  input  logic [63:0]                            hist_rd_data,
  input  logic [63:0]                            hist_wr_data,

  output logic                                   irq_ring
);

  localparam logic [31:0] ID_VALUE = 32'h5452_4301;
  localparam logic [31:0] INFO_VALUE = {16'(RING_DEPTH), 8'(NUM_RINGS), 8'(NUM_SLOTS)};
  localparam logic [RING_PTR_BITS-1:0] WMARK_RESET = RING_PTR_BITS'(RING_DEPTH / 2);

  // Local read sources, one select bit each
  localparam int SEL_ID = 0;
  localparam int SEL_INFO = 1;
  localparam int SEL_CTRL = 2;
  localparam int SEL_IRQ_EN = 3;
  localparam int SEL_WMARK = 4;
  localparam int SEL_IRQ_STATUS = 5;
  localparam int SEL_SLOT_BUSY = 6;
  localparam int SEL_NOSLOT = 7;
  localparam int SEL_SAMPLED = 8;
  localparam int SEL_FILT = 9;                       // eight filter registers
  localparam int SEL_HOLD_HI = SEL_FILT + 8;
  localparam int SEL_RING_FILL = SEL_HOLD_HI + 1;    // one per ring
  localparam int SEL_SLOT_LOSS = SEL_RING_FILL + NUM_RINGS;
  localparam int NUM_SEL = SEL_SLOT_LOSS + NUM_SLOTS;

  // Writable registers, one bit each
  localparam int WR_CTRL = 0;
  localparam int WR_CMD = 1;
  localparam int WR_IRQ_EN = 2;
  localparam int WR_WMARK = 3;
  localparam int WR_FILT = 4;                        // eight filter registers
  localparam int NUM_WR = WR_FILT + 8;

  // DECODE
  logic [NUM_SEL-1:0]   read_sel_next;
  logic [NUM_WR-1:0]    write_sel_next;
  logic                 mapped;
  logic                 ring_lo;
  logic                 snap_lo;
  logic                 snap_ring_writes;
  logic                 hist_rd_lo;
  logic                 hist_wr_lo;
  logic [4:0]           snap_index;

  always_comb begin
    read_sel_next = '0;
    write_sel_next = '0;
    mapped = 1'b0;
    ring_lo = 1'b0;
    snap_lo = 1'b0;
    snap_ring_writes = 1'b0;
    hist_rd_lo = 1'b0;
    hist_wr_lo = 1'b0;
    snap_index = '0;

    if (access_addr[11:5] == 7'h00) begin
      case (access_addr[4:0])
        5'h00: begin
          mapped = 1'b1;
          read_sel_next[SEL_ID] = 1'b1;
        end
        5'h01: begin
          mapped = 1'b1;
          read_sel_next[SEL_INFO] = 1'b1;
        end
        5'h02: begin
          mapped = 1'b1;
          read_sel_next[SEL_CTRL] = 1'b1;
          write_sel_next[WR_CTRL] = 1'b1;
        end
        5'h03: begin
          mapped = 1'b1;
          write_sel_next[WR_CMD] = 1'b1;
        end
        5'h04: begin
          mapped = 1'b1;
          read_sel_next[SEL_IRQ_EN] = 1'b1;
          write_sel_next[WR_IRQ_EN] = 1'b1;
        end
        5'h05: begin
          mapped = 1'b1;
          read_sel_next[SEL_WMARK] = 1'b1;
          write_sel_next[WR_WMARK] = 1'b1;
        end
        5'h06: begin
          mapped = 1'b1;
          read_sel_next[SEL_IRQ_STATUS] = 1'b1;
        end
        5'h08: begin
          mapped = 1'b1;
          read_sel_next[SEL_SLOT_BUSY] = 1'b1;
        end
        5'h09: begin
          mapped = 1'b1;
          read_sel_next[SEL_NOSLOT] = 1'b1;
        end
        5'h0A: begin
          mapped = 1'b1;
          read_sel_next[SEL_SAMPLED] = 1'b1;
        end
        5'h10, 5'h11, 5'h12, 5'h13, 5'h14, 5'h15, 5'h16, 5'h17: begin
          mapped = 1'b1;
          read_sel_next[SEL_FILT + 32'(access_addr[2:0])] = 1'b1;
          write_sel_next[WR_FILT + 32'(access_addr[2:0])] = 1'b1;
        end
        default: begin
          mapped = 1'b0;
        end
      endcase
    end

    // Slot loss counters, reading 0 above the last slot
    if (access_addr[11:4] == 8'h02) begin
      mapped = 1'b1;
      for (int s = 0; s < NUM_SLOTS; s++) begin
        if (access_addr[4:0] == 5'(s)) begin
          read_sel_next[SEL_SLOT_LOSS + s] = 1'b1;
        end
      end
    end

    // Rings
    if (access_addr[11:4] == 8'h04) begin
      case (access_addr[1:0])
        2'd0: begin
          mapped = 1'b1;
          read_sel_next[SEL_RING_FILL + 32'(access_addr[3:2])] = 1'b1;
        end
        2'd1: begin
          mapped = 1'b1;
          ring_lo = 1'b1;
        end
        2'd2: begin
          mapped = 1'b1;
          read_sel_next[SEL_HOLD_HI] = 1'b1;
        end
        default: begin
          mapped = 1'b0;
        end
      endcase
    end

    // Counter snapshots
    if (access_addr[11:5] == 7'h04) begin
      mapped = 1'b1;
      snap_index = {1'b0, access_addr[4:1]};
      snap_lo = ~access_addr[0];
      read_sel_next[SEL_HOLD_HI] = access_addr[0];
    end

    if (access_addr[11:1] == 11'h050) begin
      mapped = 1'b1;
      snap_index = 5'(2 * NUM_CAUSES);
      snap_lo = ~access_addr[0];
      read_sel_next[SEL_HOLD_HI] = access_addr[0];
    end

    if (access_addr[11:2] == 10'h029) begin
      mapped = 1'b1;
      snap_index = 5'(2 * NUM_CAUSES + 1) + 5'(access_addr[1:0]);
      snap_ring_writes = 1'b1;
    end

    // Histograms
    if (access_addr[11:8] == 4'h1 || access_addr[11:8] == 4'h2) begin
      mapped = 1'b1;
      hist_rd_lo = ~access_addr[0] & access_addr[8];
      hist_wr_lo = ~access_addr[0] & access_addr[9];
      read_sel_next[SEL_HOLD_HI] = access_addr[0];
    end
  end

  // ACCESS SEQUENCE
  // The decode is registered, then a local read or a write completes in the
  // next cycle. Ring, histogram and snapshot reads wait for their source.
  logic                 exec;
  logic                 exec_write;
  logic                 exec_err;
  logic [NUM_SEL-1:0]   read_sel;
  logic [NUM_WR-1:0]    write_sel;
  logic                 snap_wait;
  logic                 snap_ready;
  logic                 snap_capture;
  logic                 ring_wait;
  logic                 hist_wait;

  always_ff @(posedge clk) begin
    if (rst) begin
      exec <= 1'b0;
      snap_wait <= 1'b0;
      snap_ready <= 1'b0;
      ring_wait <= 1'b0;
      hist_wait <= 1'b0;
      ring_rd_req <= '0;
      hist_rd_req <= 1'b0;
      hist_wr_req <= 1'b0;
    end else begin
      exec <= access_valid;
      snap_wait <= access_valid & ~access_write & (snap_lo | snap_ring_writes);
      snap_ready <= snap_wait;
      ring_rd_req <= '0;
      hist_rd_req <= 1'b0;
      hist_wr_req <= 1'b0;
      if (access_valid && !access_write) begin
        ring_rd_req[access_addr[3:2]] <= ring_lo;
        hist_rd_req <= hist_rd_lo;
        hist_wr_req <= hist_wr_lo;
      end
      if (access_valid && !access_write && ring_lo) begin
        ring_wait <= 1'b1;
      end else if (|ring_rd_done) begin
        ring_wait <= 1'b0;
      end
      if (access_valid && !access_write && (hist_rd_lo || hist_wr_lo)) begin
        hist_wait <= 1'b1;
      end else if (hist_rd_done || hist_wr_done) begin
        hist_wait <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      exec_write <= access_write;
      exec_err <= ~mapped | (access_write & ~(|write_sel_next));
      read_sel <= read_sel_next & {NUM_SEL{~access_write}};
      write_sel <= write_sel_next & {NUM_WR{access_write}};
      snap_capture <= snap_lo;
      snap_sel <= snap_index;
      hist_bin <= access_addr[7:1];
    end
  end

  logic write_strobe;

  assign write_strobe = exec & exec_write & ~exec_err;

  // LONG READ RESULTS
  logic        ring_answer;
  logic        ring_empty;
  logic [63:0] ring_data;
  logic        hist_answer;
  logic [63:0] hist_data;
  logic        hold_load;
  logic [31:0] hold_next;

  always_comb begin
    ring_data = '0;
    ring_empty = 1'b0;
    for (int r = 0; r < NUM_RINGS; r++) begin
      ring_data = ring_data | (ring_rd_data[r] & {64{ring_rd_done[r]}});
      ring_empty = ring_empty | (ring_rd_empty[r] & ring_rd_done[r]);
    end
  end

  assign ring_answer = ring_wait & (|ring_rd_done);
  assign hist_answer = hist_wait & (hist_rd_done | hist_wr_done);
  assign hist_data = hist_rd_done ? hist_rd_data : hist_wr_data;

  always_comb begin
    hold_load = 1'b0;
    hold_next = '0;
    if (snap_ready && snap_capture) begin
      hold_load = 1'b1;
      hold_next = {16'd0, snap_data[47:32]};
    end
    if (ring_answer && !ring_empty) begin
      hold_load = 1'b1;
      hold_next = ring_data[63:32];
    end
    if (hist_answer) begin
      hold_load = 1'b1;
      hold_next = hist_data[63:32];
    end
  end

  // WRITABLE REGISTERS AND HOLD REGISTER
  logic        reg_clk;
  logic [6:0]  filt_ctrl;
  logic [31:0] hold_high;      // the low half is returned at the low-word read
  logic [NUM_RINGS-1:0] irq_en;

  trc_icg u_icg_regs (
    .clk       (clk),
    .rst       (rst),
    .enable    (write_strobe | hold_load),
    .scan_en   (scan_en),
    .gated_clk (reg_clk)
  );

  always_ff @(posedge reg_clk) begin
    if (rst) begin
      cnt_en <= 1'b0;
      irq_en <= '0;
      ring_wmark <= WMARK_RESET;
      filt_ctrl <= '0;
      filt_addr_match <= '0;
      filt_addr_mask <= '0;
      filt_src_match <= '0;
      filt_src_mask <= '0;
      filt_intv_base <= '0;
      filt_intv_mask <= '0;
      filt_seed <= '0;
    end else if (write_strobe) begin
      if (write_sel[WR_CTRL]) begin
        cnt_en <= access_wdata[0];
      end
      if (write_sel[WR_IRQ_EN]) begin
        irq_en <= access_wdata[NUM_RINGS-1:0];
      end
      if (write_sel[WR_WMARK]) begin
        ring_wmark <= access_wdata[RING_PTR_BITS-1:0];
      end
      if (write_sel[WR_FILT + 0]) begin
        filt_ctrl <= {access_wdata[7:4], access_wdata[2:0]};
      end
      if (write_sel[WR_FILT + 1]) begin
        filt_addr_match[31:0] <= access_wdata;
      end
      if (write_sel[WR_FILT + 2]) begin
        filt_addr_match[39:32] <= access_wdata[7:0];
      end
      if (write_sel[WR_FILT + 3]) begin
        filt_addr_mask[31:0] <= access_wdata;
      end
      if (write_sel[WR_FILT + 4]) begin
        filt_addr_mask[39:32] <= access_wdata[7:0];
      end
      if (write_sel[WR_FILT + 5]) begin
        filt_src_match <= access_wdata[5:0];
        filt_src_mask <= access_wdata[13:8];
      end
      if (write_sel[WR_FILT + 6]) begin
        filt_intv_base <= access_wdata[15:0];
        filt_intv_mask <= access_wdata[31:16];
      end
      if (write_sel[WR_FILT + 7]) begin
        filt_seed <= access_wdata;
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    if (rst) begin
      hold_high <= '0;
    end else if (hold_load) begin
      hold_high <= hold_next;
    end
  end

  assign filt_sample_en = filt_ctrl[0];
  assign filt_match_en = filt_ctrl[1];
  assign filt_random_en = filt_ctrl[2];
  assign filt_type_en = filt_ctrl[6:3];

  // COMMAND PULSES
  always_ff @(posedge clk) begin
    if (rst) begin
      filt_apply <= 1'b0;
      cmd_flush <= 1'b0;
      cmd_snapshot <= 1'b0;
      cmd_snapshot_clear <= 1'b0;
      cmd_hist_clear_rd <= 1'b0;
      cmd_hist_clear_wr <= 1'b0;
      cmd_stat_clear <= 1'b0;
      cmd_ring_discard <= '0;
    end else begin
      filt_apply <= write_strobe & write_sel[WR_FILT];
      cmd_flush <= write_strobe & write_sel[WR_CMD] & access_wdata[0];
      cmd_snapshot <= write_strobe & write_sel[WR_CMD] & access_wdata[1];
      cmd_snapshot_clear <= write_strobe & write_sel[WR_CMD] & access_wdata[2];
      cmd_hist_clear_rd <= write_strobe & write_sel[WR_CMD] & access_wdata[3];
      cmd_hist_clear_wr <= write_strobe & write_sel[WR_CMD] & access_wdata[4];
      cmd_stat_clear <= write_strobe & write_sel[WR_CMD] & access_wdata[5];
      cmd_ring_discard <= {NUM_RINGS{write_strobe & write_sel[WR_CMD]}} & access_wdata[8 +: NUM_RINGS];
    end
  end

  // STATISTICS
  logic [31:0] noslot_count;
  logic [31:0] sampled_count;

  always_ff @(posedge clk) begin
    if (rst || cmd_stat_clear) begin
      noslot_count <= '0;
      sampled_count <= '0;
    end else begin
      if (noslot_event && noslot_count != '1) begin
        noslot_count <= noslot_count + 1'b1;
      end
      if (sampled_event) begin
        sampled_count <= sampled_count + 1'b1;
      end
    end
  end

  // LOCAL READ MULTIPLEXER
  logic [NUM_SEL-1:0][31:0] read_source;
  logic [31:0]              local_data;

  always_comb begin
    read_source = '0;
    read_source[SEL_ID] = ID_VALUE;
    read_source[SEL_INFO] = INFO_VALUE;
    read_source[SEL_CTRL] = 32'(cnt_en);
    read_source[SEL_IRQ_EN] = 32'(irq_en);
    read_source[SEL_WMARK] = 32'(ring_wmark);
    read_source[SEL_IRQ_STATUS] = 32'(ring_at_wmark);
    read_source[SEL_SLOT_BUSY] = 32'(slot_busy);
    read_source[SEL_NOSLOT] = noslot_count;
    read_source[SEL_SAMPLED] = sampled_count;
    read_source[SEL_FILT + 0] = {24'd0, filt_ctrl[6:3], 1'b0, filt_ctrl[2:0]};
    read_source[SEL_FILT + 1] = filt_addr_match[31:0];
    read_source[SEL_FILT + 2] = 32'(filt_addr_match[39:32]);
    read_source[SEL_FILT + 3] = filt_addr_mask[31:0];
    read_source[SEL_FILT + 4] = 32'(filt_addr_mask[39:32]);
    read_source[SEL_FILT + 5] = {18'd0, filt_src_mask, 2'd0, filt_src_match};
    read_source[SEL_FILT + 6] = {filt_intv_mask, filt_intv_base};
    read_source[SEL_FILT + 7] = filt_seed;
    read_source[SEL_HOLD_HI] = hold_high;
    for (int r = 0; r < NUM_RINGS; r++) begin
      read_source[SEL_RING_FILL + r] = 32'(ring_fill[r]);
    end
    for (int s = 0; s < NUM_SLOTS; s++) begin
      read_source[SEL_SLOT_LOSS + s] = slot_loss[s];
    end
  end

  always_comb begin
    local_data = '0;
    for (int i = 0; i < NUM_SEL; i++) begin
      local_data = local_data | (read_source[i] & {32{read_sel[i]}});
    end
  end

  // ANSWER
  logic exec_local;

  assign exec_local = exec & ~exec_write & ~exec_err & ~snap_wait & ~ring_wait & ~hist_wait;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_done <= 1'b0;
      access_err <= 1'b0;
      access_rdata <= '0;
    end else begin
      access_done <= 1'b0;
      access_err <= 1'b0;
      access_rdata <= '0;
      if (exec && (exec_write || exec_err)) begin
        access_done <= 1'b1;
        access_err <= exec_err;
      end
      if (exec_local) begin
        access_done <= 1'b1;
        access_rdata <= local_data;
      end
      if (snap_ready) begin
        access_done <= 1'b1;
        access_rdata <= snap_data[31:0];
      end
      if (ring_answer) begin
        access_done <= 1'b1;
        access_err <= ring_empty;
        access_rdata <= ring_empty ? 32'd0 : ring_data[31:0];
      end
      if (hist_answer) begin
        access_done <= 1'b1;
        access_rdata <= hist_data[31:0];
      end
    end
  end

  // INTERRUPT
  always_ff @(posedge clk) begin
    if (rst) begin
      irq_ring <= 1'b0;
    end else begin
      irq_ring <= |(ring_at_wmark & irq_en);
    end
  end

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (rst) !(access_valid && (exec || snap_wait || snap_ready || ring_wait || hist_wait)));
  assert property (@(posedge clk) disable iff (rst) (ring_rd_done & (ring_rd_done - 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (rst) !(hist_rd_done && hist_wr_done));
  // The snapshot select is loaded with every access and not reset, so it is
  // checked only in the cycle in which the snapshot read uses it.
  assert property (@(posedge clk) disable iff (rst) !snap_wait || snap_sel <= 5'(2 * NUM_CAUSES + NUM_RINGS));

endmodule
