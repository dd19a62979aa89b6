# FUNCTIONAL PATCH ON THE ROUTED DATABASE
# The plan's cells and connections are made, the gates left without loads are removed, and the new cells are
# placed, clocked, stitched into the scan chains and repaired. The nets whose pins changed or moved lose their
# wires and are routed again globally, for the detailed route of the next step.
source $::env(SCRIPTS_DIR)/load.tcl
source flow/lib/eco_cells.tcl
source flow/lib/eco_clock.tcl
source flow/eco/wires.tcl
source flow/lib/scan_walk.tcl
load_design 5_5_eco_start.odb 5_5_eco_start.sdc
set ::clock_tree_built 1
read_sdc $::env(TRC_FLOW_SDC)
set_propagated_clock [all_clocks]

# RESERVE OF THE LOOP
# The flow's constraints keep 80 ps of setup on the grant-and-pop loop for ECO 1, which spends it. Those registers
# go back to the clock's own uncertainty, as at sign-off. Both of their values are removed, because a pin that
# keeps one of them has no uncertainty at all for the other.
unset_clock_uncertainty $::eco1_clock_pins
set db [ord::get_db]
set start $::env(TRC_ECO_START)
set block [ord::get_db_block]

proc is_physical {inst} {
  expr {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}}
}
proc is_logic {inst} {
  set master [$inst getMaster]
  expr {[$master getType] ne "BLOCK" && ![is_physical $inst] && ![regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]}
}
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

set plan_file $::env(RESULTS_DIR)/5_5_eco_plan.txt

# EDITS
remove_fillers
set new_cells {}
set new_names {}
set new_flops {}
set touched [dict create]
set suspects {}
set plan [open $plan_file]
while {[gets $plan line] >= 0} {
  set words [split $line \t]
  switch [lindex $words 0] {
    cell {
      lassign $words - name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        utl::error FLW 941 "ECO: no cell $master_name"
      }
      lappend new_cells [odb::dbInst_create $block $master $name]
      lappend new_names $name
    }
    net {
      odb::dbNet_create $block [lindex $words 1]
    }
    connect {
      lassign $words - name pin net_name
      set iterm [[$block findInst $name] findITerm $pin]
      set net [$block findNet $net_name]
      if {$iterm eq "NULL" || $net eq "NULL"} {
        utl::error FLW 942 "ECO: cannot connect $name/$pin to $net_name"
      }
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        $iterm disconnect
        dict set touched [$old getName] 1
        set driver [driver_of $old]
        if {$driver ne ""} { lappend suspects [$driver getName] }
      }
      $iterm connect $net
      dict set touched $net_name 1
    }
    disconnect {
      lassign $words - name pin
      set iterm [[$block findInst $name] findITerm $pin]
      dict set touched [[$iterm getNet] getName] 1
      $iterm disconnect
      lappend suspects $name
    }
    flop {
      lappend new_flops [lrange $words 1 end]
    }
  }
}
close $plan
puts "ECO: [llength $new_cells] cells added"

# DEAD LOGIC
# Gates whose outputs no longer reach anything are removed, and then the gates in front of them.
set removed 0
while {[llength $suspects]} {
  set suspects [lassign $suspects name]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![is_logic $inst]} continue
  set busy 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isInputSignal]} { set busy 1 }
    }
    if {[llength [[$iterm getNet] getBTerms]]} { set busy 1 }
  }
  if {$busy} continue
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$iterm isOutputSignal]} { lappend outputs [$net getName] } else { lappend inputs [$net getName] }
  }
  odb::dbInst_destroy $inst
  incr removed
  foreach net_name [concat $outputs $inputs] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} continue
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      dict unset touched $net_name
      odb::dbNet_destroy $net
      continue
    }
    dict set touched $net_name 1
    set driver [driver_of $net]
    if {$driver ne ""} { lappend suspects [$driver getName] }
  }
}
puts "ECO: $removed cells removed"

