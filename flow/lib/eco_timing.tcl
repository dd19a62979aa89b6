# TIMING ECO ON THE ROUTED DATABASE
# Setup and hold misses left after detailed routing are repaired against extracted parasitics. Only new and
# resized cells move, and only the nets on their pins are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
source flow/lib/detailed_route.tcl
source flow/lib/eco_cells.tcl
source flow/lib/eco_clock.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set ::clock_tree_built 1
read_sdc $::env(TRC_FLOW_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# SRAM HOLD MARGIN
# The constraints' own SRAM margin reached only the pins with clock-to-output arcs, so the histogram SRAMs' write
# clocks went without it, and its hold-only setting left those pins with no setup uncertainty. Here every SRAM
# clock pin gets both values, the hold one 15 ps above the clock's.
set sram_clock_pins [get_pins -hierarchical {*u_macro/clk *u_macro/rclk *u_macro/wclk}]
if {[llength $sram_clock_pins] != 12} {
  error "SRAM hold margin: [llength $sram_clock_pins] SRAM clock pins found, not 12"
}
set_clock_uncertainty -setup 30 $sram_clock_pins
set_clock_uncertainty -hold 23 $sram_clock_pins

# EXTRACTED PARASITICS
# The platform has one set of extraction rules, so both corners read the same parasitics.
read_spef -corner slow $::env(RESULTS_DIR)/5_4_eco_before.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_4_eco_before.spef

proc report_slack {label} {
  puts "ECO $label"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}
report_slack before

# REPAIR
# A round repairs, legalizes the new and resized cells, and routes their nets again. New nets have no parasitics
# until they are extracted, so repair_design sizes their drivers against pin loads alone. In R3 it chose a delay
# cell (HB1xp67) as a wire buffer, which drove 117 um at 446 ps at SS. The delay cells are therefore kept for hold
# repair, and the routed result is extracted again and checked. A second round repairs what that check finds, a
# setup or hold miss as well as slew and capacitance: in R6 one clock-gate enable ended 0.7 ps short after the first.
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]

proc extract_and_read {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef -corner slow $::env(RESULTS_DIR)/$name.spef
  read_spef -corner fast $::env(RESULTS_DIR)/$name.spef
}

proc repair_round {round} {
  global delay_cells
  set before [trc_cell_places]

  remove_fillers
  global_route -start_incremental

  # SLEW, CAPACITANCE AND FANOUT
  # Global-route estimates put one NAND2x1 on a 20 um net under the SS slew limit, which extraction put 26 ps
  # over. Repair here sees the extracted wires, and its margin keeps such a net clear of the limit.
  set_dont_use $delay_cells
  report_check_types -max_slew -max_capacitance -max_fanout
  repair_design -slew_margin $::env(TRC_ECO_SLEW_MARGIN) -cap_margin $::env(TRC_ECO_SLEW_MARGIN) -verbose
  repair_timing -setup -setup_margin $::env(TRC_ECO_SETUP_MARGIN) -repair_tns 100 -verbose
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $::env(TRC_ECO_HOLD_MARGIN) -verbose

  trc_legalize_changed $before

  # NETS TO ROUTE AGAIN
  set touched [trc_changed_nets $before]
  set cleared [trc_clear_wires $touched]
  puts "ECO round $round: [llength $touched] nets on new, resized or moved cells, $cleared routed nets cleared"
  global_route -end_incremental

  # DETAILED ROUTE
  # A detailed route of the whole block takes about 20 minutes even for a few nets, so it runs only when the
  # repair changed something. The clock nets that keep their wires are held while it runs, as in the ECO stage's
  # route (flow/lib/eco_clock.tcl): unheld, the router read 630 violations between their ruled wires and the M1
  # and M2 rails, which meet the technology's spacing and which it could not mend, and ran to its pass limit in
  # both rounds, 148 minutes in R9 (runs/r10_release.rst).
  if {[llength $touched]} {
    set_thread_count $::env(NUM_CORES)
    set held {}
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
      lappend held $net [trc_wire_shapes $net]
      trc_hold_wire $net
    }
    puts "ECO round $round: [expr {[llength $held] / 2}] clock nets held"
    trc_detailed_route $::env(REPORTS_DIR)/5_4_eco_drc_$round.rpt
    set changed 0
    foreach {net shapes} $held {
      trc_release_wire $net
      if {[trc_wire_shapes $net] ne $shapes} { incr changed }
    }
    if {$changed} {
      utl::error FLW 962 "ECO round $round: $changed held clock nets came out of the route with other wires"
    }
  }
  filler_placement $::env(FILL_CELLS)
  return [llength $touched]
}

proc write_result {} {
  set block [ord::get_db_block]
  check_placement
  global_connect

  # PORT NAMES
  # A net inside the block that carries a port's name but does not reach that port merges with the port in the
  # written netlist. Chain 0's last flop kept the net named scan_out[0] after its port buffer was added, which
  # showed as a loop through that buffer and fighting drivers.
  foreach net [$block getNets] {
    set bterm [$block findBTerm [$net getName]]
    if {$bterm eq "NULL" || [$bterm getNet] eq $net} continue
    set name "[string map {\[ _ \] {}} [$net getName]]_internal"
    puts "ECO: net [$net getName] renamed $name"
    $net rename $name
  }

  orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
}

# The database is written before each extraction, which drops the router's patches.
proc check_result {label} {
  extract_and_read 5_4_eco_$label
  report_slack $label
  report_check_types -max_slew -max_capacitance -max_fanout
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  set setup [expr {[sta::worst_slack_cmd max] < 0}]
  set hold [expr {[sta::worst_slack_cmd min] < 0}]
  puts "ECO $label: $slews slew and $caps capacitance violations on the extracted result,\
    setup [expr {$setup ? "missed" : "met"}], hold [expr {$hold ? "missed" : "met"}]"
  return [expr {$slews + $caps + $setup + $hold}]
}

if {[repair_round 1]} {
  write_result
  if {[check_result round_1]} {
    repair_round 2
    write_result
    check_result round_2
  }
} else {
  write_result
}
