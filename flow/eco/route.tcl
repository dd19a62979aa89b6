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
# FRESH SESSIONS
# A route that stops on DRT-1231, a pin without an access point, is tried again by flow/lib/detailed_route.tcl with
# the wires of the blocked pins' nets cleared. In the same session the router takes up the stopped attempt's state:
# in E24 the retry started from the first attempt's 2,126 violations, added its whole first pass again (12,671
# after the second) and stood at 2,155 after eleven passes (runs/r14_rebuild.rst). So the retry runs in a fresh
# session instead: the database with those nets cleared and the clock wires released is written as
# TRC_ECO_ROUTE_OUT_sessionN, and the step's make rule starts session N from it, up to TRC_ECO_ROUTE_SESSIONS. In
# the last session the library's retry runs in place.
set trc_route_session $::env(TRC_ECO_ROUTE_SESSION)
set trc_route_sessions $::env(TRC_ECO_ROUTE_SESSIONS)
set trc_route_stopped 0
puts "ECO: route session $trc_route_session of at most $trc_route_sessions"
rename detailed_route trc_detailed_route_command
proc detailed_route {args} {
  global held trc_route_session trc_route_sessions trc_route_stopped
  if {$trc_route_stopped && $trc_route_session < $trc_route_sessions} {
    trc_release_all $held
    set next $::env(TRC_ECO_ROUTE_OUT)_session[expr {$trc_route_session + 1}]
    orfs_write_db $::env(RESULTS_DIR)/$next.odb
    orfs_write_sdc $::env(RESULTS_DIR)/$next.sdc
    puts "ECO: route stopped on a pin without an access point; $next written for session [expr {$trc_route_session + 1}]"
    exit 1
  }
  if {[catch {trc_detailed_route_command {*}$args -drc_report_iter_step 1} message options]} {
    if {$message eq "DRT-1231"} { set trc_route_stopped 1 }
    return -options $options $message
  }
}

# HELD CLOCK WIRES
# The clock tree is frozen in its wires too. Every clock net with wires is held while the router runs
# (flow/lib/eco_clock.tcl); a leaf that gains a sink keeps its wires held too, and its new sink is reached by a
# bridge net from the guides step, routed like any open net. Held wires are fixed shapes to the router. In E9, before
# the wires were held, the route changed the wires of 25 clock nets near the patch. Held nets keep the tree builder's
# non-default rule. In E11 the held shapes lacked the wires' patches, and sign-off's routing check found 33 corner,
# end-of-line and spacing violations between them and new wires on M4 and M5, and the deck 6 more
# (runs/r11_release.rst); the patches are held since.
# The router no longer reads the 630 violations that it read on the base's routed block between the kept
# clock wires and the M1 and M2 rails (runs/r10_release.rst): both are fixed shapes, which it does not check
# against each other. Those places meet the technology's spacing, which the sign-off deck checks, but not the
# rule's double spacing. Since a held net is special, the router keeps new wires only the technology's spacing from
# it, so obstruction strips along its ruled segments on M3 to M7 keep the rule's spacing (runs/r11_release.rst).
source flow/lib/eco_clock.tcl
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
  lappend held $net [trc_wire_shapes $net]
  trc_hold_wire $net
}
puts "ECO: [expr {[llength $held] / 2}] clock nets held"

# A repair that only swapped cells to flavours of the same layout opens no net, and the block needs no route.
source flow/lib/detailed_route.tcl
proc trc_release_all {held} {
  set changed 0
  foreach {net shapes} $held {
    trc_release_wire $net
    if {[trc_wire_shapes $net] ne $shapes} { incr changed }
  }
  if {$changed} {
    utl::error FLW 956 "ECO: $changed held clock nets came out of the route with other wires"
  }
  puts "ECO: every held clock net kept its wires"
}
proc trc_open_signal_nets {block} {
  set names {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend names [$net getName]
  }
  return $names
}
if {$open_nets} {
  trc_detailed_route $drc_report
} else {
  puts "ECO: no open nets, no detailed route"
}
trc_release_all $held

# BRIDGES TO NEW SINKS
# A bridge from the guides step joins a new register's clock pin to an old register's on the same leaf. Its wire is
# added to the leaf's, whose own shapes stay as they were, and both pins go back to the leaf.
proc trc_merge_bridges {block} {
  foreach net [$block getNets] {
    if {![regexp {^(.*)_eco_bridge_[0-9]+$} [$net getName] - leaf_name]} continue
    set leaf [$block findNet $leaf_name]
    if {$leaf eq "NULL" || [$leaf getWire] eq "NULL" || [$net getWire] eq "NULL"} {
      utl::error FLW 961 "ECO: bridge [$net getName] or its clock leaf has no wire after the route"
    }
    set leaf_shapes [llength [trc_wire_shapes $leaf]]
    set bridge_shapes [llength [trc_wire_shapes $net]]
    [$leaf getWire] append [$net getWire]
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      $iterm disconnect
      $iterm connect $leaf
    }
    odb::dbNet_destroy $net
    if {[llength [trc_wire_shapes $leaf]] != $leaf_shapes + $bridge_shapes} {
      utl::error FLW 961 "ECO: clock leaf $leaf_name has [llength [trc_wire_shapes $leaf]] shapes after its bridge,\
        not $leaf_shapes and $bridge_shapes"
    }
    puts "ECO: clock leaf $leaf_name keeps its $leaf_shapes shapes and gains $bridge_shapes from [join $pins { to }]"
  }
}
trc_merge_bridges $block
set held [concat {*}[lmap {net shapes} $held { list $net [trc_wire_shapes $net] }]]

# NETS LEFT OPEN
# The router can end clean and still leave a net that had wires at the start without any: on ECO 1 (E11) the two
# nets between _89879_, which the patch had only swapped to another threshold, and its drivers came out of a
# clean route with no wires, which the views' parasitics check found. Such nets are routed once more, with the
# clock wires held again, and any net still open stops the step.
set left [trc_open_signal_nets $block]
if {[llength $left]} {
  puts "ECO: [llength $left] nets without wires after the route, routed again: [lrange $left 0 9]"
  foreach {net shapes} $held {
    trc_hold_wire $net
  }
  trc_detailed_route $drc_report
  trc_release_all $held
  set left [trc_open_signal_nets $block]
  if {[llength $left]} {
    utl::error FLW 959 "ECO: [llength $left] nets still without wires after a second route: [lrange $left 0 9]"
  }
}
puts "ECO: every signal net with two or more pins has wires"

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
