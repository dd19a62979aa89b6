# CLOCKS
create_clock -name mc_clk -period 10000 [get_ports mc_clk]
set_clock_uncertainty -setup 30 [get_clocks mc_clk]
set_clock_uncertainty -hold 8 [get_clocks mc_clk]

create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 120 [get_clocks cfg_clk]
set_clock_uncertainty -hold 120 [get_clocks cfg_clk]

# MODE
# Scan shift: every scan flop takes SI.
set_case_analysis 1 [get_ports scan_en]
# Scan shift: the synchronized resets are held inactive.
set_case_analysis 1 [get_ports scan_mode]

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set mc_outside [at_mean_arrival mc_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# MC_CLK PORTS (half the shift period)
set mc_inputs [concat [get_ports -filter "direction == input" sch_*] [get_ports ts_*] [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]]
set mc_outputs [get_ports {sch_sample_flag irq_ring scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$mc_outside -max 5000 $mc_inputs
set_input_delay {*}$mc_outside -min 0 $mc_inputs
set_output_delay {*}$mc_outside -max 5000 $mc_outputs
set_output_delay {*}$mc_outside -min 0 $mc_outputs

# CFG_CLK PORTS (half the shift period)
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*] scan_in[8]}]
set cfg_outputs [get_ports {cfg_ack cfg_err cfg_rdata[*] scan_out[8]}]
set_input_delay {*}$cfg_outside -max 5000 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 5000 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs
