// Clock gate around the kit's integrated clock gate cell.
module trc_icg (
  input  logic clk,
  input  logic rst,        // synchronous reset of the domain, opens the gate
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // The reset opens the gate so that gated flops see edges while it is held.
  logic gate_enable;

  assign gate_enable = enable | rst;

  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (gate_enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
