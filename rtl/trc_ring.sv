// Trace ring of two banks with its pointers and software read path.
module trc_ring
  import trc_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,

  // ARBITER
  input  logic                           push,
  input  logic                           active,
  input  logic                           stage_valid,
  input  logic [RING_PTR_BITS-2:0]       stage_addr,
  input  logic [63:0]                    stage_data,
  output logic [RING_PTR_BITS-2:0]       write_addr,
  output logic [RING_PTR_BITS-1:0]       fill,

  // SOFTWARE READ
  input  logic                           rd_req,      // pulse, removes the oldest record
  output logic                           rd_done,     // pulse, a few cycles after rd_req
  output logic                           rd_empty,    // with rd_done, nothing was removed
  output logic [63:0]                    rd_data,     // with rd_done

  // CONTROL AND STATUS
  input  logic                           discard,
  input  logic [RING_PTR_BITS-1:0]       ring_wmark,
  output logic                           at_wmark,
  output logic [31:0]                    write_count
);

  localparam int INDEX_BITS = RING_PTR_BITS - 1;

  logic                   ring_clk;
  logic                   gate_open;
  logic [INDEX_BITS-1:0]  write_ptr;
  logic [INDEX_BITS-1:0]  read_ptr;
  logic [INDEX_BITS-1:0]  read_addr;    // entry being read for software
  logic                   read_wait;    // removed, bank access not yet made
  logic                   read_issued;  // bank access made, data out in this cycle

  // CLOCK GATE
  assign gate_open = active | rd_req | read_wait | read_issued | rd_done | discard;

  trc_icg u_icg (
    .clk       (clk),
    .rst       (rst),
    .enable    (gate_open),
    .scan_en   (scan_en),
    .gated_clk (ring_clk)
  );

  // POINTERS AND FILL
  // A read removes its record at the request, before the bank is read. The
  // freed entry is written again two cycles later at the earliest, after the
  // bank access below. The push arrives late, so it only selects between
  // ready values.
  logic                     empty;
  logic                     remove;
  logic [RING_PTR_BITS-1:0] fill_kept;
  logic [RING_PTR_BITS-1:0] fill_pushed;

  assign empty = (fill == '0);
  assign remove = rd_req & ~empty;
  assign fill_kept = remove ? (fill - 1'b1) : fill;
  assign fill_pushed = remove ? fill : (fill + 1'b1);

  always_ff @(posedge ring_clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      fill <= '0;
    end else begin
      write_ptr <= push ? (write_ptr + 1'b1) : write_ptr;
      if (discard) begin
        read_ptr <= write_ptr;
        fill <= RING_PTR_BITS'(push);
      end else begin
        read_ptr <= read_ptr + INDEX_BITS'(remove);
        fill <= push ? fill_pushed : fill_kept;
      end
    end
  end

  assign write_addr = write_ptr;
  assign at_wmark = (fill >= ring_wmark);

  // BANK ACCESS
  // Entry k is in bank k[0], so writes alternate between the banks. A read
  // that meets a write to its bank waits one cycle, when the next write, if
  // any, goes to the other bank.
  logic [1:0]   bank_enable;
  logic [1:0]   bank_write;
  logic [7:0]   bank_addr [2];
  logic [63:0]  bank_rdata [2];
  logic         read_go;

  assign read_go = read_wait & ~(stage_valid & (stage_addr[0] == read_addr[0]));

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_write[b] = stage_valid & (stage_addr[0] == 1'(b));
    assign bank_enable[b] = bank_write[b] | (read_go & (read_addr[0] == 1'(b)));
    assign bank_addr[b] = bank_write[b] ? stage_addr[INDEX_BITS-1:1] : read_addr[INDEX_BITS-1:1];
  end

  trc_sram_sp_256x64 u_bank0 (
    .clk    (clk),
    .enable (bank_enable[0]),
    .write  (bank_write[0]),
    .addr   (bank_addr[0]),
    .wdata  (stage_data),
    .rdata  (bank_rdata[0])
  );

  trc_sram_sp_256x64 u_bank1 (
    .clk    (clk),
    .enable (bank_enable[1]),
    .write  (bank_write[1]),
    .addr   (bank_addr[1]),
    .wdata  (stage_data),
    .rdata  (bank_rdata[1])
  );

  // SOFTWARE READ
  always_ff @(posedge ring_clk) begin
    if (rst) begin
      read_wait <= 1'b0;
      read_issued <= 1'b0;
      rd_done <= 1'b0;
      rd_empty <= 1'b0;
    end else begin
      read_wait <= remove | (read_wait & ~read_go);
      read_issued <= read_go;
      rd_done <= read_issued | (rd_req & empty);
      rd_empty <= rd_req & empty;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (remove) begin
      read_addr <= read_ptr;
    end
    if (read_issued) begin
      rd_data <= bank_rdata[read_addr[0]];
    end
  end

  // WRITE COUNTER
  always_ff @(posedge ring_clk) begin
    if (rst) begin
      write_count <= '0;
    end else if (stage_valid) begin
      write_count <= write_count + 1'b1;
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst) fill <= RING_PTR_BITS'(RING_DEPTH));
  assert property (@(posedge clk) disable iff (rst) !(rd_req && (read_wait || read_issued)));
  assert property (@(posedge clk) disable iff (rst) !(push && fill[RING_PTR_BITS-1]));

endmodule
