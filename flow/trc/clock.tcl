# CLOCK TREE
# Sourced twice: before the tree is built (PRE_CTS_TCL) and after it (POST_CTS_TCL).
set block [ord::get_db_block]

# Registers split in two groups by location, each joining its nearest seed. Seeds listed in moving follow the
# centre of their group.
proc ::two_groups {sinks seeds moving} {
  for {set round 0} {$round < 10} {incr round} {
    set groups [list {} {}]
    foreach sink $sinks {
      set distances [lmap seed $seeds {
        expr {abs([lindex $sink 0] - [lindex $seed 0]) + abs([lindex $sink 1] - [lindex $seed 1])}
      }]
      set side [expr {[lindex $distances 0] <= [lindex $distances 1] ? 0 : 1}]
      lset groups $side [concat [lindex $groups $side] [list $sink]]
    }
    if {![llength [lindex $groups 0]] || ![llength [lindex $groups 1]]} {
      return {}
    }
    foreach side $moving {
      set group [lindex $groups $side]
      lset seeds $side [list [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / [llength $group]}] \
        [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]]
    }
  }
  return [list $groups $seeds]
}

if {![info exists ::trc_sram_clocks]} {
  # BEFORE THE TREE
  # The pin strips become soft, so that hold buffers may now go in front of the SRAM pins.
  foreach blockage [$block getBlockages] {
    $blockage setSoft
  }

  # The tree builder would give the SRAMs a macro tree of their own, clocked well before the flops. Their clock
  # pins are taken off here and hung on the register tree once it is built.
  set ::trc_sram_clocks {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      lappend ::trc_sram_clocks [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
  puts "Clock tree: [llength $::trc_sram_clocks] SRAM clock pins taken off the tree"

  # GATE CLONES
  # A clock gate whose registers lie in two distant groups, one of them small, gets a clone for the small group,
  # placed at its centre, so that the builder gives each group a subtree of its own. In R2 the histogram pipelines
  # kept their 20-bit latency registers beside the slots, 130 um from the other 361 registers of their gate, and
  # that branch spread 53 ps at SS.
  set dbu [$block getDbUnitsPerMicron]
  set clones 0
  foreach gate [$block getInsts] {
    if {![regexp {^ICG} [[$gate getMaster] getName]]} continue
    set output [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $x $y $iterm]
      }
    }
    if {[llength $sinks] < 40} continue

    # Two means, seeded with the sink farthest from the centre and the sink farthest from that one.
    set cx [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 0}]] / [llength $sinks]}]
    set cy [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / [llength $sinks]}]
    set far [lindex [lsort -integer -decreasing -index 2 [lmap sink $sinks {
      list {*}[lrange $sink 0 1] [expr {abs([lindex $sink 0] - $cx) + abs([lindex $sink 1] - $cy)}]
    }]] 0]
    set seeds [list [lrange $far 0 1]]
    set other [lindex [lsort -integer -decreasing -index 2 [lmap sink $sinks {
      list {*}[lrange $sink 0 1] [expr {abs([lindex $sink 0] - [lindex $far 0]) + abs([lindex $sink 1] - [lindex $far 1])}]
    }]] 0]
    lappend seeds [lrange $other 0 1]
    set result [two_groups $sinks $seeds {0 1}]
    if {![llength $result]} continue
    lassign $result groups seeds
    lassign $seeds near far
    set apart [expr {double(abs([lindex $near 0] - [lindex $far 0]) + abs([lindex $near 1] - [lindex $far 1])) / $dbu}]
    set small [expr {[llength [lindex $groups 0]] <= [llength [lindex $groups 1]] ? 0 : 1}]
    set small_count [llength [lindex $groups $small]]
    if {$apart < $::env(TRC_GATE_CLONE_DISTANCE) || $small_count < 8 || $small_count > 0.15 * [llength $sinks]} continue

    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone"]
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set net [odb::dbNet_create $block "[$output getName]_clone"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach sink [lindex $groups $small] {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $net
    }
    $clone setLocation {*}[lindex $seeds $small]
    $clone setPlacementStatus PLACED
    $gate setLocation {*}[lindex $seeds [expr {1 - $small}]]
    puts [format "Clock tree: %s cloned for %d of its %d registers, %.0f um apart" [$gate getName] \
      [llength [lindex $groups $small]] [llength $sinks] $apart]
    incr clones
  }
  if {$clones} {
    detailed_placement
  }
  puts "Clock tree: $clones clock gates cloned"
  return
}

