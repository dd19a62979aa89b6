# TIMING OF THE ROUTED PATCH
# The patch is timed on its own extracted parasitics. What still misses is repaired, and the repaired database is
# written without the wires of its changed nets, for another global and detailed route. With TRC_ECO_TIMING_REPAIR
# at 0 the step only reports.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TRC_ECO_STAGE).odb $::env(TRC_ECO_STAGE).sdc
set ::clock_tree_built 1
read_sdc $::env(TRC_FLOW_SDC)
set_propagated_clock [all_clocks]

# RESERVE OF THE LOOP
# The flow's constraints keep 80 ps of setup on the grant-and-pop loop for ECO 1, which spends it. Those registers
# go back to the clock's own uncertainty, as at sign-off.
unset_clock_uncertainty -setup $::eco1_clock_pins
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set repaired $::env(RESULTS_DIR)/5_6_eco_repair
file delete $repaired.odb $repaired.sdc

# Extracted parasitics stand for every routed net. The placement estimate covers the nets that the repair makes.
estimate_parasitics -placement
read_spef -corner slow $::env(RESULTS_DIR)/$::env(TRC_ECO_STAGE).spef
read_spef -corner fast $::env(RESULTS_DIR)/$::env(TRC_ECO_STAGE).spef

proc report_slack {label} {
  puts "ECO $label"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_check_types -max_slew -max_capacitance -violators
  report_checks -path_delay max -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -fields {slew cap fanout} -digits 1
}
report_slack "after route"

set misses [expr {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0
  || [sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]}]
puts "ECO: timing [expr {$misses ? "misses" : "met"}] after the route"
if {!$misses || !$::env(TRC_ECO_TIMING_REPAIR)} {
  exit
}

# REPAIR
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
set delay_cells [get_lib_cells */HB*]
set_dont_use $delay_cells
repair_design -verbose
repair_timing -setup -repair_tns 100
unset_dont_use $delay_cells
repair_timing -hold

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
check_placement
report_slack "after repair"
source flow/eco/budget.tcl

# NETS TO ROUTE AGAIN
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
if {![dict size $touched]} {
  utl::error FLW 950 "ECO: the repair changed nothing, and the timing still misses"
}

set cleared 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "ECO: [dict size $touched] nets on new, resized or moved cells, $cleared routed nets cleared"
orfs_write_db $repaired.odb
orfs_write_sdc $repaired.sdc
