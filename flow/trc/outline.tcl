# SYNTHESIS BUFFERS
# They are removed before the core is sized. The timing-driven placer would remove them anyway, and the
# floorplan's timing repair, which ran for over ten minutes on them, is skipped (REMOVE_ABC_BUFFERS).
remove_buffers

# OUTLINE
# The core is sized before the scan swap, so each flop that will become a scan flop is counted at its scan twin's area.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt] && ![regexp {(^|\.)u_(reset_)?sync_} [$inst getName]]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# The outline was fixed at the RTL freeze. Later netlists keep it, and the utilization that it gives them is only
# reported.
if {[info exists ::env(TRC_CORE_SIZE)]} {
  lassign $::env(TRC_CORE_SIZE) width height
} else {
  set core_area [expr {($cell_area + $macro_area) / ($::env(TRC_UTILIZATION) / 100.0)}]
  set width [expr {sqrt($core_area / $::env(TRC_ASPECT_RATIO))}]
  set width [expr {round($width / $site_width) * $site_width}]
  set height [expr {round($width * $::env(TRC_ASPECT_RATIO) / $row_height) * $row_height}]
}

# Margins of whole sites and rows keep the core on the placement grid.
set margin_x [expr {20 * $site_width}]
set margin_y [expr {4 * $row_height}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {2 * $margin_x + $width}] [expr {2 * $margin_y + $height}]]
puts [format "Outline: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um at %.1f%%" \
  $cell_area $macro_area $width $height [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]
