{
  "top": "trc_top",
  "files": [
    "rtl/trc_pkg.sv",
    "rtl/trc_icg.sv",
    "rtl/trc_sync.sv",
    "rtl/trc_reset_sync.sv",
    "rtl/trc_sram_sp_256x64.sv",
    "rtl/trc_sram_rf_128x64.sv",
    "rtl/trc_event_in.sv",
    "rtl/trc_filter.sv",
    "rtl/trc_slot.sv",
    "rtl/trc_ring_arb.sv",
    "rtl/trc_ring.sv",
    "rtl/trc_cause_count.sv",
    "rtl/trc_hist.sv",
    "rtl/trc_regs.sv",
    "rtl/trc_cfg_port.sv",
    "rtl/trc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "mc_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "mc_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "trc_tb",
    "files": [
      "model/trc_model.sv",
      "tb/trc_bus.sv",
      "tb/trc_bench_pkg.sv",
      "tb/trc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=filter",
      "+test=slots",
      "+test=rings",
      "+test=cause",
      "+test=counters",
      "+test=hist",
      "+test=regs",
      "+test=reset_mc",
      "+test=reset_cfg",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "seconds": 23,
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/trc_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/trc/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/common.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ring_records_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
