# Functional-mode figures of a placed database at the slow corner: setup slack with the sign-off
# constraints (scan pins held by case analysis), the grant-and-pop loop, cell count, Vt mix and utilization.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach pattern {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {LVT RVT SLVT} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${pattern}_${vt}_SS_nldm_*] {
      read_liberty $lib
    }
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(TRC_ODB)
source $platform/setRC.tcl
source constraints/func.sdc
source constraints/common.sdc
estimate_parasitics -placement

# CELLS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set flops 0
set slvt 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match "TAPCELL*" $name] || [string match "FILLER*" $name] || [string match "DECAP*" $name]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match "*DFF*" $name] || [string match "SDF*" $name]} {
      incr flops
    }
    if {[string match "*_SL" $name]} {
      incr slvt
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
puts [format "FIGURE placed_cells %d" $cells]
puts [format "FIGURE placed_flops %d" $flops]
puts [format "FIGURE slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts [format "FIGURE cell_area_um2 %.0f" $cell_area]
puts [format "FIGURE core_um %.3f x %.3f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts [format "FIGURE utilization_pct %.1f" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]

# TIMING
puts [format "FIGURE setup_wns_ps %.1f" [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts [format "FIGURE setup_tns_ps %.1f" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
set loop_pins {}
foreach pattern {g_slot*read_hot*/D g_slot*level*/D g_ring*u_arb.above*/D} {
  set pins [get_pins -hierarchical $pattern]
  if {![llength $pins]} {
    puts "ERROR: no grant-and-pop loop registers match $pattern"
    exit 1
  }
  lappend loop_pins {*}$pins
}
set loop_slack 1e9
foreach pin $loop_pins {
  set slack [get_property $pin slack_max]
  if {$slack < $loop_slack} {
    set loop_slack $slack
  }
}
puts [format "FIGURE loop_slack_ps %.1f" $loop_slack]
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap}
