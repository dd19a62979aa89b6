# TIMING OF THE ROUTED PATCH
# The patch is timed on its own extracted parasitics. What still misses is repaired, and the repaired database is
# written without the wires of its changed nets, for another global and detailed route. With TRC_ECO_TIMING_REPAIR
# at 0 the step only reports.
source $::env(SCRIPTS_DIR)/load.tcl
source flow/lib/eco_cells.tcl
source flow/eco/wires.tcl
load_design $::env(TRC_ECO_STAGE).odb $::env(TRC_ECO_STAGE).sdc
set ::clock_tree_built 1
read_sdc $::env(TRC_FLOW_SDC)
set_propagated_clock [all_clocks]

# RESERVE OF THE LOOP
# The flow's constraints keep 80 ps of setup on the grant-and-pop loop for ECO 1, which spends it. Those registers
# go back to the clock's own uncertainty, as at sign-off. Both of their values are removed, because a pin that
# keeps one of them has no uncertainty at all for the other.
unset_clock_uncertainty $::eco1_clock_pins
set_dont_use $::env(DONT_USE_CELLS)
# The nets that the repair adds are estimated for the detour around the old wires.
trc_derate_signal_wires
set block [ord::get_db_block]
set repaired $::env(RESULTS_DIR)/5_6_eco_repair
file delete $repaired.odb $repaired.sdc

# Extracted parasitics stand for every routed net. As in the base's repair stage, the nets that the repair makes
# have none until they are extracted after their route: with a placement estimate underneath the extracted
# parasitics, repair_design stopped at once (EST-0104, inconsistent parasitics state).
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
# The instances of the start stay as they are, so that the repair resizes only the patch's cells and buffers nets:
# on ECO 1's route anew (E5) it met its margins only by changing 317 instances of the start besides the patch's 238,
# over the move budget. They are free again before the database is written.
set start_places [open $::env(RESULTS_DIR)/5_5_eco_start.places]
set held {}
while {[gets $start_places line] >= 0} {
  set inst [$block findInst [lindex [split $line \t] 0]]
  if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
  $inst setDoNotTouch 1
  lappend held $inst
}
close $start_places
puts "ECO: [llength $held] instances of the start held out of the repair"
# The repair runs inside an incremental global route, as the base's repair stage does: without it, the first
# cell swap stopped the session in the global router's database callback (signal 11 in
# grt::GlobalRouter::addDirtyNet, ECO 1 at 617ce42). The nets that it changes are routed globally again in the
# guides step that follows.
set before [trc_cell_places]
remove_fillers
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental
set delay_cells [get_lib_cells */HB*]
set_dont_use $delay_cells
# Slew and capacitance are repaired only where they miss. With the start's instances held, repair_design stops
# on a net of the patch whose loads it cannot buffer (RSZ-3006, eco1_net_51 on E8) even with no limit missed.
if {[sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]} {
  repair_design -slew_margin $::env(TRC_ECO_SLEW_MARGIN) -cap_margin $::env(TRC_ECO_SLEW_MARGIN) -verbose
}
# Setup is repaired by sizing and threshold swaps of the patch's cells alone: every move that connects a pin
# anew (buffering, buffer removal, cloning, pin swaps) also reaches the held instances' pins, which stopped the
# session (ODB-0370 on a pin swap, ECO 1 at 617ce42).
repair_timing -setup -setup_margin $::env(TRC_ECO_TIMING_SETUP_MARGIN) -repair_tns 100 \
  -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal
unset_dont_use $delay_cells
foreach inst $held {
  $inst setDoNotTouch 0
}
# Hold is repaired only where it misses, by delay cells in front of the loads, which moves and resizes no held
# instance; the budget below counts what it did.
if {[sta::worst_slack_cmd min] < 0} {
  repair_timing -hold -hold_margin $::env(TRC_ECO_HOLD_MARGIN)
}

trc_legalize_changed $before
check_placement
report_slack "after repair"
source flow/eco/budget.tcl

# NETS TO ROUTE AGAIN
set touched [trc_changed_nets $before]
if {![llength $touched]} {
  utl::error FLW 950 "ECO: the repair changed nothing, and the timing still misses"
}
set cleared [trc_clear_wires $touched]
puts "ECO: [llength $touched] nets on new, resized or moved cells, $cleared routed nets cleared"
global_route -end_incremental
orfs_write_db $repaired.odb
orfs_write_sdc $repaired.sdc
