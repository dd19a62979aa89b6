# THRESHOLD SWAPS ON THE ROUTED PATCH
# A cell's LVT, RVT and SLVT flavours share one layout but for the threshold implant, so a swap between them keeps
# every wire and needs no further route. Where the routed revision still misses setup, or lies within
# TRC_ECO_SWAP_MARGIN of it, the combinational cells on those paths are swapped to SLVT. The sizing rounds of the
# timing step before it lose their gain in the route of the nets that they change: on ECO 1 (E9) each route of
# 69 to 124 nets took 10 to 16 ps off. The swaps are made in the database itself, since the resizer's own
# threshold move stops the session outside an incremental global route, which would take the wires off.
source $::env(SCRIPTS_DIR)/load.tcl
source flow/lib/eco_clock.tcl
load_design $::env(TRC_ECO_STAGE).odb $::env(TRC_ECO_STAGE).sdc
set ::clock_tree_built 1
read_sdc $::env(TRC_FLOW_SDC)
set_propagated_clock [all_clocks]
# The loop's registers go back to the clock's own uncertainty, as at sign-off (see flow/eco/timing.tcl).
unset_clock_uncertainty $::eco1_clock_pins
read_spef -corner slow $::env(RESULTS_DIR)/$::env(TRC_ECO_STAGE).spef
read_spef -corner fast $::env(RESULTS_DIR)/$::env(TRC_ECO_STAGE).spef
set block [ord::get_db_block]
set db [ord::get_db]
set margin $::env(TRC_ECO_SWAP_MARGIN)

proc report_slack {label} {
  puts "ECO $label"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}
report_slack "before threshold swaps"

# A threshold swap keeps the cell's place, footprint and wires, so it moves nothing (flow/eco/budget.tcl): the
# swaps below may take unchanged start instances as well as the patch's own cells.
#
# THRESHOLDS GIVEN BACK
# Instances of the start that the patch's repair only swapped to another threshold, in their place, and whose
# worst setup slack is above TRC_ECO_REVERT_SLACK, get their start flavour back: that keeps their wires, only slows
# paths with room to spare, and leaves more of the start as it was signed off (82 given back in E19).
proc trc_worst_setup {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
    if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
  }
  return $worst
}
proc trc_flavourless {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
  return $base
}
set start_places [open $::env(RESULTS_DIR)/5_5_eco_start.places]
set unchanged [dict create]
set changed 0
set moved 0
set reverted 0
set reverts {}
while {[gets $start_places line] >= 0} {
  lassign [split $line \t] name master location orient
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set now [[$inst getMaster] getName]
  if {$master eq $now && $location eq [$inst getLocation] && $orient eq [$inst getOrient]} {
    dict set unchanged $name 1
    continue
  }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} { incr moved }
  if {$location eq [$inst getLocation] && $orient eq [$inst getOrient] && [trc_flavourless $master] eq [trc_flavourless $now]
      && ![$inst isDoNotTouch]} {
    if {[trc_worst_setup $inst] > $::env(TRC_ECO_REVERT_SLACK)} {
      lappend reverts $inst [$db findMaster $master]
      dict set unchanged $name 1
      incr reverted
      continue
    }
  }
  incr changed
}
close $start_places
foreach {inst master} $reverts {
  $inst swapMaster $master
}
puts "ECO: $reverted start instances given back their start threshold"
# A cell swap leaves the parasitics read for its nets unreliable in this session (a trial that swapped cells back
# and forth read -1207.8 ps), so they are read again after each set of swaps.
proc trc_read_parasitics {} {
  read_spef -corner slow $::env(RESULTS_DIR)/$::env(TRC_ECO_STAGE).spef
  read_spef -corner fast $::env(RESULTS_DIR)/$::env(TRC_ECO_STAGE).spef
}
trc_read_parasitics
report_slack "after thresholds given back"
puts "ECO: $changed instances of the start changed, $moved of them moved, of $::env(TRC_ECO_MOVE_BUDGET) allowed"

