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
# A clock leaf that takes a new register keeps every shape of its wires and gains only a wire to the new sink. The
# detailed router does not route a net that has wires to a pin that they miss: in E12 both of ECO 2's leaves kept
# their 52 and 51 shapes and gained none, and the new registers' clock pins stayed open while the route ended clean;
# routed anew instead, they lost 37 and 36 of their shapes. So each new sink is joined by a bridge, a clock net of
# its own from the new register's clock pin to the clock pin of the leaf's nearest old register, which the leaf's
# wire already reaches. The router routes the bridge with the leaf's wires held (flow/eco/route.tcl), and the route
# step then adds the bridge's wire to the leaf's and gives both pins back to the leaf. The pins move before the
# incremental global route starts, since it takes the wires off a routed net whose pins change under it (E12).
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
if {[info exists ::env(TRC_ECO_CLOCK_LEAVES)] && $::env(TRC_ECO_CLOCK_LEAVES) ne ""} {
  set leaf_file [open $::env(TRC_ECO_CLOCK_LEAVES)]
  set entries [lmap line [split [read $leaf_file] \n] { if {$line eq ""} continue; split $line \t }]
  close $leaf_file
  set new_registers [lmap entry $entries { lindex $entry 1 }]
  set bridges 0
  foreach entry $entries {
    lassign $entry leaf_name register
    set leaf [$block findNet $leaf_name]
    set flop [$block findInst $register]
    if {$leaf eq "NULL" || $flop eq "NULL"} { utl::error FLW 957 "ECO: clock leaf $leaf_name or register $register not found" }
    set pin [$flop findITerm CLK]
    if {[$pin getNet] ne $leaf} { utl::error FLW 957 "ECO: $register/CLK is not on the clock leaf $leaf_name" }
    lassign [pin_centre $pin] x y
    set nearest NULL
    foreach iterm [$leaf getITerms] {
      set inst [$iterm getInst]
      if {[$inst getName] in $new_registers || [[$iterm getMTerm] getName] ne "CLK"
          || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
      lassign [pin_centre $iterm] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$nearest eq "NULL" || $distance < $nearest_distance} {
        set nearest $iterm
        set nearest_distance $distance
      }
    }
    if {$nearest eq "NULL" || [$leaf getWire] eq "NULL"} {
      utl::error FLW 957 "ECO: clock leaf $leaf_name has no wire or no old register to join $register to"
    }
    set bridge [odb::dbNet_create $block "${leaf_name}_eco_bridge_$bridges"]
    $bridge setSigType CLOCK
    foreach iterm [list $pin $nearest] {
      $iterm disconnect
      $iterm connect $bridge
    }
    incr bridges
    puts [format "ECO: %s joins %s/CLK to %s/CLK on clock leaf %s, %.2f um apart" [$bridge getName] $register \
      [[$nearest getInst] getName] $leaf_name [expr {double($nearest_distance) / [$block getDbUnitsPerMicron]}]]
  }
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