# AFTER THE TREE
# Each SRAM gets a clock buffer of its own beside the nearest leaf buffer of its clock that no clock gate drives,
# fed from that leaf buffer's input, so the SRAM is clocked with the registers around it. The ring banks lie up
# to 80 um from such a leaf. Hung on the leaf net directly they came 150 ps late, and fed at the macro from a
# long branch of the trunk 130 ps late at the fast corner.
proc ::ungated_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|CKINV|INV)} [[$driver getMaster] getName]]} { return "" }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }
  return ""
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
  set driver ""
  set has_flop 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    if {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} { set has_flop 1 }
  }
  if {!$has_flop || $driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
  set trunk [[$driver findITerm A] getNet]
  lassign [$driver getLocation] x y
  lappend leaves [list $x $y $trunk [ungated_root $trunk]]
}

set pins {}
foreach entry $::trc_sram_clocks {
  lassign $entry iterm root_net
  dict lappend pins [[$iterm getInst] getName] [list $iterm $root_net]
}

set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set dbu [$block getDbUnitsPerMicron]
set count 0
dict for {macro entries} $pins {
  set root_net [lindex $entries 0 1]
  set xs {}
  set ys {}
  foreach entry $entries {
    lassign [[lindex $entry 0] getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set best ""
  foreach leaf $leaves {
    lassign $leaf lx ly trunk root
    if {$root ne $root_net} continue
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $trunk
      set best_distance $distance
      set best_location [list $lx $ly]
    }
  }
  if {$best eq ""} {
    utl::error FLW 931 "No ungated leaf of $root_net for $macro."
  }
  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_sram_$count"]
  set net [odb::dbNet_create $block "clknet_sram_$count"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  foreach entry $entries {
    [lindex $entry 0] connect $net
  }
  # Halfway between the leaf buffer and the macro's clock pins, so that neither wire is the whole distance.
  $buffer setLocation [expr {([lindex $best_location 0] + round($x)) / 2}] [expr {([lindex $best_location 1] + round($y)) / 2}]
  $buffer setPlacementStatus PLACED
  puts [format "Clock tree: %s on clkbuf_sram_%d from %s, %.1f um from its leaf buffer" $macro $count \
    [$best getName] [expr {double($best_distance) / $dbu}]]
  incr count
}
global_connect

# SCAN ORDER
# Stitching after placement ordered each chain by location alone, so neighbours in a chain often sat on different
# clock branches, and in R2 5,688 of 7,057 hold buffers fed scan inputs. Each chain keeps its flops and is
# ordered again by clock leaf: the leaves in nearest-neighbour order from the scan input, and the flops of a leaf
# in nearest-neighbour order too.
proc ::scan_next_si {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set found [scan_next_si [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        lappend ::scan_path_buffers $inst
        return $found
      }
    }
  }
  return ""
}

# The pin that the chain's last flop drives towards scan_out, behind buffers that drive nothing else.
proc ::scan_end_sink {block port} {
  set sink [$block findBTerm $port]
  set net [$sink getNet]
  while {[llength [$net getITerms]] + [llength [$net getBTerms]] == 2} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
    set sink [$driver findITerm A]
    set net [$sink getNet]
  }
  return [list $sink $net]
}

# The net behind a net's buffers.
proc ::scan_source {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} { return $net }
    set net [[$driver findITerm A] getNet]
  }
}

