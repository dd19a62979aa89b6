# CLOCKS
create_clock -name mc_clk -period 1000 [get_ports mc_clk]
set_clock_uncertainty -setup 30 [get_clocks mc_clk]
set_clock_uncertainty -hold 8 [get_clocks mc_clk]

create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]
set_clock_uncertainty -setup 120 [get_clocks cfg_clk]
set_clock_uncertainty -hold 120 [get_clocks cfg_clk]

# MODE
# Functional mode: the synchronized resets act. scan_mode only overrides them for shift, so the flow holds it too.
set_case_analysis 0 [get_ports scan_mode]
# The flow sets trc_scan_free and leaves scan_en free, so that shift paths get hold repair as well.
if {![info exists ::trc_scan_free]} {
  # Functional mode: scan shift is off.
  set_case_analysis 0 [get_ports scan_en]
}

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set mc_outside [at_mean_arrival mc_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# SCHEDULER INTERFACE (mc_clk, west edge)
set sch_inputs [get_ports -filter "direction == input" sch_*]
set_input_delay {*}$mc_outside -max 450 $sch_inputs
set_input_delay {*}$mc_outside -min 0 $sch_inputs
set_output_delay {*}$mc_outside -max 400 [get_ports sch_sample_flag]
set_output_delay {*}$mc_outside -min 0 [get_ports sch_sample_flag]

# TIMESTAMP (mc_clk, north edge)
set_input_delay {*}$mc_outside -max 500 [get_ports ts_*]
set_input_delay {*}$mc_outside -min 0 [get_ports ts_*]

# REGISTER PORT (cfg_clk, north edge)
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_err cfg_rdata[*]}]
set_input_delay {*}$cfg_outside -max 2000 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 2000 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# INTERRUPT (mc_clk, east edge)
set_output_delay {*}$mc_outside -max 550 [get_ports irq_ring]
set_output_delay {*}$mc_outside -min 0 [get_ports irq_ring]

# SCAN (south edge)
set mc_scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set mc_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$mc_outside -max 500 $mc_scan_inputs
set_input_delay {*}$mc_outside -min 0 $mc_scan_inputs
set_output_delay {*}$mc_outside -max 500 $mc_scan_outputs
set_output_delay {*}$mc_outside -min 0 $mc_scan_outputs
set_input_delay {*}$cfg_outside -max 500 [get_ports {scan_in[8]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$cfg_outside -max 500 [get_ports {scan_out[8]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[8]}]