# The sweep can remove a new cell too, whose handle is then gone.
set new_cells [lmap name $new_names { set inst [$block findInst $name]; if {$inst eq "NULL"} continue; set inst }]
puts "ECO: [llength $new_cells] new cells kept"

# INITIAL PLACES
# Each new cell starts at the middle of the placed cells on its nets. Nets with many pins say little about where
# a cell belongs and count only for a cell that has no other placed neighbour.
proc neighbours {inst limit} {
  set places {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > $limit} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [$neighbour getPlacementStatus] in {NONE UNPLACED}} continue
      lappend places [centre $neighbour]
    }
  }
  return $places
}
for {set pass 0} {$pass < 6} {incr pass} {
  foreach inst $new_cells {
    set places [neighbours $inst 24]
    if {![llength $places] && $pass >= 3} { set places [neighbours $inst 1000000] }
    if {![llength $places]} continue
    set xs [lmap place $places { lindex $place 0 }]
    set ys [lmap place $places { lindex $place 1 }]
    $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [[$inst getMaster] getWidth] / 2}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
}
foreach inst $new_cells {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    utl::error FLW 943 "ECO: [$inst getName] has no placed neighbour"
  }
}

# LEGALIZATION
# Every other instance is locked, so that only the new cells move. Legalized as they are, ECO 1's cells on R7's
# database filled one 10 um square to 96% of its area and the next to 82%, where the base's fullest square holds 76%;
# the route anew then kept its violations in a few regions, and the global route overflowed there until its sixth
# round. 889 of the 1,801 new cells went into one 20 by 30 um area where the four arbiters and the slots meet. A cell
# with padding takes only a gap that holds the padding too, so a new cell of five sites with p sites of padding either
# side fills at most 5/(5 + 2p) of the room that the removed cells left, about 40% there. With p = 1 and 2, 5 um
# squares in that area still held 84 to 91% and 81 to 88% (the base's inside the core: at most 79%), and after two
# passes 2,571 of the router's 5,893 violations lay in it. With p = 4 a square that the base left 60% full ends near
# 75%. The padding holds here and in the legalization after the repair. set_placement_padding -instances calls this
# for each instance, but finds instances by name only.
set eco_padding 4
foreach inst $new_cells {
  dpl::set_padding_inst $inst $eco_padding $eco_padding
}
set locked {}
set new_names [dict create]
foreach inst $new_cells { dict set new_names [$inst getName] 1 }
foreach inst [$block getInsts] {
  if {[dict exists $new_names [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# CLOCK LEAVES
# A new register takes the nearest leaf net of its own branch: a clock net with registers on it, below the same
# clock gate, or below the clock port with no gate between.
proc clock_branch {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    if {[regexp {^ICG} [[$driver getMaster] getName]]} { return [$driver getName] }
    if {![is_buffer $driver]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
set leaves [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks [$iterm getInst]
    }
  }
  if {![llength $sinks]} continue
  dict lappend leaves [clock_branch $net] [list $net $sinks]
}

set new_registers {}
set clock_leaves {}
foreach entry $new_flops {
  lassign $entry name branch kind
  set flop [$block findInst $name]
  lassign [centre $flop] x y
  if {![dict exists $leaves $branch]} {
    utl::error FLW 944 "ECO: no clock leaf below $branch for $name"
  }
  set best ""
  foreach leaf [dict get $leaves $branch] {
    lassign $leaf net sinks
    foreach sink $sinks {
      if {[dict exists $new_names [$sink getName]]} continue
      lassign [centre $sink] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  [$flop findITerm CLK] connect $best
  dict set touched [$best getName] 1
  lappend clock_leaves [list [$best getName] $name]
  puts [format "ECO: %s clocked from %s, %.1f um from its nearest sink" $name [$best getName] \
    [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
  if {$kind eq "scan"} { lappend new_registers $flop }
}

# SCAN CHAINS
# Each new scan flop goes into the chain of its clock whose flop is nearest, in front of that flop, so that the
# order of the chain is kept otherwise. Chains 0 to 7 must stay within 5% of each other.
proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set net [[$driver findITerm [expr {[regexp {^ICG} [[$driver getMaster] getName]] ? "CLK" : "A"}]] getNet]
  }
  return ""
}

set chain_count [expr {[llength $new_registers] ? $::env(TRC_SCAN_CHAINS) : 0}]
set cfg_chain $::env(TRC_SCAN_CFG_CHAIN)
set members [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  dict set members $chain {}
  while {1} {
    set next [chain_next $net]
    if {[llength $next] != 1} {
      utl::error FLW 945 "ECO: scan chain $chain has [llength $next] successors after [llength [dict get $members $chain]] flops"
    }
    lassign [lindex $next 0] kind item
    if {$kind eq "port"} break
    dict lappend members $chain $item
    set net [[$item findITerm QN] getNet]
  }
}

foreach flop $new_registers {
  set clock [clock_port [[$flop findITerm CLK] getNet]]
  set chains {}
  dict for {chain flops} $members {
    if {($clock eq "cfg_clk") == ($chain == $cfg_chain)} { lappend chains $chain }
  }
  lassign [centre $flop] x y
  set candidates {}
  foreach chain $chains {
    set lengths {}
    dict for {other flops} $members {
      if {$other != $cfg_chain} { lappend lengths [expr {[llength $flops] + ($other == $chain)}] }
    }
    set longest [tcl::mathfunc::max {*}$lengths]
    set balanced [expr {double($longest - [tcl::mathfunc::min {*}$lengths]) / $longest <= 0.05}]
    if {$chain != $cfg_chain && !$balanced} continue
    foreach member [dict get $members $chain] {
      lassign [centre $member] mx my
      lappend candidates [list [expr {abs($mx - $x) + abs($my - $y)}] $chain $member]
    }
  }
  if {![llength $candidates]} {
    utl::error FLW 946 "ECO: no scan chain on $clock can take [$flop getName]"
  }
  lassign [lindex [lsort -integer -index 0 $candidates] 0] distance chain next
  set scan_in [$next findITerm SI]
  set previous [$scan_in getNet]
  [$flop findITerm SI] connect $previous
  $scan_in disconnect
  $scan_in connect [[$flop findITerm QN] getNet]
  [$flop findITerm SE] connect [[$next findITerm SE] getNet]
  foreach net [list $previous [[$flop findITerm QN] getNet] [[$next findITerm SE] getNet]] {
    dict set touched [$net getName] 1
  }
  set order [dict get $members $chain]
  set position [lsearch -exact $order $next]
  dict set members $chain [linsert $order $position $flop]
  puts "ECO: [$flop getName] in scan chain $chain ahead of [$next getName],\
    [llength [dict get $members $chain]] flops"
}

# TIMING REPAIR
# Nets of the start keep their extracted parasitics. New nets and those whose pins changed are estimated from the
# placement, because a net without parasitics reads as no wire at all: a delay cell then passed for a wire buffer.
# The delay cells are held back for hold repair alone all the same.
# Their wires are estimated for the detour around the old wires (flow/eco/wires.tcl).
set_dont_use $::env(DONT_USE_CELLS)
trc_derate_signal_wires
estimate_parasitics -placement
read_spef -corner slow $start/6_final.spef
read_spef -corner fast $start/6_final.spef
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
  }
}
set estimated 0
set unknown {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set sta_net [sta::find_net $name]
  if {$sta_net eq "NULL" || $sta_net eq ""} {
    lappend unknown $name
    continue
  }
  est::estimate_parasitic_net $sta_net
  incr estimated
}
puts "ECO: $estimated new or changed nets estimated from the placement"
if {[llength $unknown]} {
  utl::error FLW 951 "ECO: [llength $unknown] nets unknown to the timer, [lrange $unknown 0 4]"
}

proc report_slack {label} {
  puts "ECO $label"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}
report_slack "before repair"
report_checks -path_delay max -fields {slew cap fanout} -digits 1

# The clock tree's sinks keep their cells and places, so that no clock net needs a new wire: in E9 the repair
# resized or swapped 50 registers on 27 clock leaves, whose wires were then cleared and routed anew. The resizer
# leaves the clock tree's own buffers alone.
set register_cells [trc_register_cells]
set_dont_use $register_cells
puts "ECO: [llength $register_cells] register and clock gate cells kept out of the repair"
set before [trc_cell_places]
set delay_cells [get_lib_cells */HB*]
set_dont_use $delay_cells

repair_design -verbose

# NEW CELLS FIRST
# The setup repair is run twice: first with the instances of the start untouchable but those on a new or changed net,
# so that it sizes and buffers the new logic where it meets the start, and then with all free for what is left. In
# one run on all cells, the 631 cells of the joint synthesis (E16) had the repair change 494 instances of the start,
# most by threshold swaps, over the move budget of 400 as it was then counted (resized cells included). The start's
# cells on the new nets stay free, and the first repair only sizes and swaps, since a buffer in front of an
# untouchable load stops the repair (RSZ-3006), and so does a pin taken off an untouchable net (ODB-0372).
set edge [dict create]
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    dict set edge [[$iterm getInst] getName] 1
  }
}
set untouchable [lmap inst $locked { if {[dict exists $edge [$inst getName]]} continue; set inst }]
puts "ECO: [llength $untouchable] instances of the start untouchable in the first setup repair"
foreach inst $untouchable {
  $inst setDoNotTouch 1
}
repair_timing -setup -setup_margin $::env(TRC_ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffering -skip_gate_cloning
report_slack "after the repair of the new cells"
foreach inst $untouchable {
  $inst setDoNotTouch 0
}
repair_timing -setup -setup_margin $::env(TRC_ECO_SETUP_MARGIN) -repair_tns 100
# Slew and capacitance are repaired again after the setup repair, whose buffer removals can leave a net over the
# limits. In E22 it removed place4951 and put 19 crossbar loads of ring 0's grant, up to 80 um away, on the net of
# place4952, estimated at 419.1 ps of slew at SS here and routed at 337.2 ps against 320, which sign-off failed and
# the swap step could not mend. Keeping every buffer of the start instead (E23) left setup at -28.7 ps after the
# route, and -30.1 ps after the swaps with 32 endpoints that had nothing left to swap (E22: -9.1 and +10.0 ps).
repair_design -verbose
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(TRC_ECO_HOLD_MARGIN)
unset_dont_use $register_cells

# Cells of the start that the repair left alone keep their places, and new cells stay free.
trc_legalize_changed $before $new_names
check_placement
report_slack "after repair"
report_checks -path_delay max -fields {slew cap fanout} -digits 1
source flow/eco/budget.tcl

# NETS TO ROUTE AGAIN
# Every net whose pins changed or moved loses its wires. The global route of the next step finds them by that.
foreach name [trc_eco_changed_nets $before] {
  dict set touched $name 1
}
set cleared [trc_clear_wires [trc_signal_nets [dict keys $touched]]]
puts "ECO: [dict size $touched] nets with changed or moved pins, $cleared routed nets cleared"

# CLOCK LEAVES TO ROUTE
# A clock net changes only where a new register takes it as its leaf. It keeps its wires and is routed to the new
# sink from them; the leaves and their new sinks are listed for the global and detailed routes.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  if {[lsearch -exact -index 0 $clock_leaves $name] < 0} {
    utl::error FLW 953 "ECO: clock net $name changes otherwise than by a new sink"
  }
}
set leaf_file [open $::env(RESULTS_DIR)/5_5_eco_clock_leaves.txt w]
foreach entry $clock_leaves {
  puts $leaf_file [join $entry \t]
}
close $leaf_file
puts "ECO: [llength $clock_leaves] clock leaves gain a sink"

orfs_write_db $::env(RESULTS_DIR)/5_5_eco_repaired.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_5_eco_repaired.sdc