proc ::scan_nearest {items x y} {
  set order {}
  while {[llength $items]} {
    set best 0
    set best_distance ""
    for {set index 0} {$index < [llength $items]} {incr index} {
      lassign [lindex $items $index] ix iy
      set distance [expr {abs($ix - $x) + abs($iy - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    set item [lindex $items $best]
    lappend order $item
    lassign $item x y
    set items [lreplace $items $best $best]
  }
  return $order
}

source flow/lib/scan_nets.tcl
set ::scan_path_buffers {}
set reordered 0
for {set chain 0} {$chain < $::env(TRC_SCAN_CHAINS)} {incr chain} {
  set port_net [scan_input_net $block "scan_in\[$chain\]"]
  set net $port_net
  set flops {}
  while {[set si [scan_next_si $net]] ne ""} {
    lappend flops [$si getInst]
    set net [[[$si getInst] findITerm QN] getNet]
    if {[llength $flops] > 100000} { utl::error FLW 933 "Scan chain $chain does not end." }
  }
  lassign [scan_end_sink $block "scan_out\[$chain\]"] end_sink end_net
  if {[scan_source $end_net] ne $net} {
    utl::error FLW 934 "Scan chain $chain ends on [$net getName], not at scan_out\[$chain\]."
  }

  set leaves {}
  foreach flop $flops {
    dict lappend leaves [[$flop findITerm CLK] getNet] $flop
  }
  set groups {}
  dict for {leaf members} $leaves {
    set xs [lmap flop $members {lindex [$flop getLocation] 0}]
    set ys [lmap flop $members {lindex [$flop getLocation] 1}]
    lappend groups [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $members]
  }
  set box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set order {}
  foreach group [scan_nearest $groups $x $y] {
    set items [lmap flop [lindex $group 2] {list {*}[$flop getLocation] $flop}]
    foreach item [scan_nearest $items $x $y] {
      lappend order [lindex $item 2]
      lassign $item x y
    }
  }

  set net $port_net
  foreach flop $order {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$flop findITerm QN] getNet]
  }
  if {$net ne $end_net} {
    if {[$end_net getName] eq "scan_out\[$chain\]"} {
      $end_net rename "scan_chain_end_$chain"
    }
    if {$end_sink eq [$block findBTerm "scan_out\[$chain\]"]} {
      $end_sink connect $net
    } else {
      $end_sink disconnect
      $end_sink connect $net
    }
    if {$end_net ne [scan_source $end_net] && [llength [$end_net getITerms]] == 1 && ![llength [$end_net getBTerms]]} {
      lappend ::scan_path_buffers [[lindex [$end_net getITerms] 0] getInst]
    }
  }
  puts [format "Scan chain %d: %d flops on %d clock leaves" $chain [llength $order] [dict size $leaves]]
  incr reordered [llength $order]
}

# Buffers that only fed scan inputs before the new order now drive nothing.
set swept 0
foreach inst $::scan_path_buffers {
  set output [[$inst findITerm Y] getNet]
  if {[llength [$output getITerms]] > 1 || [llength [$output getBTerms]]} continue
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr swept
}
puts "Scan order: $reordered flops, $swept buffers without loads removed"

# SCAN OUTPUTS
# Stitching ends a chain on the output of its last flop, which also feeds logic. Each scan output gets a buffer of
# its own there, as every other port has one.
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} continue
  set chain_net [$bterm getNet]
  set driver ""
  foreach iterm [$chain_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [[[$iterm getInst] getMaster] getName] }
  }
  if {[string match BUF* $driver] && [llength [$chain_net getITerms]] == 1} continue
  set index [regsub -all {\D} [$bterm getName] {}]
  set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$index"]
  # The chain's last net may carry the port's name. It is renamed, so that the port's own net keeps the name and
  # no internal net is written out under it.
  if {[$chain_net getName] eq [$bterm getName]} {
    $chain_net rename "scan_chain_end_$index"
  }
  set port_net [odb::dbNet_create $block [$bterm getName]]
  if {$port_net eq "NULL"} {
    utl::error FLW 932 "A net named [$bterm getName] is already in the design."
  }
  [$buffer findITerm A] connect $chain_net
  [$buffer findITerm Y] connect $port_net
  $bterm connect $port_net
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {max([[$block getCoreArea] xMin], min([$box xMin], [[$block getCoreArea] xMax] - [$port_buffer getWidth]))}]
  $buffer setLocation $x [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
}
global_connect

# Port budgets follow the built tree, so the constraints are read again before the tree is trimmed and repaired.
set ::clock_tree_built 1
read_sdc $::env(TRC_FLOW_SDC)

# SCAN MODE
# The constraints hold scan_mode at 0, so the timer took its fan-out for a constant and repair left its slew alone
# (an INVx1 drove 14 loads at 530 ps at SS). From here on scan_mode is a false path instead, and its net is
# repaired like any other.
unset_case_analysis [get_ports scan_mode]
set_false_path -from [get_ports scan_mode]
estimate_parasitics -placement
repair_design

