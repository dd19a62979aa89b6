# TIMING ECO ON THE ROUTED DATABASE
# Setup and hold misses left after detailed routing are repaired against extracted parasitics. Only new and
# resized cells move, and only the nets on their pins are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set ::clock_tree_built 1
read_sdc $::env(TRC_FLOW_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# The platform has one set of extraction rules, so both corners read the same parasitics.
read_spef -corner slow $::env(RESULTS_DIR)/5_4_eco_before.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_4_eco_before.spef

proc report_slack {label} {
  puts "ECO $label"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}
report_slack before

# REPAIR
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# SLEW, CAPACITANCE AND FANOUT
# Global-route estimates put one NAND2x1 on a 20 um net under the SS slew limit, which extraction put 26 ps
# over. Repair here sees the extracted wires, and its margin keeps such a net clear of the limit.
report_check_types -max_slew -max_capacitance -max_fanout
repair_design -slew_margin $::env(TRC_ECO_SLEW_MARGIN) -cap_margin $::env(TRC_ECO_SLEW_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(TRC_ECO_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(TRC_ECO_HOLD_MARGIN) -verbose

# Cells that the repair left alone are locked, so that legalization moves only new and resized ones.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# NETS TO ROUTE AGAIN
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO: [dict size $touched] nets on new, resized or moved cells, $destroyed routed nets cleared"
global_route -end_incremental

# DETAILED ROUTE
# A detailed route of the whole block takes about 20 minutes even for a few nets, so it runs only when the
# repair changed something.
if {[dict size $touched]} {
  set_thread_count $::env(NUM_CORES)
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# PORT NAMES
# A net inside the block that carries a port's name but does not reach that port merges with the port in the
# written netlist. Chain 0's last flop kept the net named scan_out[0] after its port buffer was added, which
# showed as a loop through that buffer and fighting drivers.
foreach net [$block getNets] {
  set bterm [$block findBTerm [$net getName]]
  if {$bterm eq "NULL" || [$bterm getNet] eq $net} continue
  set name "[string map {\[ _ \] {}} [$net getName]]_internal"
  puts "ECO: net [$net getName] renamed $name"
  $net rename $name
}

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc

# The database is written before this extraction, which drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_slack after
report_check_types -max_slew -max_capacitance -max_fanout
