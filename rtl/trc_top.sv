// Sampled request tracer of one DDR5 channel controller.
module trc_top
  import trc_pkg::*;
(
  input  logic         mc_clk,
  input  logic         mc_rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  // SCHEDULER EVENT BUS
  input  logic         sch_acc_valid,
  input  logic [39:0]  sch_acc_addr,
  input  logic [7:0]   sch_acc_tag,
  input  logic [1:0]   sch_acc_type,
  input  logic [5:0]   sch_acc_src,
  input  logic [4:0]   sch_acc_entry,
  input  logic         sch_cmd_valid,
  input  logic [2:0]   sch_cmd_op,
  input  logic [7:0]   sch_cmd_tag,
  input  logic [4:0]   sch_cmd_bank,
  input  logic         sch_rdc_valid,
  input  logic [7:0]   sch_rdc_tag,
  input  logic         sch_wrc_valid,
  input  logic [7:0]   sch_wrc_tag,
  input  logic [143:0] sch_cause,
  output logic         sch_sample_flag,
  input  logic [47:0]  ts_time,

  // REGISTER PORT
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic         cfg_err,
  output logic [31:0]  cfg_rdata,

  output logic         irq_ring,

  // SCAN
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [8:0]   scan_in,    // chains are stitched by the flow
  output logic [8:0]   scan_out
);

  assign scan_out = '0;

  // RESETS
  logic mc_rst;
  logic cfg_rst;

  trc_reset_sync u_reset_sync_mc (
    .clk         (mc_clk),
    .rst_n_async (mc_rst_n),
    .scan_mode   (scan_mode),
    .rst         (mc_rst)
  );

  trc_reset_sync u_reset_sync_cfg (
    .clk         (cfg_clk),
    .rst_n_async (cfg_rst_n),
    .scan_mode   (scan_mode),
    .rst         (cfg_rst)
  );

  // INPUT REGISTERS
  logic         ev_acc_valid;
  logic [39:0]  ev_acc_addr;
  logic [7:0]   ev_acc_tag;
  logic [1:0]   ev_acc_type;
  logic [5:0]   ev_acc_src;
  logic [4:0]   ev_acc_entry;
  logic         ev_cmd_valid;
  logic [7:0]   ev_cmd_tag;
  logic         ev_rdc_valid;
  logic [7:0]   ev_rdc_tag;
  logic         ev_wrc_valid;
  logic [7:0]   ev_wrc_tag;
  logic [47:0]  ev_timestamp;
  logic [143:0] ev_cause_slot;
  logic [143:0] ev_cause_count;
  logic [2:0]   ev_cmd_op_late;
  logic [4:0]   ev_cmd_bank_late;
  logic [15:0]  ev_timestamp_late;

  trc_event_in u_event_in (
    .clk            (mc_clk),
    .rst            (mc_rst),
    .sch_acc_valid  (sch_acc_valid),
    .sch_acc_addr   (sch_acc_addr),
    .sch_acc_tag    (sch_acc_tag),
    .sch_acc_type   (sch_acc_type),
    .sch_acc_src    (sch_acc_src),
    .sch_acc_entry  (sch_acc_entry),
    .sch_cmd_valid  (sch_cmd_valid),
    .sch_cmd_op     (sch_cmd_op),
    .sch_cmd_tag    (sch_cmd_tag),
    .sch_cmd_bank   (sch_cmd_bank),
    .sch_rdc_valid  (sch_rdc_valid),
    .sch_rdc_tag    (sch_rdc_tag),
    .sch_wrc_valid  (sch_wrc_valid),
    .sch_wrc_tag    (sch_wrc_tag),
    .sch_cause      (sch_cause),
    .ts_time        (ts_time),
    .acc_valid      (ev_acc_valid),
    .acc_addr       (ev_acc_addr),
    .acc_tag        (ev_acc_tag),
    .acc_type       (ev_acc_type),
    .acc_src        (ev_acc_src),
    .acc_entry      (ev_acc_entry),
    .cmd_valid      (ev_cmd_valid),
    .cmd_tag        (ev_cmd_tag),
    .rdc_valid      (ev_rdc_valid),
    .rdc_tag        (ev_rdc_tag),
    .wrc_valid      (ev_wrc_valid),
    .wrc_tag        (ev_wrc_tag),
    .timestamp      (ev_timestamp),
    .cause_slot     (ev_cause_slot),
    .cause_count    (ev_cause_count),
    .cmd_op_late    (ev_cmd_op_late),
    .cmd_bank_late  (ev_cmd_bank_late),
    .timestamp_late (ev_timestamp_late)
  );

  // REGISTER OUTPUTS
  logic                     filt_apply;
  logic                     filt_sample_en;
  logic                     filt_match_en;
  logic                     filt_random_en;
  logic [3:0]               filt_type_en;
  logic [39:0]              filt_addr_match;
  logic [39:0]              filt_addr_mask;
  logic [5:0]               filt_src_match;
  logic [5:0]               filt_src_mask;
  logic [15:0]              filt_intv_base;
  logic [15:0]              filt_intv_mask;
  logic [31:0]              filt_seed;
  logic                     cmd_flush;
  logic                     cmd_snapshot;
  logic                     cmd_snapshot_clear;
  logic                     cmd_hist_clear_rd;
  logic                     cmd_hist_clear_wr;
  logic                     cmd_stat_clear;
  logic [NUM_RINGS-1:0]     cmd_ring_discard;
  logic                     cnt_en;
  logic [RING_PTR_BITS-1:0] ring_wmark;

  // FILTER
  logic [NUM_SLOTS-1:0]                slot_busy;
  logic [NUM_SLOTS-1:0][RING_BITS-1:0] slot_ring;
  logic [NUM_SLOTS-1:0]                slot_load;
  logic [RING_BITS-1:0]                bind_ring;
  logic [39:0]                         alloc_addr;
  logic [7:0]                          alloc_tag;
  logic [1:0]                          alloc_type;
  logic [5:0]                          alloc_src;
  logic [4:0]                          alloc_entry;
  logic [47:0]                         alloc_time;
  logic                                noslot_event;
  logic                                sampled_event;
  logic                                missed_event;

  trc_filter u_filter (
    .clk             (mc_clk),
    .rst             (mc_rst),
    .scan_en         (scan_en),
    .acc_valid       (ev_acc_valid),
    .acc_addr        (ev_acc_addr),
    .acc_tag         (ev_acc_tag),
    .acc_type        (ev_acc_type),
    .acc_src         (ev_acc_src),
    .acc_entry       (ev_acc_entry),
    .timestamp       (ev_timestamp),
    .filt_apply      (filt_apply),
    .filt_sample_en  (filt_sample_en),
    .filt_match_en   (filt_match_en),
    .filt_random_en  (filt_random_en),
    .filt_type_en    (filt_type_en),
    .filt_addr_match (filt_addr_match),
    .filt_addr_mask  (filt_addr_mask),
    .filt_src_match  (filt_src_match),
    .filt_src_mask   (filt_src_mask),
    .filt_intv_base  (filt_intv_base),
    .filt_intv_mask  (filt_intv_mask),
    .filt_seed       (filt_seed),
    .slot_busy       (slot_busy),
    .slot_ring       (slot_ring),
    .slot_load       (slot_load),
    .bind_ring       (bind_ring),
    .alloc_addr      (alloc_addr),
    .alloc_tag       (alloc_tag),
    .alloc_type      (alloc_type),
    .alloc_src       (alloc_src),
    .alloc_entry     (alloc_entry),
    .alloc_time      (alloc_time),
    .sch_sample_flag (sch_sample_flag),
    .noslot_event    (noslot_event),
    .sampled_event   (sampled_event),
    .missed_event    (missed_event)
  );

  // SAMPLE SLOTS
  logic [NUM_SLOTS-1:0][NUM_RINGS-1:0]    slot_req;
  logic [NUM_SLOTS-1:0][NUM_RINGS-1:0]    slot_grant;
  logic [NUM_SLOTS-1:0][63:0]             slot_head;
  logic [NUM_SLOTS-1:0][2:0]              slot_head_kind;
  logic [NUM_SLOTS-1:0][31:0]             slot_loss;
  logic [NUM_SLOTS-1:0]                   slot_done;
  logic [NUM_SLOTS-1:0]                   slot_done_write;
  logic [NUM_SLOTS-1:0][LATENCY_BITS-1:0] slot_done_latency;

  for (genvar s = 0; s < NUM_SLOTS; s++) begin : g_slot
    trc_slot #(
      .SLOT (s)
    ) u_slot (
      .clk            (mc_clk),
      .rst            (mc_rst),
      .scan_en        (scan_en),
      .load           (slot_load[s]),
      .acc_tag        (ev_acc_tag),
      .acc_write      (ev_acc_type[0]),
      .acc_entry      (ev_acc_entry),
      .bind_ring      (bind_ring),
      .alloc_addr     (alloc_addr),
      .alloc_tag      (alloc_tag),
      .alloc_type     (alloc_type),
      .alloc_src      (alloc_src),
      .alloc_entry    (alloc_entry),
      .alloc_time     (alloc_time),
      .cmd_valid      (ev_cmd_valid),
      .cmd_tag        (ev_cmd_tag),
      .rdc_valid      (ev_rdc_valid),
      .rdc_tag        (ev_rdc_tag),
      .wrc_valid      (ev_wrc_valid),
      .wrc_tag        (ev_wrc_tag),
      .cause_slot     (ev_cause_slot),
      .cmd_op_late    (ev_cmd_op_late),
      .cmd_bank_late  (ev_cmd_bank_late),
      .timestamp_late (ev_timestamp_late),
      .cmd_flush      (cmd_flush),
      .cmd_stat_clear (cmd_stat_clear),
      .req            (slot_req[s]),
      .head           (slot_head[s]),
      .head_kind      (slot_head_kind[s]),
      .grant          (slot_grant[s]),
      .busy           (slot_busy[s]),
      .ring           (slot_ring[s]),
      .loss_count     (slot_loss[s]),
      .done           (slot_done[s]),
      .done_write     (slot_done_write[s]),
      .done_latency   (slot_done_latency[s])
    );
  end

  // RINGS
  logic [NUM_RINGS-1:0]                    ring_rd_req;
  logic [NUM_RINGS-1:0]                    ring_rd_done;
  logic [NUM_RINGS-1:0]                    ring_rd_empty;
  logic [NUM_RINGS-1:0][63:0]              ring_rd_data;
  logic [NUM_RINGS-1:0][RING_PTR_BITS-1:0] ring_fill;
  logic [NUM_RINGS-1:0]                    ring_at_wmark;
  logic [NUM_RINGS-1:0][31:0]              ring_write_count;

  for (genvar r = 0; r < NUM_RINGS; r++) begin : g_ring
    logic [NUM_SLOTS-1:0]           req;
    logic [NUM_SLOTS-1:0]           grant;
    logic                           push;
    logic                           active;
    logic                           stage_valid;
    logic [RING_PTR_BITS-2:0]       stage_addr;
    logic [63:0]                    stage_data;
    logic [RING_PTR_BITS-2:0]       write_addr;

    for (genvar s = 0; s < NUM_SLOTS; s++) begin : g_leg
      assign req[s] = slot_req[s][r];
      assign slot_grant[s][r] = grant[s];
    end

    trc_ring_arb u_arb (
      .clk         (mc_clk),
      .rst         (mc_rst),
      .scan_en     (scan_en),
      .req         (req),
      .head        (slot_head),
      .head_kind   (slot_head_kind),
      .grant       (grant),
      .fill        (ring_fill[r]),
      .write_addr  (write_addr),
      .push        (push),
      .active      (active),
      .stage_valid (stage_valid),
      .stage_addr  (stage_addr),
      .stage_data  (stage_data)
    );

    trc_ring u_ring (
      .clk         (mc_clk),
      .rst         (mc_rst),
      .scan_en     (scan_en),
      .push        (push),
      .active      (active),
      .stage_valid (stage_valid),
      .stage_addr  (stage_addr),
      .stage_data  (stage_data),
      .write_addr  (write_addr),
      .fill        (ring_fill[r]),
      .rd_req      (ring_rd_req[r]),
      .rd_done     (ring_rd_done[r]),
      .rd_empty    (ring_rd_empty[r]),
      .rd_data     (ring_rd_data[r]),
      .discard     (cmd_ring_discard[r]),
      .ring_wmark  (ring_wmark),
      .at_wmark    (ring_at_wmark[r]),
      .write_count (ring_write_count[r])
    );
  end

  // CAUSE COUNTERS
  logic [4:0]  snap_sel;
  logic [47:0] snap_data;

  trc_cause_count u_cause_count (
    .clk                (mc_clk),
    .rst                (mc_rst),
    .scan_en            (scan_en),
    .cause_count        (ev_cause_count),
    .cnt_en             (cnt_en),
    .cmd_snapshot       (cmd_snapshot),
    .cmd_snapshot_clear (cmd_snapshot_clear),
    .ring_write_count   (ring_write_count),
    .snap_sel           (snap_sel),
    .snap_data          (snap_data)
  );

  // HISTOGRAMS
  // At most one read and one write completion arrive per cycle, so at most
  // one slot per direction completes and the merge is a plain AND-OR.
  logic                    done_rd;
  logic                    done_wr;
  logic [LATENCY_BITS-1:0] done_rd_latency;
  logic [LATENCY_BITS-1:0] done_wr_latency;

  always_comb begin
    done_rd = 1'b0;
    done_wr = 1'b0;
    done_rd_latency = '0;
    done_wr_latency = '0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      done_rd = done_rd | (slot_done[s] & ~slot_done_write[s]);
      done_wr = done_wr | (slot_done[s] & slot_done_write[s]);
      done_rd_latency = done_rd_latency | (slot_done_latency[s] & {LATENCY_BITS{slot_done[s] & ~slot_done_write[s]}});
      done_wr_latency = done_wr_latency | (slot_done_latency[s] & {LATENCY_BITS{slot_done[s] & slot_done_write[s]}});
    end
  end

  logic        hist_rd_req;
  logic        hist_wr_req;
  logic [6:0]  hist_bin;
  logic        hist_rd_done;
  logic        hist_wr_done;
  logic [63:0] hist_rd_data;
  logic [63:0] hist_wr_data;

  trc_hist u_hist_rd (
    .clk          (mc_clk),
    .rst          (mc_rst),
    .scan_en      (scan_en),
    .done         (done_rd),
    .done_latency (done_rd_latency),
    .clear        (cmd_hist_clear_rd),
    .sw_req       (hist_rd_req),
    .sw_bin       (hist_bin),
    .sw_done      (hist_rd_done),
    .sw_data      (hist_rd_data)
  );

  trc_hist u_hist_wr (
    .clk          (mc_clk),
    .rst          (mc_rst),
    .scan_en      (scan_en),
    .done         (done_wr),
    .done_latency (done_wr_latency),
    .clear        (cmd_hist_clear_wr),
    .sw_req       (hist_wr_req),
    .sw_bin       (hist_bin),
    .sw_done      (hist_wr_done),
    .sw_data      (hist_wr_data)
  );

  // REGISTERS
  logic        access_valid;
  logic        access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic        access_err;
  logic [31:0] access_rdata;

  trc_regs u_regs (
    .clk                (mc_clk),
    .rst                (mc_rst),
    .scan_en            (scan_en),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_addr        (access_addr),
    .access_wdata       (access_wdata),
    .access_done        (access_done),
    .access_err         (access_err),
    .access_rdata       (access_rdata),
    .filt_apply         (filt_apply),
    .filt_sample_en     (filt_sample_en),
    .filt_match_en      (filt_match_en),
    .filt_random_en     (filt_random_en),
    .filt_type_en       (filt_type_en),
    .filt_addr_match    (filt_addr_match),
    .filt_addr_mask     (filt_addr_mask),
    .filt_src_match     (filt_src_match),
    .filt_src_mask      (filt_src_mask),
    .filt_intv_base     (filt_intv_base),
    .filt_intv_mask     (filt_intv_mask),
    .filt_seed          (filt_seed),
    .cmd_flush          (cmd_flush),
    .cmd_snapshot       (cmd_snapshot),
    .cmd_snapshot_clear (cmd_snapshot_clear),
    .cmd_hist_clear_rd  (cmd_hist_clear_rd),
    .cmd_hist_clear_wr  (cmd_hist_clear_wr),
    .cmd_stat_clear     (cmd_stat_clear),
    .cmd_ring_discard   (cmd_ring_discard),
    .cnt_en             (cnt_en),
    .ring_wmark         (ring_wmark),
    .slot_busy          (slot_busy),
    .slot_loss          (slot_loss),
    .noslot_event       (noslot_event),
    .sampled_event      (sampled_event),
    .missed_event       (missed_event),
    .ring_rd_req        (ring_rd_req),
    .ring_rd_done       (ring_rd_done),
    .ring_rd_empty      (ring_rd_empty),
    .ring_rd_data       (ring_rd_data),
    .ring_fill          (ring_fill),
    .ring_at_wmark      (ring_at_wmark),
    .snap_sel           (snap_sel),
    .snap_data          (snap_data),
    .hist_rd_req        (hist_rd_req),
    .hist_wr_req        (hist_wr_req),
    .hist_bin           (hist_bin),
    .hist_rd_done       (hist_rd_done),
    .hist_wr_done       (hist_wr_done),
    .hist_rd_data       (hist_rd_data),
    .hist_wr_data       (hist_wr_data),
    .irq_ring           (irq_ring)
  );

  // REGISTER PORT
  trc_cfg_port u_cfg_port (
    .cfg_clk      (cfg_clk),
    .cfg_rst      (cfg_rst),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_err      (cfg_err),
    .cfg_rdata    (cfg_rdata),
    .clk          (mc_clk),
    .rst          (mc_rst),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_err   (access_err),
    .access_rdata (access_rdata)
  );

endmodule
