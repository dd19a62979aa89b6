# TIMING REPORT
# Setup and hold of a saved stage over both corners, with parasitics estimated from placement.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TRC_STAGE).odb $::env(TRC_STAGE).sdc
estimate_parasitics -placement

puts "SETUP"
report_worst_slack -max -digits 1
report_tns -max -digits 1
puts "HOLD"
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -format end -group_path_count 20
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay min -fields {slew cap fanout}
