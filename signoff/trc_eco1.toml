include = "signoff/trc.limits.toml"
design = "build/eco1/design.json"

[files]
synth = "build/eco1/flow/results/asap7/trc/base/1_2_yosys.v"
odb = "build/eco1/flow/results/asap7/trc/base/6_final.odb"
gds = "build/eco1/flow/results/asap7/trc/base/6_final.gds"

# FROZEN
# The first ECO starts from the base's routed database and adds no register. The macros and the supply grid are
# compared with the start by make eco1-supply. A run on another base build names its results folder with
# -D base=FOLDER.
[vars]
base = "build/flow/results/asap7/trc/base"

[frozen]
start = "$base/6_final.odb"
keep = ["clock_tree", "pins", "pin_order", "outline"]
# The layers above M7 carry only the supply grid, which the revision keeps shape for shape (make ecoN-supply
# compares the supply shapes on every layer).
layers = ["V7", "M8", "V8", "M9"]

[[goal]]
figure = "cells_moved"
max = 400

# MACROS
# The kit's fakeregfile model has other ports than its Liberty, so both SRAMs use the project's models.
[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# LONG BENCH
# The base's long bench, on this revision's patched model and bench, counts for coverage and mutants as in the base.
[[extra_bench]]
top = "trc_long_tb"
files = ["build/eco1/src/model/trc_model.sv", "build/eco1/src/tb/trc_bus.sv", "build/eco1/src/tb/trc_bench_pkg.sv",
  "build/eco1/src/tb/trc_long_tb.sv"]
plusargs = ["+test=counter_carry", "+test=hist_carry", "+test=loss_saturation"]
timescale = "1ns/1ps"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/common.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/common.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties scan_out low"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["mc_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through their own reset synchronizers"

[[crossing]]
scheme = "other"
from = ["mc_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "scan_mode holds both synchronized resets inactive during shift, so the raw resets act on no scan flop"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.request"]
reason = "request level of the register port handshake, cfg_clk to mc_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.mc_ack"]
reason = "acknowledge level of the register port handshake, mc_clk to cfg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.held_write", "u_cfg_port.held_addr", "u_cfg_port.held_wdata"]
reason = "transfer held in the cfg_clk domain while the request is up, taken by mc_clk after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.answer_err", "u_cfg_port.answer_rdata"]
reason = "answer held in the mc_clk domain while the acknowledge is up, taken by cfg_clk after the synchronized acknowledge"
