interface trc_bus;
  // CLOCKS AND RESETS
  logic mc_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic mc_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;

  // DUT PORTS
  logic sch_acc_valid = 1'b0;
  logic [39:0] sch_acc_addr = '0;
  logic [7:0] sch_acc_tag = '0;
  logic [1:0] sch_acc_type = '0;
  logic [5:0] sch_acc_src = '0;
  logic [4:0] sch_acc_entry = '0;
  logic sch_cmd_valid = 1'b0;
  logic [2:0] sch_cmd_op = '0;
  logic [7:0] sch_cmd_tag = '0;
  logic [4:0] sch_cmd_bank = '0;
  logic sch_rdc_valid = 1'b0;
  logic [7:0] sch_rdc_tag = '0;
  logic sch_wrc_valid = 1'b0;
  logic [7:0] sch_wrc_tag = '0;
  logic [143:0] sch_cause = '0;
  logic sch_sample_flag;
  logic [47:0] ts_time = '0;
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic cfg_err;
  logic [31:0] cfg_rdata;
  logic irq_ring;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

endinterface
