# TURNED MACRO
# Ring 2's upper bank is mirrored (MY), which the floorplan check must report.
read_db $::env(TRC_ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp {g_ring\\?\[2\\?\]\.u_ring\.u_bank1\.u_macro$} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setPlacementStatus FIRM
    puts "Turned [$inst getName] to [$inst getOrient]"
  }
}
write_db $::env(TRC_BAD_ODB)