# SINK ARRIVALS
# Register clock pins below a net, through clock buffers and inverters, and through clock gates if asked.
proc ::clock_sinks {net through_gates} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    } elseif {[regexp {^(BUF|CKINV|INV|HB)} $master] || ($through_gates && [regexp {^ICG} $master])} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend sinks {*}[clock_sinks [$out getNet] $through_gates]
        }
      }
    }
  }
  return $sinks
}

proc ::mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set clock_net [[$block findBTerm mc_clk] getNet]
set mean [mean_arrival [clock_sinks $clock_net 1]]
puts [format "Clock tree: mean register arrival %.1f ps" $mean]

# LEAF BALANCE
# The builder balances levels but not the wires below them. In R2 the ungated registers' leaves at the north
# edge came 35 ps after those in the middle at SS, and such spreads count within a branch. Each leaf more than
# TRC_LEAF_EARLY ps ahead of the latest leaf of its branch gets a clock buffer after its driver, 25 to 35 ps at
# SS. Up to two more rounds measure again and buffer the leaves that are still that far ahead. In R3 the leaves
# that the builder had given a dummy load were left out, and the ungated branch kept 69 ps at sign-off.
proc ::clock_branch {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} { return ungated }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return ungated }
    if {[regexp {^ICG} [[$driver getMaster] getName]]} { return [$driver getName] }
    set net [[$driver findITerm A] getNet]
  }
  return ungated
}

proc ::clock_leaves {with_macros} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(SDF|DFF)} [$master getName]]} {
      set pins CLK
    } elseif {$with_macros && [$master isBlock]} {
      set pins {clk rclk wclk}
    } else {
      continue
    }
    foreach pin $pins {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      dict lappend leaves [$iterm getNet] "[$inst getName]/$pin"
    }
  }
  # A net that also drives clock buffers or gates is not a leaf: a buffer there would delay its whole subtree.
  # The builder's dummy loads drive nothing and do not count.
  foreach net [dict keys $leaves] {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![drives_clock [$iterm getInst]]} continue
      dict unset leaves $net
      break
    }
  }
  return $leaves
}

proc ::drives_clock {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(SDF|DFF)} [$master getName]]} { return 0 }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return 1 }
  }
  return 0
}

# LONE REGISTERS AND LONG LEAVES
# The builder hung u_regs.irq_ring, 100 um from the other ungated registers, straight on a level-3 net, where its
# clock pin saw 121.6 ps of slew at TT in R3. Such a register gets a clock buffer of its own beside it. A leaf
# whose farthest register lies more than TRC_LEAF_REACH um from its buffer is split in two by location, and the
# far group gets a second buffer fed like the first: ring 1's read-data leaf reached 54 um and 67 ps at TT.
proc ::register_distance {driver iterm} {
  lassign [$driver getLocation] dx dy
  lassign [[$iterm getInst] getLocation] x y
  return [expr {double(abs($x - $dx) + abs($y - $dy)) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set lone 0
set split 0
set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set registers {}
  set subtree 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      lappend registers $iterm
    } elseif {[drives_clock $inst]} {
      set subtree 1
    }
  }
  if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]] || ![llength $registers]} continue

  if {$subtree} {
    foreach iterm $registers {
      set inst [$iterm getInst]
      set buffer [odb::dbInst_create $block $buffer_master "clkbuf_lone_$lone"]
      set leaf [odb::dbNet_create $block "clknet_lone_$lone"]
      $leaf setSigType CLOCK
      $iterm disconnect
      $iterm connect $leaf
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $leaf
      $buffer setLocation {*}[$inst getLocation]
      $buffer setPlacementStatus PLACED
      puts "Clock tree: [$inst getName] on clkbuf_lone_$lone"
      incr lone
    }
    continue
  }

  set far [tcl::mathfunc::max {*}[lmap iterm $registers { register_distance $driver $iterm }]]
  if {$far <= $::env(TRC_LEAF_REACH) || [llength $registers] < 2} continue
  set sinks [lmap iterm $registers { list {*}[[$iterm getInst] getLocation] $iterm }]
  lassign [$driver getLocation] dx dy
  set seeds [list [list $dx $dy] [lrange [lindex [lsort -real -decreasing -index 2 [lmap sink $sinks {
    list {*}[lrange $sink 0 1] [expr {abs([lindex $sink 0] - $dx) + abs([lindex $sink 1] - $dy)}]
  }]] 0] 0 1]]
  # The near group keeps the existing buffer, so only the far group's seed moves.
  set result [two_groups $sinks $seeds {1}]
  if {![llength $result]} continue
  lassign $result groups seeds
  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_split_$split"]
  set leaf [odb::dbNet_create $block "clknet_split_$split"]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  [$buffer findITerm Y] connect $leaf
  foreach sink [lindex $groups 1] {
    set iterm [lindex $sink 2]
    $iterm disconnect
    $iterm connect $leaf
  }
  $buffer setLocation {*}[lindex $seeds 1]
  $buffer setPlacementStatus PLACED
  puts [format "Clock tree: %s split, %d of %d registers on clkbuf_split_%d, farthest %.1f um" [$net getName] \
    [llength [lindex $groups 1]] [llength $registers] $split $far]
  incr split
}
if {$lone || $split} {
  detailed_placement
  estimate_parasitics -placement
}
puts "Clock tree: $lone lone registers buffered, $split long leaves split"

