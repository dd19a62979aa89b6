// Wrapper of the 128x64 register file macro that holds one histogram.
module trc_sram_rf_128x64 (
  input  logic        clk,
  input  logic        read,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data,   // valid in the cycle after a read
  input  logic        write,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data
);

  // A read at the edge of a write to the same row returns the old data.
  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (read),
    .raddr_in  (read_addr),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
