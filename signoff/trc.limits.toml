# Eschwegeite-TRC sign-off limits, from the statement of work
kind = "block"
kit = "asap7"
cells = 100000                  # ceiling: twice the planned 50,000 cells

[limits]
ir_drop_pct = 3.0               # static drop per rail

[routing]
top_layer = "M7"                # signals on M1 to M7
top_supply_layer = "M9"         # M8 and M9 carry power

[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeregfile_128x64 = 1.5

[timing]
max_delay_ns = 1.0              # a crossing or asynchronous input settles within one mc_clk period

# CLOCKS
[[timing.clock]]
name = "mc_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.120, 0.120]

[[timing.clock]]
name = "mc_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.120, 0.120]

# PORTS
[[timing.port]]
name = "sch_*"                  # west edge, scheduler events in, sample flag out
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "ts_*"                   # north edge, timestamp
modes = ["func"]
input_ns = [0.0, 0.50]

[[timing.port]]
name = "cfg_*"                  # north edge, register port on cfg_clk
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "irq_*"                  # east edge, ring interrupt
modes = ["func"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# THROUGHPUT
[[goal]]
figure = "bench_ring_records_per_kcycle"
min = 4000

# OUTLINE
[[goal]]
figure = "die_area_um2"         # die 129.33 x 231.12 um: 46% utilization at 1.8:1, fixed at RTL freeze
min = 29800
max = 29900