proc ::branch_spreads {leaves} {
  set arrivals {}
  dict for {net pins} $leaves {
    set branch [clock_branch $net]
    if {$branch eq "ungated" && [ungated_root $net] ne "mc_clk"} continue
    foreach pin $pins {
      dict lappend arrivals $branch [get_property [get_pins $pin] arrival_max_rise]
    }
  }
  set worst 0.0
  dict for {branch values} $arrivals {
    set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    if {$spread > $worst} {
      set worst $spread
      set worst_branch $branch
    }
  }
  return [format "%.1f ps in %s" $worst $worst_branch]
}

set buffer_cell [lindex $::env(CTS_BUF_LIST) 0]
set leaf_buffers 0
puts "Clock tree: widest branch before leaf balance [branch_spreads [clock_leaves 1]]"

# A clock buffer taken out again: its loads go back to its input net.
proc ::unbuffer {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# Each branch's target is its latest leaf before any balance buffer. A buffer that leaves its leaf farther from
# the target than before, as one that overshoots it, is taken out again.
proc ::leaf_means {} {
  set means {}
  dict for {net pins} [clock_leaves 0] {
    set branch [clock_branch $net]
    if {$branch eq "ungated" && [ungated_root $net] ne "mc_clk"} continue
    dict set means $net [list $branch [mean_arrival $pins] $pins]
  }
  return $means
}

proc ::branch_targets {} {
  set targets {}
  dict for {net entry} [leaf_means] {
    lassign $entry branch leaf_mean
    if {![dict exists $targets $branch] || $leaf_mean > [dict get $targets $branch]} {
      dict set targets $branch $leaf_mean
    }
  }
  return $targets
}

set targets [branch_targets]

# SRAM FEED
# The wire from an SRAM's buffer to its clock pin is up to 80 um long, and its RC delay made the ring banks up to
# 70 ps late at SS. Each SRAM buffer is fed either where it hangs or one level up the tree, with up to two more
# clock buffers after it where the level above is early, whichever brings its pins nearest the middle of the
# window that the leaf balance leaves the ungated registers in. The SRAMs load the upper levels of the tree, so
# they are fed before the leaves are balanced: fed afterwards, they spread the balanced ungated leaves from 28 to
# 46 ps.
proc ::sram_delay {sram index} {
  set block [ord::get_db_block]
  set output [[$sram findITerm Y] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]] \
    "[$sram getName]_delay_$index"]
  set net [odb::dbNet_create $block "[$output getName]_delay_$index"]
  $net setSigType CLOCK
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  [$buffer findITerm A] connect $output
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[$sram getLocation]
  $buffer setPlacementStatus PLACED
  return $buffer
}


