# SCAN STITCHING
# Chains 0 to 7 share the placed mc_clk flops equally, in strips from west to east, and chain 8 takes every
# cfg_clk flop. Each strip runs north along its west half and back south along its east half, so both of its ends
# stay near its scan pins.
set block [ord::get_db_block]
set chain_count $::env(TRC_SCAN_CHAINS)
set cfg_chain $::env(TRC_SCAN_CFG_CHAIN)

source flow/lib/scan_nets.tcl

# The clock port behind a clock pin, through clock gates and buffers.
proc ::scan_clock_root {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[scan_is_buffer $driver]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc ::scan_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# FLOPS BY CLOCK
set flops(mc_clk) {}
set flops(cfg_clk) {}
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
  set root [scan_clock_root [[$inst findITerm CLK] getNet]]
  if {![info exists flops($root)]} {
    utl::error FLW 901 "Scan flop [$inst getName] is clocked by '$root', which has no chain."
  }
  lassign [scan_center $inst] x y
  lappend flops($root) [list $x $y $inst]
}

# CHAIN ORDER
set mc_flops [lsort -integer -index 0 $flops(mc_clk)]
set strips [expr {$chain_count - 1}]
set total [llength $mc_flops]
for {set chain 0} {$chain < $strips} {incr chain} {
  set first [expr {$chain * $total / $strips}]
  set last [expr {($chain + 1) * $total / $strips - 1}]
  set members($chain) [lrange $mc_flops $first $last]
}
set members($cfg_chain) [lsort -integer -index 0 $flops(cfg_clk)]

proc ::scan_serpentine {strip} {
  set half [expr {[llength $strip] / 2}]
  set north [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
  set order {}
  foreach entry [concat $north $south] { lappend order [lindex $entry 2] }
  return $order
}

# STITCH
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [scan_serpentine $members($chain)]
  if {![llength $order]} {
    utl::error FLW 902 "Scan chain $chain has no flops."
  }
  set net [scan_input_net $block "scan_in\[$chain\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  lassign [scan_output_pin $block "scan_out\[$chain\]"] sink tie_net
  $sink disconnect
  $sink connect $net
  if {$tie_net ne "NULL"} {
    foreach iterm [$tie_net getITerms] {
      set tie [$iterm getInst]
      if {[regexp {^TIE} [[$tie getMaster] getName]] && [llength [$tie_net getITerms]] == 1 && ![llength [$tie_net getBTerms]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
        break
      }
    }
  }
  puts "Scan chain $chain: [llength $order] flops"
}
