# MISSING SUPPLY VIA
# One via of VSS between M5 and M6, the first by place, is taken out, which the supply comparison must report.
read_db $::env(TRC_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set vias {}
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia]} continue
    set via [$box getTechVia]
    if {$via eq "NULL"} { set via [$box getBlockVia] }
    if {[[$via getBottomLayer] getName] ne "M5" || [[$via getTopLayer] getName] ne "M6"} continue
    lappend vias [list [$box xMin] [$box yMin] $box $via]
  }
}
if {![llength $vias]} {
  puts "No VSS via between M5 and M6"
  exit 1
}
lassign [lindex [lsort -integer -index 0 [lsort -integer -index 1 $vias]] 0] x y box via
set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
  format %.3f [expr {double($value) / $dbu}]
}]
puts "Via taken out: VSS M5-M6 via [$via getName] at $corners"
odb::dbSBox_destroy $box
write_db $::env(TRC_BAD_ODB)