set mean [expr {[dict get $targets ungated] - $::env(TRC_LEAF_EARLY) / 2.0}]
foreach inst [$block getInsts] {
  if {![string match clkbuf_sram_* [$inst getName]] || [string match *_delay_* [$inst getName]]} continue
  set input [$inst findITerm A]
  set pins {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  }
  set here [$input getNet]
  set driver ""
  foreach iterm [$here getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
  set above [[$driver findITerm A] getNet]
  set late_here [expr {[mean_arrival $pins] - $mean}]
  $input disconnect
  $input connect $above
  estimate_parasitics -placement
  set late_above [expr {[mean_arrival $pins] - $mean}]
  set delays {}
  while {$late_above < -10.0 && [llength $delays] < 2} {
    lappend delays [sram_delay $inst [llength $delays]]
    estimate_parasitics -placement
    set late [expr {[mean_arrival $pins] - $mean}]
    if {abs($late) >= abs($late_above)} {
      unbuffer [lindex $delays end]
      set delays [lrange $delays 0 end-1]
      estimate_parasitics -placement
      break
    }
    set late_above $late
  }
  if {abs($late_above) < abs($late_here)} {
    puts [format "Clock tree: %s fed from %s with %d more buffers, %+.1f ps from the mean (%+.1f before)" \
      [$inst getName] [$above getName] [llength $delays] $late_above $late_here]
  } else {
    foreach buffer [lreverse $delays] {
      unbuffer $buffer
    }
    $input disconnect
    $input connect $here
    estimate_parasitics -placement
    puts [format "Clock tree: %s stays on %s, %+.1f ps from the mean" [$inst getName] [$here getName] $late_here]
  }
}

puts "Clock tree: SRAMs fed, widest branch now [branch_spreads [clock_leaves 0]] (registers)"

# LEAF BALANCE ROUNDS
set targets [branch_targets]
for {set round 0} {$round < 3} {incr round} {
  set inserted {}
  dict for {net entry} [leaf_means] {
    lassign $entry branch leaf_mean pins
    set early [expr {[dict get $targets $branch] - $leaf_mean}]
    if {$early < $::env(TRC_LEAF_EARLY)} continue
    set output ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set output $iterm }
    }
    lassign [[$output getInst] getLocation] x y
    insert_buffer -net [get_nets -of_objects [get_pins "[[$output getInst] getName]/[[$output getMTerm] getName]"]] \
      -buffer_cell $buffer_cell -buffer_name leafbal_$leaf_buffers \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    lassign [split [lindex $pins 0] /] sink_inst sink_pin
    [[[$block findInst $sink_inst] findITerm $sink_pin] getNet] setSigType CLOCK
    lappend inserted [list $net $early $pins]
    incr leaf_buffers
  }
  if {![llength $inserted]} break
  estimate_parasitics -placement

  set removed 0
  foreach entry $inserted {
    lassign $entry net early pins
    set leaf_mean [mean_arrival $pins]
    set miss [expr {abs([dict get $targets [clock_branch $net]] - $leaf_mean)}]
    if {$miss <= $early} continue
    # The buffer is the only load of the old leaf net, and drives the leaf's registers.
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { set buffer [$iterm getInst] }
    }
    unbuffer $buffer
    incr removed
    incr leaf_buffers -1
  }
  if {$removed} {
    estimate_parasitics -placement
  }
  puts "Clock tree: leaf balance round $round, [expr {[llength $inserted] - $removed}] buffers kept, $removed taken out"
}
puts "Clock tree: $leaf_buffers leaf balance buffers, widest branch now [branch_spreads [clock_leaves 0]] (registers)"

# SRAM TRIM
# The SRAM buffers load the trunk, and the leaf balance then moves the registers later, so that the SRAM pins came
# out 20 ps early. Each SRAM chain gets up to two more delay buffers, or one fewer, where that brings its pins
# nearer the ungated registers' mean. These buffers drive the SRAM pins alone and leave the registers as they are.
proc ::sram_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    } elseif {[regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend pins {*}[sram_pins [[$inst findITerm Y] getNet]]
    }
  }
  return $pins
}

