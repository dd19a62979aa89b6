# THE CLOCK TREE IN AN ECO
# The clock tree of the start is frozen: its cells, places and sinks, and its wires. The base's repair stage does not
# read this file.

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

# WIRES OF THE CLOCK TREE

# The shapes of a net's wire as drawn: a segment as {LAYER xMin yMin xMax yMax}, a via as {via NAME x y} and a patch as
# {patch LAYER xMin yMin xMax yMax}, in database units. A patch is a rectangle that the router adds at a path's point,
# for a line end's taper or a pin's minimum area (12,425 on the base's 1,662 clock nets). The database's path reader
# skips patches, so they are read from the wire's own code: a path's layer, its point's x and y, then the patch's
# four offsets from that point. Any other order stops the reading, since a patch missed is a shape not compared and
# not held: in E11 the held wires lacked every patch, and sign-off found new wires in their end-of-line keep-out.
proc trc_wire_patches {wire} {
  set tech [[[$wire getBlock] getDb] getTech]
  if {![info exists ::trc_layer_by_id]} {
    foreach layer [$tech getLayers] { set ::trc_layer_by_id([$layer getId]) [$layer getName] }
  }
  set patches {}
  set count [$wire length]
  for {set i 0} {$i < $count} {incr i} {
    if {([$wire getOpcode $i] & 31) != 14} continue
    set code [lmap k {-3 -2 -1 1 2 3} { expr {$i + $k < 0 || $i + $k >= $count ? -1 : [$wire getOpcode [expr {$i + $k}]] & 31} }]
    if {$code ne {0 4 5 11 11 11} || ![info exists ::trc_layer_by_id([$wire getData [expr {$i - 3}]])]} {
      utl::error FLW 960 "ECO: patch at entry $i of the wire of [[$wire getNet] getName] not read (codes $code)"
    }
    set layer $::trc_layer_by_id([$wire getData [expr {$i - 3}]])
    set x [$wire getData [expr {$i - 2}]]
    set y [$wire getData [expr {$i - 1}]]
    lassign [lmap k {0 1 2 3} { $wire getData [expr {$i + $k}] }] dx0 dy0 dx1 dy1
    lappend patches [list patch $layer [expr {$x + min($dx0, $dx1)}] [expr {$y + min($dy0, $dy1)}] \
      [expr {$x + max($dx0, $dx1)}] [expr {$y + max($dy0, $dy1)}]]
  }
  return $patches
}
proc trc_wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $shapes }
  set itr [odb::dbWirePathItr]
  set wire_path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $itr begin $wire
  while {[$itr getNextPath $wire_path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lappend shapes [list via [$via getName] {*}[$shape getViaXY]]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return [concat $shapes [trc_wire_patches $wire]]
}

# HELD WIRES
# The detailed router reroutes a routed net wherever a violation lies near it: wire type FIXED and dont_touch do not
# stop it, and in E9 it changed 25 clock nets that the patch had left alone. It reads a special net's special wires
# as fixed shapes, which it neither moves nor checks against other fixed shapes, and routes other nets around them.
# So while it runs, a held net is special, with each shape of its wire, patches included, as a special wire of the
# same rectangle (truncated ends, so that the router's reading is the drawn shape). Three more things are kept aside for the
# router's run, each of which went wrong once on ECO 1 (E11):
# - the net's route guides, which the router reads for special nets too and stops on (DRT-0218, a guide not
#   connected to the design);
# - the net's own wire, detached from the net, since the router at its end destroys the wire of every net that has
#   one and writes back only the nets that it routed;
# - the net's pins, disconnected, since the router at its end writes access points for every connected pin and
#   stopped the session on the pins of special nets, for which it had computed none (signal 11 in
#   odb::dbITerm::setAccessPoint).
# Afterwards the special wires are removed, and the wire, the pins and the guides go back to the net.
proc trc_hold_wire {net} {
  set block [$net getBlock]
  set tech [[$block getDb] getTech]
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
      [$guide isJumper] [$guide isConnectedToTerm]]
  }
  $net clearGuides
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape [trc_wire_shapes $net] {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape - name x y
      set via [$tech findVia $name]
      if {$via eq "NULL"} { set via [$block findVia $name] }
      if {$via eq "NULL"} { utl::error FLW 954 "ECO: via $name of [$net getName] not found" }
      odb::dbSBox_create $swire $via $x $y COREWIRE
    } elseif {[lindex $shape 0] eq "patch"} {
      lassign $shape - name x0 y0 x1 y1
      odb::dbSBox_create $swire [$tech findLayer $name] $x0 $y0 $x1 $y1 COREWIRE
    } else {
      lassign $shape name x0 y0 x1 y1
      odb::dbSBox_create $swire [$tech findLayer $name] $x0 $y0 $x1 $y1 COREWIRE
    }
  }
  set halo [trc_rule_halo $net]
  set wire [$net getWire]
  $wire detach
  set iterms [$net getITerms]
  foreach iterm $iterms {
    $iterm disconnect
  }
  set ::trc_held([$net getName]) [list $wire $iterms $guides $halo]
  $net setSpecial
}

# THE TREE'S SPACING RULE AROUND HELD WIRES
# The router keeps new wires at a routed net's non-default spacing but not at a special net's. In E13 other nets ran
# 2,261 um beside the ruled clock nets inside the rule's double spacing, against 3.8 um in the base, and the insertion
# at TT rose by 7.3 ps. So each segment of a held net with a rule, on M3 to M7, gets a routing obstruction along both
# sides for the router's run, as wide as the rule's spacing less the layer's: the router keeps the layer's spacing
# from the strip's far edge, and so the rule's from the segment. The strips come out as wide as the layer's minimum
# width, so no wide-metal spacing applies to them. M1 and M2 are left out, where the pins and rails lie.
proc trc_rule_halo {net} {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} { return {} }
  set block [$net getBlock]
  set tech [[$block getDb] getTech]
  set strips {}
  foreach shape [trc_wire_shapes $net] {
    if {[lindex $shape 0] in {via patch}} continue
    lassign $shape name x0 y0 x1 y1
    if {$name ni {M3 M4 M5 M6 M7}} continue
    set layer [$tech findLayer $name]
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} continue
    set gap [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
    if {$gap <= 0} continue
    if {$x1 - $x0 >= $y1 - $y0} {
      set boxes [list [list $x0 [expr {$y0 - $gap}] $x1 $y0] [list $x0 $y1 $x1 [expr {$y1 + $gap}]]]
    } else {
      set boxes [list [list [expr {$x0 - $gap}] $y0 $x0 $y1] [list $x1 $y0 [expr {$x1 + $gap}] $y1]]
    }
    foreach box $boxes {
      lappend strips [odb::dbObstruction_create $block $layer {*}$box]
    }
  }
  return $strips
}

proc trc_release_wire {net} {
  lassign $::trc_held([$net getName]) wire iterms guides halo
  foreach strip $halo {
    odb::dbObstruction_destroy $strip
  }
  $net clearSpecial
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $wire attach $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  foreach entry $guides {
    lassign $entry layer via_layer box congested jumper to_term
    set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $to_term
  }
  unset ::trc_held([$net getName])
}
