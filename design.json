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
    {"port": "mc_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "cfg_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "mc_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": null,
  "spec": "doc/interface.rst",
  "model": "model/trc_model.sv",
  "macros": ["fakeram_256x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/trc/config.mk", "sdc": ["constraints/func.sdc", "constraints/common.sdc"]},
  "goal": {"figure": "bench_ring_records_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
