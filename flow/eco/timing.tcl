# TIMING OF THE ROUTED PATCH
# The patch is timed on its own extracted parasitics. What still misses is repaired, and the repaired database is
# written without the wires of its changed nets, for another global and detailed route. With TRC_ECO_TIMING_REPAIR
# at 0 the step only reports.
source $::env(SCRIPTS_DIR)/load.tcl
source flow/lib/eco_cells.tcl
source flow/lib/eco_clock.tcl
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
# Instances that the patch already moved or resized stay free for sizing; the unchanged ones are held. A moved
# instance counts once against the move budget (flow/eco/budget.tcl) however often it changes.
set start_places [open $::env(RESULTS_DIR)/5_5_eco_start.places]
set held {}
set changed 0
set moved 0
while {[gets $start_places line] >= 0} {
  lassign [split $line \t] name master location orient
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} { incr moved }
  if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr changed
    continue
  }
  $inst setDoNotTouch 1
  lappend held $inst
}
close $start_places
puts "ECO: [llength $held] unchanged instances of the start held out of the repair, $changed changed ones free,\
  $moved of them moved"
# The clock tree's cells and sinks are held too, new registers among them (flow/lib/eco_clock.tcl).
set clock_held [trc_hold_clock_cells]
puts "ECO: [llength $clock_held] more clock tree cells and sinks held"
set register_cells [trc_register_cells]
set_dont_use $register_cells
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
proc trc_size_for_setup {} {
  repair_timing -setup -setup_margin $::env(TRC_ECO_TIMING_SETUP_MARGIN) -repair_tns 100 \
    -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal
}
trc_size_for_setup

# SIZING OF HELD INSTANCES
# Where setup still misses, the largest stage delays of held combinational instances on the failing paths are
# freed for sizing, as many as the move budget leaves, since a resized cell may move when it is legalized. In E9 the limit after the patch's own cells were sized
# was a start inverter with new loads (115.7 ps for 8.4 fF).
proc trc_pin_arrival {pin} {
  set arrivals {}
  foreach key {arrival_max_rise arrival_max_fall} {
    set value [get_property $pin $key]
    if {[string is double -strict $value]} { lappend arrivals $value }
  }
  if {![llength $arrivals]} { return 0.0 }
  return [tcl::mathfunc::max {*}$arrivals]
}
set left [expr {$::env(TRC_ECO_MOVE_BUDGET) - $moved}]
if {[sta::worst_slack_cmd max] < 0 && $left > 0} {
  set stages {}
  foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
    set previous ""
    set previous_inst ""
    foreach pin [[$path_end path] pins] {
      set name [get_full_name $pin]
      set slash [string last / $name]
      set inst [expr {$slash < 0 ? "" : [string range $name 0 [expr {$slash - 1}]]}]
      if {$inst ne "" && $inst eq $previous_inst && [get_property $pin direction] eq "output"} {
        set dbinst [$block findInst $inst]
        if {$dbinst ne "NULL" && [$dbinst isDoNotTouch] && ![[$dbinst getMaster] isSequential]
            && ![trc_on_clock $dbinst]} {
          lappend stages [list [expr {[trc_pin_arrival $pin] - [trc_pin_arrival $previous]}] $dbinst]
        }
      }
      set previous $pin
      set previous_inst $inst
    }
  }
  set freed {}
  foreach stage [lsort -real -decreasing -index 0 $stages] {
    lassign $stage delay dbinst
    if {[llength $freed] >= $left} break
    if {[lsearch -exact $freed $dbinst] >= 0} continue
    $dbinst setDoNotTouch 0
    lappend freed $dbinst
    puts "ECO: [$dbinst getName] ([[$dbinst getMaster] getName], [format %.1f $delay] ps) freed for sizing"
  }
  puts "ECO: [llength $freed] held instances freed for sizing, of $left that the budget leaves"
  if {[llength $freed]} { trc_size_for_setup }
}
unset_dont_use $delay_cells
foreach inst [concat $held $clock_held] {
  $inst setDoNotTouch 0
}
# Hold is repaired only where it misses, by delay cells in front of the loads, which moves and resizes no held
# instance; the budget below counts what it did.
if {[sta::worst_slack_cmd min] < 0} {
  repair_timing -hold -hold_margin $::env(TRC_ECO_HOLD_MARGIN)
}
unset_dont_use $register_cells

trc_legalize_changed $before
check_placement
report_slack "after repair"
source flow/eco/budget.tcl

# NETS TO ROUTE AGAIN
set touched [trc_eco_changed_nets $before]
set changed_cells 0
dict for {name place} [trc_cell_places] {
  if {![dict exists $before $name] || [dict get $before $name] ne $place} { incr changed_cells }
}
if {!$changed_cells} {
  utl::error FLW 950 "ECO: the repair changed nothing, and the timing still misses"
}
set cleared [trc_clear_wires $touched]
puts "ECO: [llength $touched] nets on new, resized or moved cells, $cleared routed nets cleared"
global_route -end_incremental
orfs_write_db $repaired.odb
orfs_write_sdc $repaired.sdc
