# GLOBAL ROUTE OF THE PATCHED NETS
# The nets that the patch left without wires are routed globally, so that the detailed route of the next step finds
# guides for them.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TRC_ECO_GUIDES_IN).odb $::env(TRC_ECO_GUIDES_IN).sdc
set block [ord::get_db_block]

proc open_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend nets $net
  }
  return $nets
}

# NETS WITH OTHER PINS
# A signal net whose pins differ from those that it had at the start (5_5_eco_start.odb) loses its wires, since
# they were drawn to the old pins. The patch clears the nets of every cell that is new, resized or moved, but keeps
# those of a cell swapped in place to another threshold; a pin swap of the repair (66 on ECO 1 in E11) changes the
# nets of such a cell's pins without changing the cell, and in E11 left 22 nets whose wires missed a pin and two
# that shorted each other's pins, which the route cleared. Clock nets keep their wires: one that gains a sink is
# routed to it from them, and the patch stops on any other change of a clock net.
if {[info exists ::env(TRC_ECO_GUIDES_START)]} {
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $::env(TRC_ECO_GUIDES_START)
  set start_pins [dict create]
  foreach net [[[$start_db getChip] getBlock] getNets] {
    if {[$net isSpecial]} continue
    dict set start_pins [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
  }
  set repinned 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    set pins [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
    if {[dict exists $start_pins [$net getName]] && [dict get $start_pins [$net getName]] eq $pins} continue
    odb::dbWire_destroy [$net getWire]
    incr repinned
  }
  puts "ECO: $repinned routed nets with other pins than at the start cleared"
}

# CLOCK LEAVES THAT GAIN A SINK
# The patch keeps the wires of a clock leaf that takes a new register. The detailed router, though, does not route a
# net that has wires to a pin that they miss: in E12 both of ECO 2's leaves kept their 52 and 51 shapes and gained
# none, and the new registers' clock pins stayed open, while the route ended clean. So such a leaf loses its wires
# here and is routed anew, like any open net. Its other shapes then change too, which the clock wire comparison
# reports (make eco2-clock-wires).
if {[info exists ::env(TRC_ECO_CLOCK_LEAVES)] && $::env(TRC_ECO_CLOCK_LEAVES) ne ""} {
  set leaf_file [open $::env(TRC_ECO_CLOCK_LEAVES)]
  foreach line [split [read $leaf_file] \n] {
    if {$line eq ""} continue
    set net [$block findNet [lindex [split $line \t] 0]]
    if {$net eq "NULL"} { utl::error FLW 957 "ECO: clock leaf [lindex [split $line \t] 0] not found" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    puts "ECO: clock leaf [$net getName] cleared, to be routed anew to its new sink"
  }
  close $leaf_file
}

# LARGE PATCHES
# A patch that leaves more than TRC_ECO_ROUTE_ANEW nets open is routed anew, as the base is: every signal net loses
# its wires and the whole block is routed globally from scratch. ECO 1 opened 3,490 nets; guides made for them
# around the old wires took them through full layers, and the detailed route, anew from those guides, still had
# 11,781 violations after two passes, against 2,963 in the base's route. With the clock nets' wires kept, the global
# route counted them as blockages and routed the clock nets once more on top, and the detailed route, anew from those
# guides, still had 3,179 violations after five passes, 43 of them on M6 and M7 unchanged from pass to pass, against
# 74 in the base's route (R7). So the clock nets lose their wires too and the whole block is routed as the base was:
# the tree's cells, places and sinks stay, and the router moves clock trunks in any case.
# SMALL PATCHES
# Otherwise only the open nets are routed, on top of the routed block. A full global route would count the wires of
# the routed nets as blockages and route those nets once more on top, which left it overflowing after 36 rounds.
# The incremental route takes the other nets' guides as they are, but it routes only nets that it sees made or
# connected: neither a net that stood in the database when it started nor one that had a pin taken off and put back
# got guides. So every open net is made again under the router's eyes, with its name, type, rule and pins.
set open_count [llength [open_nets $block]]
if {$open_count > $::env(TRC_ECO_ROUTE_ANEW)} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  puts "ECO: $open_count open nets, over $::env(TRC_ECO_ROUTE_ANEW): the wires of $cleared more signal and clock nets cleared,\
    the block routed globally anew"
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  pin_access
  global_route -congestion_iterations 30 -congestion_report_iter_step 5 -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/$::env(TRC_ECO_GUIDES_OUT)_congestion.rpt
} else {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  global_route -start_incremental
  set made 0
  foreach net [open_nets $block] {
    set name [$net getName]
    set fresh [odb::dbNet_create $block "${name}_eco_fresh"]
    $fresh setSigType [$net getSigType]
    if {[$net getNonDefaultRule] ne "NULL"} { $fresh setNonDefaultRule [$net getNonDefaultRule] }
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $fresh
    }
    foreach bterm [$net getBTerms] {
      $bterm disconnect
      $bterm connect $fresh
    }
    odb::dbNet_destroy $net
    $fresh rename $name
    incr made
  }
  puts "ECO: $made open nets made again for the global route"
  global_route -end_incremental
}

set unguided {}
foreach net [open_nets $block] {
  if {![llength [$net getGuides]]} { lappend unguided [$net getName] }
}
if {[llength $unguided]} {
  utl::error FLW 948 "ECO: [llength $unguided] nets without wires have no guides, [lrange $unguided 0 9]"
}
puts "ECO: every net without wires has guides"

orfs_write_db $::env(RESULTS_DIR)/$::env(TRC_ECO_GUIDES_OUT).odb
orfs_write_sdc $::env(RESULTS_DIR)/$::env(TRC_ECO_GUIDES_OUT).sdc
