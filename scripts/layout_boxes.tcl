# Writes one line per placed instance (class and box in um) for the layout picture.
read_db $::env(TRC_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(TRC_BOXES) w]

set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"

foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $out "blockage [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  puts $out "band [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match "TAPCELL*" $name] || [string match "FILLER*" $name] || [string match "DECAP*" $name]} {
    continue
  } elseif {[string match "ICG*" $name]} {
    set kind gate
  } elseif {[string match "*DFF*" $name] || [string match "SDF*" $name]} {
    set kind flop
  } elseif {[$inst isPlaced] == 0} {
    continue
  } else {
    set kind logic
  }
  set box [$inst getBBox]
  puts $out "$kind [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}
close $out
