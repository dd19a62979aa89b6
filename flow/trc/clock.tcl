# CLOCK TREE
# Sourced twice: before the tree is built (PRE_CTS_TCL) and after it (POST_CTS_TCL).
set block [ord::get_db_block]

if {![info exists ::trc_sram_clocks]} {
  # BEFORE THE TREE
  # The pin strips become soft, so that hold buffers may now go in front of the SRAM pins.
  foreach blockage [$block getBlockages] {
    $blockage setSoft
  }

  # Clock wires are estimated on M5, where the tree is routed, not at the platform's average.
  set_wire_rc -clock -layer M5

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
  return
}

# AFTER THE TREE
# Each SRAM clock pin joins the nearest leaf net of its own clock that no clock gate drives.
proc ::leaf_root {net} {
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
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
  set has_flop 0
  foreach iterm [$net getITerms] {
    if {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} { set has_flop 1 }
  }
  if {!$has_flop} continue
  lappend leaves [list $net [leaf_root $net] [$driver getLocation]]
}

foreach entry $::trc_sram_clocks {
  lassign $entry iterm root_net
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net root location
    if {$root ne $root_net} continue
    lassign $location lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 931 "No leaf of $root_net for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]."
  }
  $iterm connect $best
  puts [format "Clock tree: %s/%s on %s, %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$best getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}

# TIMING REPAIR
# Port budgets follow the built tree, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(TRC_FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
