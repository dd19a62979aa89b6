// Latency histogram of one direction, updated by read-modify-write.
module trc_hist
  import trc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  // COMPLETIONS
  input  logic                    done,
  input  logic [LATENCY_BITS-1:0] done_latency,

  // COMMAND
  input  logic                    clear,

  // SOFTWARE READ
  input  logic                    sw_req,        // pulse, one read at a time
  input  logic [6:0]              sw_bin,
  output logic                    sw_done,       // pulse
  output logic [63:0]             sw_data        // with sw_done, held until the next read
);

  localparam int BIN_BITS = 7;

  logic pipe_clk;
  logic wipe;

  // Latency stage, the bin is formed from it
  logic                    lat_valid;
  logic [LATENCY_BITS-1:0] lat_value;
  logic [BIN_BITS-1:0]     lat_bin;

  // Software read waiting for the port
  logic                    sw_pending;
  logic [BIN_BITS-1:0]     sw_pending_bin;

  // H0: address at the read port
  logic                    h0_update;
  logic                    h0_read;
  logic [BIN_BITS-1:0]     h0_bin;

  // H1: count from the port or forwarded
  logic                    h1_update;
  logic                    h1_read;
  logic [BIN_BITS-1:0]     h1_bin;
  logic                    h1_known;       // bin valid when it was read
  logic [63:0]             h1_base;
  logic [63:0]             read_data;

  // H2: new count at the write port
  logic                    h2_update;
  logic [BIN_BITS-1:0]     h2_bin;
  logic [63:0]             h2_count;

  // H3: count written at the previous edge
  logic                    h3_update;
  logic [63:0]             h3_count;

  logic [HIST_BINS-1:0]    bin_valid;

  assign wipe = rst | clear;

  // CLOCK GATE
  logic pipe_active;

  assign pipe_active = done | lat_valid | sw_req | sw_pending | h0_update | h0_read
                     | h1_update | h1_read | h2_update | h3_update | sw_done | clear;

  trc_icg u_icg_pipe (
    .clk       (clk),
    .rst       (rst),
    .enable    (pipe_active),
    .scan_en   (scan_en),
    .gated_clk (pipe_clk)
  );

  // BIN FUNCTION
  always_comb begin
    if (lat_value[LATENCY_BITS-1:6] == '0) begin
      lat_bin = lat_value[BIN_BITS-1:0];
    end else if (lat_value[LATENCY_BITS-1:11] == '0 && lat_value[10:4] < 7'd67) begin
      lat_bin = lat_value[10:4] + 7'd60;
    end else begin
      lat_bin = 7'd127;
    end
  end

  // LATENCY STAGE
  always_ff @(posedge pipe_clk) begin
    lat_valid <= done & ~rst;
    lat_value <= done_latency;
  end

  // READ PORT
  // Completions have the port first. A software read takes the first cycle
  // without a completion of this direction.
  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      sw_pending <= 1'b0;
    end else if (sw_req) begin
      sw_pending <= 1'b1;
    end else if (!lat_valid) begin
      sw_pending <= 1'b0;
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (sw_req) begin
      sw_pending_bin <= sw_bin;
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      h0_update <= 1'b0;
      h0_read <= 1'b0;
    end else begin
      h0_update <= lat_valid;
      h0_read <= sw_pending & ~lat_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (lat_valid) begin
      h0_bin <= lat_bin;
    end else begin
      h0_bin <= sw_pending_bin;
    end
  end

  trc_sram_rf_128x64 u_bins (
    .clk        (clk),
    .read       (h0_update | h0_read),
    .read_addr  (h0_bin),
    .read_data  (read_data),
    .write      (h2_update),
    .write_addr (h2_bin),
    .write_data (h2_count)
  );

  // H1 STAGE
  // The port misses the writes of H2 and of its own read edge (now in H3),
  // so those are forwarded, the younger first. The bin matches are made a
  // cycle early against the entries that will then be in H2 and H3. A clear
  // drops the counts in flight and marks the entry that was read at the
  // clear edge as unknown.
  logic forward_h2;
  logic forward_h3;

  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      h1_update <= 1'b0;
      h1_read <= 1'b0;
    end else begin
      h1_update <= h0_update;
      h1_read <= h0_read;
    end
  end

  always_ff @(posedge pipe_clk) begin
    h1_bin <= h0_bin;
    h1_known <= bin_valid[h0_bin] & ~wipe;
    forward_h2 <= h1_update & (h1_bin == h0_bin) & ~wipe;
    forward_h3 <= h2_update & (h2_bin == h0_bin) & ~wipe;
  end

  always_comb begin
    if (forward_h2) begin
      h1_base = h2_count;
    end else if (forward_h3) begin
      h1_base = h3_count;
    end else if (h1_known) begin
      h1_base = read_data;
    end else begin
      h1_base = '0;
    end
  end

  // H2 AND H3 STAGES
  // H1 increments only the low 16 bits behind the macro's read data and
  // passes their carry on. H2 adds the carry into the upper bits with a
  // prefix AND, ahead of the write and of the forwarding paths.
  logic [15:0] h2_low;
  logic [47:0] h2_high;
  logic        h2_carry;
  logic [47:0] high_ones;

  always_ff @(posedge pipe_clk) begin
    h2_update <= h1_update & ~wipe;
    h3_update <= h2_update & ~wipe;
  end

  always_ff @(posedge pipe_clk) begin
    h2_bin <= h1_bin;
    h2_low <= h1_base[15:0] + 16'd1;
    h2_carry <= &h1_base[15:0];
    h2_high <= h1_base[63:16];
    h3_count <= h2_count;
  end

  always_comb begin
    high_ones = h2_high;
    for (int level = 0; level < 6; level++) begin
      high_ones = high_ones & ((high_ones << (1 << level)) | ((48'd1 << (1 << level)) - 48'd1));
    end
  end

  assign h2_count = {h2_high ^ ({high_ones[46:0], 1'b1} & {48{h2_carry}}), h2_low};

  // VALID VECTOR
  always_ff @(posedge pipe_clk) begin
    if (wipe) begin
      bin_valid <= '0;
    end else if (h2_update) begin
      bin_valid[h2_bin] <= 1'b1;
    end
  end

  // SOFTWARE READ RESULT
  always_ff @(posedge pipe_clk) begin
    sw_done <= h1_read & ~rst;
  end

  always_ff @(posedge pipe_clk) begin
    if (h1_read) begin
      sw_data <= h1_base;
    end
  end

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (rst) !(sw_req && (sw_pending || h0_read || h1_read)));
  assert property (@(posedge clk) disable iff (rst) !(h0_update && h0_read));

endmodule
