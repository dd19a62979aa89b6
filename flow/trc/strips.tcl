# PIN STRIPS
# A strip in front of each macro's pins is kept free of logic for the hold buffers that the SRAM inputs need. The
# blockage is hard until the clock tree stage makes it soft, because the legalizer ignores soft blockages and would
# fill the strips with logic during placement. Taps and endcaps already stand in some strips, so the blockage
# leaves out the width of each of their columns over the strip's height.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(TRC_MACRO_HALO) * $dbu)}]
set strip [expr {round($::env(TRC_PIN_STRIP) * $dbu)}]

set taps {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME)} {
    set box [$inst getBBox]
    lappend taps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set count 0
foreach inst $macros {
  set box [$inst getBBox]
  set west [expr {[$box xMin] - $halo - $strip}]
  set east [expr {[$box xMin] - $halo}]
  set cuts {}
  foreach tap $taps {
    lassign $tap x0 y0 x1 y1
    if {$x1 > $west && $x0 < $east && $y1 > [$box yMin] && $y0 < [$box yMax]} { lappend cuts [list $x0 $x1] }
  }
  set start $west
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut x0 x1
    if {$x0 > $start} {
      odb::dbBlockage_create $block $start [$box yMin] $x0 [$box yMax]
      incr count
    }
    set start [expr {max($start, $x1)}]
  }
  if {$east > $start} {
    odb::dbBlockage_create $block $start [$box yMin] $east [$box yMax]
    incr count
  }
}
puts "Pin strips: $count blockages in front of [llength $macros] macros"
