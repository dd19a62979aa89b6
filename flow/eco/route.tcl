# DETAILED ROUTE OF THE PATCHED DATABASE
# The nets that the patch or the repair cleared are routed on the guides of the incremental global route, and the
# router takes up the rest of the block where it must.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TRC_ECO_ROUTE_IN).odb $::env(TRC_ECO_ROUTE_IN).sdc
set block [ord::get_db_block]
set_thread_count $::env(TRC_ECO_ROUTE_THREADS)
set drc_report $::env(REPORTS_DIR)/$::env(TRC_ECO_ROUTE_OUT)_drc.rpt

# LARGE PATCHES
# A patch that leaves many nets open is routed anew. ECO 1 opened 3,488 nets among the crossbar and grant logic,
# and the router, working around the old wires, still had 8,411 violations after four passes and 80 minutes. So
# above the limit every signal net loses its wires and is routed from its guides, as in the base's route; the
# guides step has then already cleared them, clock nets included, and routed the block globally anew.
set open_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  incr open_nets
}
if {$open_nets > $::env(TRC_ECO_ROUTE_ANEW)} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    if {![llength [$net getGuides]]} {
      utl::error FLW 947 "ECO: net [$net getName] has no guides to be routed anew"
    }
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  puts "ECO: $open_nets open nets, over $::env(TRC_ECO_ROUTE_ANEW): the wires of $cleared more nets cleared"
} else {
  puts "ECO: $open_nets open nets, routed around the old wires"
}

# PASS REPORTS
# The router writes its violations only at the end, and a route anew that does not converge never gets there. So
# here it writes them after every pass too, next to the final report with the pass number added to its name.
rename detailed_route trc_detailed_route_command
proc detailed_route {args} {
  trc_detailed_route_command {*}$args -drc_report_iter_step 1
}

# CLOCK NETS' RULES
# The clock tree's nets carry the tree builder's non-default rule (double spacing). The router, started again on the
# base's routed block, reads about 630 spacing violations between those nets' kept wires and the supply rails on M1
# and M2 that its own route had left clean, and no pass removes them: in the base's repair stage (R9) both rounds
# ended their 64 passes at 630. The same block, routed again with the rule taken off the clock nets, showed none
# (runs/r10_release.rst). So while the router runs, the nets that keep their wires go without the rule, and they get
# it back before the database is written; nets that are routed here keep it. The clock tree's cells, places and sinks
# stay as they are.
proc trc_wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  return [list [$wire length] [$wire count]]
}
set ruled {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$net getWire] eq "NULL"} continue
  lappend ruled $net $rule [trc_wire_shapes $net]
  $net setNonDefaultRule NULL
}
puts "ECO: the non-default rule taken off [expr {[llength $ruled] / 3}] routed nets for the detailed route"

source flow/lib/detailed_route.tcl
trc_detailed_route $drc_report

set rerouted 0
foreach {net rule shapes} $ruled {
  $net setNonDefaultRule $rule
  if {[trc_wire_shapes $net] ne $shapes} { incr rerouted }
}
puts "ECO: the non-default rule given back to [expr {[llength $ruled] / 3}] nets; the router changed the wires of\
  $rerouted of them"

set violations 0
if {[file exists $drc_report]} {
  set report [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "ECO: detailed route left $violations violations"
if {$violations} {
  orfs_write_db $::env(RESULTS_DIR)/$::env(TRC_ECO_ROUTE_OUT)_violations.odb
  utl::error FLW 949 "ECO: $violations routing violations, see $drc_report"
}

# FILL AND SUPPLY
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/$::env(TRC_ECO_ROUTE_OUT).odb
orfs_write_sdc $::env(RESULTS_DIR)/$::env(TRC_ECO_ROUTE_OUT).sdc