# SWAPS
# One path at a time, the worst within the margin: first its cells that are free (the patch's own and start
# instances already changed), and only where those are all SLVT, its unchanged start cells. A path with nothing
# left to swap is passed over.
# A faster cell also shortens the hold paths through it, so a cell whose hold slack is below TRC_ECO_SWAP_HOLD_GUARD
# keeps its threshold: the first draw of this step, without the guard, met setup at +0.7 ps and left hold at -1.4.
proc trc_swappable {inst} {
  if {[[$inst getMaster] isSequential] || [$inst isDoNotTouch] || [trc_on_clock $inst]} { return "" }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_min]
    if {[string is double -strict $slack] && $slack < $::env(TRC_ECO_SWAP_HOLD_GUARD)} { return "" }
  }
  if {![regsub {_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] {_ASAP7_75t_SL} fast]} { return "" }
  set faster [[ord::get_db] findMaster $fast]
  return [expr {$faster eq "NULL" ? "" : $faster}]
}
set swapped 0
set passed_over [dict create]
for {set pass 1} {$pass <= 500} {incr pass} {
  set target ""
  foreach path_end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 2000 -endpoint_path_count 1] {
    set endpoint [get_full_name [$path_end pin]]
    if {![dict exists $passed_over $endpoint]} { set target $path_end; break }
  }
  if {$target eq ""} break
  set free {}
  set held {}
  foreach pin [[$target path] pins] {
    if {[get_property $pin direction] ne "output"} continue
    set name [get_full_name $pin]
    set slash [string last / $name]
    if {$slash < 0} continue
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} continue
    set faster [trc_swappable $inst]
    if {$faster eq ""} continue
    if {[dict exists $unchanged [$inst getName]]} { lappend held [list $inst $faster] } else { lappend free [list $inst $faster] }
  }
  set chosen $free
  if {![llength $chosen]} {
    set chosen $held
  }
  if {![llength $chosen]} {
    dict set passed_over $endpoint 1
    continue
  }
  foreach pair $chosen {
    lassign $pair inst faster
    if {[dict exists $unchanged [$inst getName]]} {
      dict unset unchanged [$inst getName]
      incr changed
    }
    $inst swapMaster $faster
    incr swapped
  }
}
puts "ECO: $pass passes, [dict size $passed_over] endpoints within $margin ps with nothing left to swap, $changed\
  start instances changed"
puts "ECO: $swapped cells swapped to SLVT in all"
trc_read_parasitics

# SLEW
# A net whose loads see more than the slew limit gets a faster driver, under the same rules. ECO 1's second sizing
# round (E9) left seven loads of one net at up to 321.1 ps against 320.
proc trc_slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins [string map {\\ {}} $pin]
    }
  }
  return $pins
}
set drivers 0
foreach pin [trc_slew_violators] {
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 952 "ECO: slew violation on $pin, which the database does not know"
  }
  foreach driver [[$iterm getNet] getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    set faster [trc_swappable $inst]
    if {$faster eq ""} continue
    if {[dict exists $unchanged [$inst getName]]} {
      dict unset unchanged [$inst getName]
      incr changed
    }
    $inst swapMaster $faster
    incr drivers
    puts "ECO: [$inst getName], driver of $pin, swapped to [$faster getName] for slew"
  }
}
if {$drivers} { trc_read_parasitics }
report_slack "after threshold swaps"
report_check_types -max_slew -max_capacitance -violators
# A slew miss that a faster driver does not mend needs a buffer and a route, which this step does not do: it stops,
# rather than hand sign-off a layout that fails its slew limit (E22: 16 loads at up to 337.2 ps after the swaps).
set slew_left [llength [trc_slew_violators]]
if {$slew_left} {
  utl::error FLW 963 "ECO: $slew_left pins over the slew limit after the threshold swaps"
}
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1
source flow/eco/budget.tcl

orfs_write_db $::env(RESULTS_DIR)/$::env(TRC_ECO_SWAP_OUT).odb
orfs_write_sdc $::env(RESULTS_DIR)/$::env(TRC_ECO_SWAP_OUT).sdc
