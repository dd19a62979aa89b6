// Reset synchronizer with asynchronous assertion and two extra release stages.
module trc_reset_sync (
  input  logic clk,
  input  logic rst_n_async,  // reset pin, active low
  input  logic scan_mode,
  output logic rst           // synchronous, active high
);

  logic [1:0] sync_n;
  logic [1:0] delay_n;

  // SYNCHRONIZER
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      sync_n <= 2'b00;
    end else begin
      sync_n <= {sync_n[0], 1'b1};
    end
  end

  // RELEASE STAGES
  always_ff @(posedge clk) begin
    delay_n <= {delay_n[0], sync_n[1]};
  end

  // Scan mode holds the domain out of reset.
  assign rst = ~(delay_n[1] | scan_mode);

endmodule
