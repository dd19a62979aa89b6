// Sampling filter, slot allocation and the sample flag.
module trc_filter
  import trc_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 scan_en,

  // ACCEPT FROM THE INPUT REGISTERS
  input  logic                                 acc_valid,
  input  logic [39:0]                          acc_addr,
  input  logic [7:0]                           acc_tag,
  input  logic [1:0]                           acc_type,
  input  logic [5:0]                           acc_src,
  input  logic [4:0]                           acc_entry,
  input  logic [47:0]                          timestamp,

  // SETTINGS FROM THE SHADOW REGISTERS
  input  logic                                 filt_apply,
  input  logic                                 filt_sample_en,
  input  logic                                 filt_match_en,
  input  logic                                 filt_random_en,
  input  logic [3:0]                           filt_type_en,
  input  logic [39:0]                          filt_addr_match,
  input  logic [39:0]                          filt_addr_mask,
  input  logic [5:0]                           filt_src_match,
  input  logic [5:0]                           filt_src_mask,
  input  logic [15:0]                          filt_intv_base,
  input  logic [15:0]                          filt_intv_mask,
  input  logic [31:0]                          filt_seed,

  // SLOT STATE
  input  logic [NUM_SLOTS-1:0]                 slot_busy,
  input  logic [NUM_SLOTS-1:0][RING_BITS-1:0]  slot_ring,

  // ALLOCATION
  output logic [NUM_SLOTS-1:0]                 slot_load,    // at most one bit, loads that slot at this edge
  output logic [RING_BITS-1:0]                 bind_ring,    // ring of the slot loaded one cycle earlier
  output logic [39:0]                          alloc_addr,   // accept fields one cycle after the input registers
  output logic [7:0]                           alloc_tag,
  output logic [1:0]                           alloc_type,
  output logic [5:0]                           alloc_src,
  output logic [4:0]                           alloc_entry,
  output logic [47:0]                          alloc_time,
  output logic                                 sch_sample_flag,

  // EVENTS TO THE REGISTERS
  output logic                                 noslot_event,
  output logic                                 sampled_event,
  output logic                                 missed_event  // random interval expired with no free slot
);

  localparam logic [31:0] LFSR_TAPS = 32'h8020_0003;

  logic        filter_clk;
  logic        sample_en;
  logic        match_en;
  logic        random_en;
  logic [3:0]  type_en;
  logic [39:0] addr_match;
  logic [39:0] addr_mask;
  logic [5:0]  src_match;
  logic [5:0]  src_mask;
  logic [15:0] intv_base;
  logic [15:0] intv_mask;
  logic [31:0] lfsr;
  logic [16:0] interval;       // accepts left before the interval expires
  logic        interval_zero;

  // CLOCK GATES
  // The settings and the accept copy are loaded whenever their gates open,
  // so the gates stand for their enables.
  logic settings_clk;
  logic accept_clk;
  logic counted;

  assign counted = acc_valid & sample_en & random_en;

  trc_icg u_icg_settings (
    .clk       (clk),
    .rst       (rst),
    .enable    (filt_apply),
    .scan_en   (scan_en),
    .gated_clk (settings_clk)
  );

  trc_icg u_icg (
    .clk       (clk),
    .rst       (rst),
    .enable    (filt_apply | counted),
    .scan_en   (scan_en),
    .gated_clk (filter_clk)
  );

  trc_icg u_icg_accept (
    .clk       (clk),
    .rst       (rst),
    .enable    (acc_valid),
    .scan_en   (scan_en),
    .gated_clk (accept_clk)
  );

  // SETTINGS
  always_ff @(posedge settings_clk) begin
    if (rst) begin
      sample_en <= 1'b0;
      match_en <= 1'b0;
      random_en <= 1'b0;
      type_en <= '0;
      addr_match <= '0;
      addr_mask <= '0;
      src_match <= '0;
      src_mask <= '0;
      intv_base <= '0;
      intv_mask <= '0;
    end else begin
      sample_en <= filt_sample_en;
      match_en <= filt_match_en;
      random_en <= filt_random_en;
      type_en <= filt_type_en;
      addr_match <= filt_addr_match;
      addr_mask <= filt_addr_mask;
      src_match <= filt_src_match;
      src_mask <= filt_src_mask;
      intv_base <= filt_intv_base;
      intv_mask <= filt_intv_mask;
    end
  end

  // RANDOM INTERVAL
  logic        expire;
  logic [31:0] lfsr_step;

  // The zero test is kept in a flop of its own, because the pick below is
  // on the longest path of the allocation cycle.
  assign expire = counted & interval_zero;
  assign lfsr_step = (lfsr >> 1) ^ (lfsr[0] ? LFSR_TAPS : 32'd0);

  always_ff @(posedge filter_clk) begin
    if (rst) begin
      lfsr <= 32'd1;
      interval <= '0;
      interval_zero <= 1'b1;
    end else if (filt_apply) begin
      lfsr <= (filt_seed == '0) ? 32'd1 : filt_seed;
      interval <= {1'b0, filt_intv_base};
      interval_zero <= (filt_intv_base == '0);
    end else if (expire) begin
      lfsr <= lfsr_step;
      interval <= {1'b0, intv_base} + {1'b0, lfsr_step[15:0] & intv_mask};
      interval_zero <= (intv_base == '0) & ((lfsr_step[15:0] & intv_mask) == '0);
    end else if (counted) begin
      interval <= interval - 1'b1;
      interval_zero <= (interval == 17'd1);
    end
  end

  // MATCH AND PICK
  logic match;
  logic pick;

  assign match = match_en
               & (((acc_addr ^ addr_match) & addr_mask) == '0)
               & (((acc_src ^ src_match) & src_mask) == '0)
               & type_en[acc_type];
  assign pick = acc_valid & sample_en & (match | expire);

  // LOWEST FREE SLOT
  logic [NUM_SLOTS-1:0] free;
  logic [NUM_SLOTS-1:0] first_free;
  logic                 any_free;
  logic                 allocate;

  assign free = ~slot_busy;
  assign any_free = |free;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      first_free[s] = free[s] & ~seen;
      seen = seen | free[s];
    end
  end

  assign allocate = pick & any_free;
  assign slot_load = pick ? first_free : '0;

  // LEAST-LOADED RING
  // The ring is chosen in the cycle after the load, from the busy slots that
  // the load saw, and reaches the slot together with its ACCEPT records.
  logic [NUM_SLOTS-1:0]              busy_seen;
  logic [NUM_RINGS-1:0][SLOT_BITS:0] ring_load;

  always_ff @(posedge clk) begin
    busy_seen <= slot_busy;
  end

  always_comb begin
    for (int r = 0; r < NUM_RINGS; r++) begin
      ring_load[r] = '0;
      for (int s = 0; s < NUM_SLOTS; s++) begin
        ring_load[r] = ring_load[r] + (SLOT_BITS+1)'(busy_seen[s] & (slot_ring[s] == RING_BITS'(r)));
      end
    end
  end

  always_comb begin
    bind_ring = '0;
    for (int r = NUM_RINGS - 1; r >= 0; r--) begin
      logic least;
      least = 1'b1;
      for (int o = 0; o < NUM_RINGS; o++) begin
        if (o < r) begin
          least = least & (ring_load[r] < ring_load[o]);
        end else if (o > r) begin
          least = least & (ring_load[r] <= ring_load[o]);
        end
      end
      if (least) begin
        bind_ring = RING_BITS'(r);
      end
    end
  end

  // ACCEPT FIELDS FOR THE LOADED SLOT
  always_ff @(posedge accept_clk) begin
    alloc_addr <= acc_addr;
    alloc_tag <= acc_tag;
    alloc_type <= acc_type;
    alloc_src <= acc_src;
    alloc_entry <= acc_entry;
    alloc_time <= timestamp;
  end

  // SAMPLE FLAG AND EVENTS
  logic allocated;

  always_ff @(posedge clk) begin
    if (rst) begin
      allocated <= 1'b0;
      sch_sample_flag <= 1'b0;
      noslot_event <= 1'b0;
      sampled_event <= 1'b0;
      missed_event <= 1'b0;
    end else begin
      allocated <= allocate;
      sch_sample_flag <= allocated;
      noslot_event <= pick & ~any_free;
      sampled_event <= allocate;
      missed_event <= expire & ~any_free;
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst) (slot_load & (slot_load - 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (rst) (slot_load & slot_busy) == '0);

endmodule
