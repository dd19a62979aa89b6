# THE CLOCK TREE IN AN ECO
# The clock tree of the start is frozen: its cells, places and sinks here, its wires in flow/lib/held_wires.tcl. The
# base's repair stage does not read this file.

# LAYOUTS OF A CELL'S FLAVOURS
# A cell's pins and its obstructions on the routing and cut layers, with its size. The platform's LVT, RVT and SLVT
# flavours of a cell share them (all 424 pairs in the libraries that the flow reads, compared on R9's database), so
# a swap between two cells of one layout keeps every wire to the cell.
proc trc_master_layout {master} {
  set terms {}
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend terms [list [$mterm getName] [lsort $boxes]]
  }
  set obstructions {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ni {ROUTING CUT}} continue
    lappend obstructions [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [list [$master getWidth] [$master getHeight] [lsort $terms] [lsort $obstructions]]
}
proc trc_same_layout {name_a name_b} {
  if {$name_a eq $name_b} { return 1 }
  set key [list $name_a $name_b]
  if {![info exists ::trc_layout_cache($key)]} {
    set db [ord::get_db]
    set ::trc_layout_cache($key) [expr {[trc_master_layout [$db findMaster $name_a]]
      eq [trc_master_layout [$db findMaster $name_b]]}]
  }
  return $::trc_layout_cache($key)
}

# NETS TO ROUTE AGAIN
# The signal nets on every cell that is new, resized or moved since the places in before (trc_cell_places). A cell
# that was only swapped to a flavour of the same layout, in its place, keeps its pins, and its nets keep their
# wires: in E9 the patch cleared the nets of such swaps, 27 clock leaves among them. Clock nets are left out: a clock
# net that gains a sink keeps its wires and is routed to the new sink from them (flow/eco/route.tcl).
proc trc_eco_changed_nets {before} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] master location
      if {$location eq [$inst getLocation] && [trc_same_layout $master [[$inst getMaster] getName]]} continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} { lappend nets [$net getName] }
    }
  }
  return [lsort -unique $nets]
}
proc trc_signal_nets {names} {
  set block [ord::get_db_block]
  lmap name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    set name
  }
}

# CLOCK TREE CELLS AND SINKS
# Every instance with a pin on a clock net: the tree's buffers and gates, the registers and the macros. A sizing
# repair holds them, so that no clock net gets a sink with a new cell or place, and so no new wire. Cells named in
# free are left out. A repair that buffers cannot hold them so, since a buffer in front of a held register's input
# stops it (RSZ-3006 on ECO 1's patch); it keeps the register and clock gate cells out of use instead
# (trc_register_cells), which the resizer then neither sizes nor swaps.
proc trc_register_cells {} {
  get_lib_cells {*/SDF* */DFF* */ICG* */DHL* */DLL*}
}
proc trc_on_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}
proc trc_hold_clock_cells {{free {}}} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $free [$inst getName]] || [$inst isDoNotTouch] || ![trc_on_clock $inst]} continue
    $inst setDoNotTouch 1
    lappend held $inst
  }
  return $held
}
