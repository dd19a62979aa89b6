# CLOCK CROSSINGS
# mc_clk and cfg_clk are asynchronous. Every crossing between them goes through a two-flop synchronizer or is data held steady under the register port handshake, so it needs only a settling bound of one mc_clk period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks mc_clk] -to [get_clocks cfg_clk]
# Same bound in the other direction, for the request and the held address and write data.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks mc_clk]
# No hold relation exists between asynchronous clocks, and the synchronizers tolerate any arrival.
set_false_path -hold -from [get_clocks mc_clk] -to [get_clocks cfg_clk]
# Same in the other direction.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks mc_clk]

# RESETS
# Both resets are asserted asynchronously and reach only their reset synchronizers, which must see them within one mc_clk period.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {mc_rst_n cfg_rst_n}]
# The synchronizers take the release at any time, so the asynchronous resets have no hold relation.
set_false_path -hold -from [get_ports {mc_rst_n cfg_rst_n}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros come with a typical view only, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
