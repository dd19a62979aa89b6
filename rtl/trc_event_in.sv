// West-edge input registers for the scheduler event bus and the timestamp.
module trc_event_in (
  input  logic         clk,
  input  logic         rst,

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
  input  logic [47:0]  ts_time,

  output logic         acc_valid,
  output logic [39:0]  acc_addr,
  output logic [7:0]   acc_tag,
  output logic [1:0]   acc_type,
  output logic [5:0]   acc_src,
  output logic [4:0]   acc_entry,
  output logic         cmd_valid,
  output logic [7:0]   cmd_tag,
  output logic         rdc_valid,
  output logic [7:0]   rdc_tag,
  output logic         wrc_valid,
  output logic [7:0]   wrc_tag,
  output logic [47:0]  timestamp,
  output logic [143:0] cause_slot,   // copy for the slot selectors
  output logic [143:0] cause_count,  // copy for the population counts
  output logic [2:0]   cmd_op_late,  // one cycle after cmd_op
  output logic [4:0]   cmd_bank_late,
  output logic [15:0]  timestamp_late
);

  logic [2:0] cmd_op;
  logic [4:0] cmd_bank;

  // VALIDS
  always_ff @(posedge clk) begin
    acc_valid <= sch_acc_valid & ~rst;
    cmd_valid <= sch_cmd_valid & ~rst;
    rdc_valid <= sch_rdc_valid & ~rst;
    wrc_valid <= sch_wrc_valid & ~rst;
  end

  // EVENT FIELDS
  always_ff @(posedge clk) begin
    acc_addr <= sch_acc_addr;
    acc_tag <= sch_acc_tag;
    acc_type <= sch_acc_type;
    acc_src <= sch_acc_src;
    acc_entry <= sch_acc_entry;
    cmd_op <= sch_cmd_op;
    cmd_tag <= sch_cmd_tag;
    cmd_bank <= sch_cmd_bank;
    rdc_tag <= sch_rdc_tag;
    wrc_tag <= sch_wrc_tag;
    timestamp <= ts_time;
  end

  // LATE COPIES FOR THE SLOT RECORD BUILDERS
  always_ff @(posedge clk) begin
    cmd_op_late <= cmd_op;
    cmd_bank_late <= cmd_bank;
    timestamp_late <= timestamp[15:0];
  end

  // CAUSE VECTOR COPIES
  // Two copies split the fan-out between the slot array and the counters.
  // The keep attribute stops synthesis from merging them back into one.
  (* keep *) always_ff @(posedge clk) begin
    cause_slot <= sch_cause;
  end

  (* keep *) always_ff @(posedge clk) begin
    cause_count <= sch_cause;
  end

endmodule