set mean [mean_arrival [clock_sinks $clock_net 0]]
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_sram_[0-9]+$} [$inst getName]]} continue
  set pins [sram_pins [[$inst findITerm Y] getNet]]
  set late [expr {[mean_arrival $pins] - $mean}]
  set delays [lsort [lmap buffer [$block getInsts] {
    if {[string match "[$inst getName]_delay_*" [$buffer getName]]} { $buffer getName } else continue
  }]]
  set before $late
  for {set step 0} {$step < 2} {incr step} {
    if {$late < -8.0} {
      set buffer [sram_delay $inst [llength $delays]_trim]
      estimate_parasitics -placement
      set now [expr {[mean_arrival $pins] - $mean}]
      if {abs($now) >= abs($late)} {
        unbuffer $buffer
        estimate_parasitics -placement
        break
      }
      lappend delays [$buffer getName]
    } elseif {$late > 8.0 && [llength $delays]} {
      unbuffer [$block findInst [lindex $delays end]]
      estimate_parasitics -placement
      set now [expr {[mean_arrival $pins] - $mean}]
      if {abs($now) >= abs($late)} {
        sram_delay $inst [llength $delays]_back
        estimate_parasitics -placement
        break
      }
      set delays [lrange $delays 0 end-1]
    } else {
      break
    }
    set late $now
  }
  puts [format "Clock tree: %s trimmed to %d delay buffers, %+.1f ps from the ungated mean (%+.1f before)" \
    [$inst getName] [llength $delays] $late $before]
}

# BRANCH BALANCE
# The builder leaves some gated branches up to 28 ps early against the mean. Such a gate gets one clock buffer
# between its output and its subtree, which adds about 20 ps. The mean is taken again after the leaf balance.
set mean [mean_arrival [clock_sinks $clock_net 1]]
set added 0
foreach gate [$block getInsts] {
  if {![regexp {^ICG} [[$gate getMaster] getName]]} continue
  set output [$gate findITerm GCLK]
  set pins [clock_sinks [$output getNet] 0]
  if {![llength $pins]} continue
  set early [expr {$mean - [mean_arrival $pins]}]
  if {$early < 15.0} continue
  lassign [$gate getLocation] x y
  insert_buffer -net [get_nets -of_objects [get_pins [$gate getName]/GCLK]] -buffer_cell $buffer_cell \
    -buffer_name clkbal_$added -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  # insert_buffer appends a number to the name, so the buffer is found as the gate's only load.
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} { set buffer [$iterm getInst] }
  }
  foreach iterm [$buffer getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { [$iterm getNet] setSigType CLOCK }
  }
  estimate_parasitics -placement
  puts [format "Clock tree: %s branch %.1f ps early, now %.1f ps" [$gate getName] $early \
    [expr {$mean - [mean_arrival $pins]}]]
  incr added
}
puts "Clock tree: $added balance buffers, widest branch now [branch_spreads [clock_leaves 0]] (registers)"

# UNGATED ROOT
# The builder delays the ungated tree behind a chain of buffers to match the gated trees, and the leaf balance then
# makes the ungated registers later still. In R4's first tree they came 40 ps after the mean of all registers at SS,
# and the latest sink 302 ps after the clock port at TT. Buffers are taken out of that chain one at a time while
# the ungated registers stay later than the mean by more than half a buffer's delay, about 11 ps at SS.
proc ::root_chain {} {
  # The path from an ungated leaf up to the port, and from the port down the buffers that drive one load each.
  foreach net [dict keys [leaf_means]] {
    if {[clock_branch $net] eq "ungated" && [ungated_root $net] eq "mc_clk"} break
  }
  set path {}
  while {![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} { return {} }
    set path [linsert $path 0 $driver]
    set net [[$driver findITerm A] getNet]
  }
  set chain {}
  foreach buffer $path {
    set loads 0
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads != 1} break
    lappend chain $buffer
  }
  return $chain
}

set removed 0
while {$removed < 3} {
  set chain [root_chain]
  set late [expr {[mean_arrival [clock_sinks $clock_net 0]] - [mean_arrival [clock_sinks $clock_net 1]]}]
  puts [format "Clock tree: ungated registers %+.1f ps from the mean, %d chain buffers" $late [llength $chain]]
  if {$late < 11.0 || ![llength $chain]} break
  unbuffer [lindex $chain 0]
  estimate_parasitics -placement
  incr removed
}
puts "Clock tree: $removed buffers taken out of the ungated root chain"

# TIMING REPAIR
repair_timing_helper
detailed_placement
estimate_parasitics -placement
puts "Clock tree: after repair, widest branch [branch_spreads [clock_leaves 0]] (registers),\
  [branch_spreads [clock_leaves 1]] (with the SRAMs)"
