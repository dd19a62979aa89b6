// Register port front end and its four-phase handshake between the two clocks.
module trc_cfg_port (
  // CFG_CLK DOMAIN
  input  logic        cfg_clk,
  input  logic        cfg_rst,        // synchronous, active high
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic        cfg_err,
  output logic [31:0] cfg_rdata,

  // MC_CLK DOMAIN
  input  logic        clk,
  input  logic        rst,
  output logic        access_valid,   // pulse, fields held until the next access
  output logic        access_write,
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic        access_err,
  input  logic [31:0] access_rdata
);

  // CFG_CLK SIDE
  // The request level and the held transfer are the only signals that cross
  // to mc_clk. A reset of this side drops the request but keeps the held
  // transfer, which the mc_clk side may still be taking over.
  logic        request;
  logic        held_write;
  logic [11:0] held_addr;
  logic [31:0] held_wdata;
  logic        ack_seen;
  logic        answer_err;
  logic [31:0] answer_rdata;
  logic        mc_ack;
  logic        take;

  trc_sync u_sync_ack (
    .clk (cfg_clk),
    .d   (mc_ack),
    .q   (ack_seen)
  );

  // A new request waits until the acknowledge of the previous one, possibly
  // one whose answer a reset dropped, has fallen.
  assign take = ~cfg_rst & cfg_req & ~request & ~ack_seen;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      request <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_err <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack <= 1'b0;
      cfg_err <= 1'b0;
      cfg_rdata <= '0;
      if (request && ack_seen) begin
        request <= 1'b0;
        cfg_ack <= 1'b1;
        cfg_err <= answer_err;
        cfg_rdata <= answer_rdata;
      end else if (take) begin
        request <= 1'b1;
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (take) begin
      held_write <= cfg_write;
      held_addr <= cfg_addr;
      held_wdata <= cfg_wdata;
    end
  end

  // MC_CLK SIDE
  // mc_busy and mc_ack encode idle, executing and acknowledged. The mc_clk
  // reset does not clear an acknowledge or its answer. It answers with an
  // error whatever it finds unacknowledged, and a request seen before the
  // request line was low once after the reset is refused the same way.
  // An access whose request falls while it executes, because of a cfg_clk
  // reset, completes without an acknowledge, so a new request that follows
  // is taken as new.
  logic req_seen;
  logic armed;
  logic mc_busy;
  logic dropped;

  trc_sync u_sync_request (
    .clk (clk),
    .d   (request),
    .q   (req_seen)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
    end else if (!req_seen) begin
      armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    access_valid <= 1'b0;
    if (rst) begin
      mc_busy <= req_seen;
      mc_ack <= req_seen;
      if (req_seen && !mc_ack) begin
        answer_err <= 1'b1;
        answer_rdata <= '0;
      end
    end else if (!mc_busy) begin
      if (req_seen) begin
        mc_busy <= 1'b1;
        dropped <= 1'b0;
        if (armed) begin
          access_valid <= 1'b1;
        end else begin
          mc_ack <= 1'b1;
          answer_err <= 1'b1;
          answer_rdata <= '0;
        end
      end
    end else if (!mc_ack) begin
      if (!req_seen) begin
        dropped <= 1'b1;
      end
      if (access_done) begin
        if (req_seen && !dropped) begin
          mc_ack <= 1'b1;
          answer_err <= access_err;
          answer_rdata <= access_rdata;
        end else begin
          mc_busy <= 1'b0;
        end
      end
    end else if (!req_seen) begin
      mc_busy <= 1'b0;
      mc_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && !mc_busy && req_seen && armed) begin
      access_write <= held_write;
      access_addr <= held_addr;
      access_wdata <= held_wdata;
    end
  end

  // ASSERTIONS
  assert property (@(posedge cfg_clk) disable iff (cfg_rst) !(cfg_ack && request));
  assert property (@(posedge clk) disable iff (rst) !(mc_ack && !mc_busy));

endmodule
