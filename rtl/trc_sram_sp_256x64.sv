// Wrapper of the 256x64 single-port ring bank macro.
module trc_sram_sp_256x64 (
  input  logic        clk,
  input  logic        enable,     // chip enable, one access per edge
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata       // valid in the cycle after a read
);

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
