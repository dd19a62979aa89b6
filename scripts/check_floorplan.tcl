# TARGETS
set target(utilization) 46.0        ;# percent of the core at the floorplan
set target(utilization_growth) 6.0  ;# points that placement repair may add
set target(aspect) 1.8              ;# core height over width
set target(aspect_tolerance) 0.01
set target(halo) 2.0
set target(pin_strip) 5.0
set target(ring_gap) 2.0
set target(bank_gap) 0.192
set target(column_channel) 12.0
set target(hist_channel) 6.0
set target(top_signal_layer) M7
set target(band_layer) M7
set target(band_fraction) [expr {1.0 / 3}]
set target(band_m6_factor) 4.0      ;# M6 supply density in the band over the stock grid's
set target(stock_m6) [expr {2 * 0.288 / 5.4}]
set target(chains) 9
set target(cfg_chain) 8
set target(balance) 0.05

source [file join [file dirname [info script]] result.tcl]
source [file join [file dirname [info script]] .. flow lib scan_walk.tcl]

# SETTINGS
set settings {}
set config [open $::env(TRC_CONFIG)]
while {[gets $config line] >= 0} {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
proc setting {name} {
  global settings
  if {![dict exists $settings $name]} { return "" }
  return [dict get $settings $name]
}

result [expr {[setting MAX_ROUTING_LAYER] eq $target(top_signal_layer)}] settings/top_layer \
  "MAX_ROUTING_LAYER is '[setting MAX_ROUTING_LAYER]'"
result [expr {[setting TRC_UTILIZATION] ne "" && [setting TRC_UTILIZATION] == $target(utilization)}] settings/utilization \
  "TRC_UTILIZATION is '[setting TRC_UTILIZATION]'"
result [expr {[setting TRC_ASPECT_RATIO] ne "" && [setting TRC_ASPECT_RATIO] == $target(aspect)}] settings/aspect \
  "TRC_ASPECT_RATIO is '[setting TRC_ASPECT_RATIO]'"
result [expr {[setting TRC_MACRO_HALO] ne "" && [setting TRC_MACRO_HALO] >= $target(halo)
              && [setting MACRO_ROWS_HALO_X] ne "" && [setting MACRO_ROWS_HALO_Y] ne ""}] settings/halo \
  "TRC_MACRO_HALO is '[setting TRC_MACRO_HALO]', rows cut by MACRO_ROWS_HALO_X/Y"
result [expr {[setting TRC_PIN_STRIP] ne "" && [setting TRC_PIN_STRIP] >= $target(pin_strip)}] settings/pin_strip \
  "TRC_PIN_STRIP is '[setting TRC_PIN_STRIP]'"
result [expr {[setting TRC_BAND_LAYER] eq $target(band_layer)}] settings/band_layer \
  "TRC_BAND_LAYER is '[setting TRC_BAND_LAYER]'"
result [expr {[setting TRC_SCAN_CHAINS] ne "" && [setting TRC_SCAN_CHAINS] == $target(chains)
              && [setting TRC_SCAN_CFG_CHAIN] ne "" && [setting TRC_SCAN_CFG_CHAIN] == $target(cfg_chain)}] settings/chains \
  "TRC_SCAN_CHAINS is '[setting TRC_SCAN_CHAINS]', TRC_SCAN_CFG_CHAIN is '[setting TRC_SCAN_CFG_CHAIN]'"

# DATABASE
read_db $::env(TRC_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [um [expr {[$core xMax] - [$core xMin]}]]
set core_height [um [expr {[$core yMax] - [$core yMin]}]]

proc is_physical {inst} {
  regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]
}
proc is_synchronizer {inst} {
  regexp {(^|\.)u_(reset_)?sync_} [$inst getName]
}

# OUTLINE
set aspect [expr {$core_height / $core_width}]
result [expr {abs($aspect / $target(aspect) - 1) <= $target(aspect_tolerance)}] outline/aspect \
  [format "core %.2f x %.2f um, height over width %.3f" $core_width $core_height $aspect]
set die_aspect [expr {double([$die dy]) / [$die dx]}]
result [expr {abs($die_aspect / $target(aspect) - 1) <= 2 * $target(aspect_tolerance)}] outline/die_aspect \
  [format "die %.2f x %.2f um, height over width %.3f" [um [$die dx]] [um [$die dy]] $die_aspect]

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_physical $inst]} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
result [expr {$utilization >= $target(utilization) - 1 && $utilization <= $target(utilization) + $target(utilization_growth)}] \
  utilization [format "%.1f%% of the core (cells %.0f um2, macros %.0f um2)" $utilization $cell_area $macro_area]

# MACROS
set banks {}
set histograms {}
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x64" && [regexp {g_ring\\?\[(\d+)\\?\]\.u_ring\.u_bank(\d)\.u_macro$} $name -> ring bank]} {
    dict set banks $ring $bank $inst
  } elseif {$master eq "fakeregfile_128x64" && [regexp {^u_hist_(rd|wr)\.u_bins\.u_macro$} $name -> direction]} {
    dict set histograms $direction $inst
  } else {
    result 0 macros/$name "unexpected macro of $master"
  }
}
set found [expr {[llength [concat {*}[dict values $banks]]] / 2 + [dict size $histograms]}]
result [expr {[dict size $banks] == 4 && [llength [concat {*}[dict values $banks]]] == 16 && [dict size $histograms] == 2}] \
  macros/count "[dict size $banks] rings with [llength [concat {*}[dict values $banks]]] bank entries, [dict size $histograms] histograms"

foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  result [expr {[$inst getOrient] eq "R0" && $inside && $fixed}] macros/[$inst getName] \
    "orientation [$inst getOrient], [$inst getPlacementStatus], [expr {$inside ? "inside" : "outside"}] the core"
}

if {[dict size $banks] == 4 && [dict size $histograms] == 2} {
  set grid [um [[$tech findLayer M4] getPitch]]
  foreach ring {0 1 2 3} {
    set lower [[dict get $banks $ring 0] getBBox]
    set upper [[dict get $banks $ring 1] getBBox]
    set gap [um [expr {[$upper yMin] - [$lower yMax]}]]
    result [expr {[$lower xMin] == [$upper xMin] && abs($gap - $target(bank_gap)) <= $grid}] macros/ring$ring/banks \
      "bank 1 at [um [$upper xMin]] [um [$upper yMin]], bank 0 ends at [um [$lower xMin]] [um [$lower yMax]]"
  }
  foreach {lower upper column} {0 1 west 2 3 east} {
    set gap [um [expr {[[[dict get $banks $upper 0] getBBox] yMin] - [[[dict get $banks $lower 1] getBBox] yMax]}]]
    set aligned [expr {[[[dict get $banks $lower 0] getBBox] xMin] == [[[dict get $banks $upper 0] getBBox] xMin]}]
    result [expr {$aligned && abs($gap - $target(ring_gap)) <= $grid}] macros/${column}_column \
      [format "rings %d and %d %.3f um apart, %s" $lower $upper $gap [expr {$aligned ? "aligned" : "not aligned"}]]
  }
  set west_x [[[dict get $banks 0 0] getBBox] xMin]
  set west_end [[[dict get $banks 0 0] getBBox] xMax]
  set east_x [[[dict get $banks 2 0] getBBox] xMin]
  set east_slack [um [expr {[$core xMax] - [[[dict get $banks 2 0] getBBox] xMax]}]]
  result [expr {$east_slack >= 0 && $east_slack < $grid}] macros/east_edge \
    [format "east column %.3f um from the core's east edge" $east_slack]
  set channel [um [expr {$east_x - $west_end}]]
  result [expr {$channel >= $target(column_channel)}] macros/column_channel [format "%.2f um between the columns" $channel]

  set rd [[dict get $histograms rd] getBBox]
  set wr [[dict get $histograms wr] getBBox]
  set top_gap [um [expr {[$core yMax] - max([$rd yMax], [$wr yMax])}]]
  result [expr {$top_gap < 1.0 && [$rd yMax] == [$wr yMax]}] macros/histograms_north [format "%.3f um below the north edge" $top_gap]
  set hist_channel [um [expr {max([$wr xMin] - [$rd xMax], [$rd xMin] - [$wr xMax])}]]
  result [expr {$hist_channel >= $target(hist_channel)}] macros/histogram_channel [format "%.2f um between the histograms" $hist_channel]
  set clearance [um [expr {$west_x - max([$rd xMax], [$wr xMax])}]]
  result [expr {$clearance >= 2 * $target(halo) + $target(pin_strip)}] macros/histograms_west \
    [format "%.2f um west of the ring columns" $clearance]
}

# KEEP-OUTS
# No cell may enter a macro's halo. Only buffers, inverters, taps and the tie cells that tie fanout repair puts at
# their load pins may stand in the strip in front of a macro's pins.
set halo [expr {round($target(halo) * $dbu)}]
set strip [expr {round($target(pin_strip) * $dbu)}]
set in_halo {}
set in_strip {}
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
# Tap and endcap columns may cut the blockage over a strip, each at most this wide.
set tap_column [expr {round(0.5 * $dbu)}]
set halo_boxes {}
set strip_boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend halo_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] [$inst getName]]
  set west [expr {[$box xMin] - $halo - $strip}]
  set east [expr {[$box xMin] - $halo}]
  lappend strip_boxes [list $west [$box yMin] $east [$box yMax] [$inst getName]]
  set pieces {}
  foreach blockage $blockages {
    lassign $blockage x0 y0 x1 y1
    if {$y0 <= [$box yMin] && $y1 >= [$box yMax] && $x1 > $west && $x0 < $east} { lappend pieces [list $x0 $x1] }
  }
  set start $west
  set widest 0
  foreach piece [lsort -integer -index 0 $pieces] {
    lassign $piece x0 x1
    set widest [expr {max($widest, $x0 - $start)}]
    set start [expr {max($start, $x1)}]
  }
  set widest [expr {max($widest, $east - $start)}]
  result [expr {$widest <= $tap_column}] keepout/[$inst getName]/blockage \
    [format "placement blockage over the pin strip, widest gap %.3f um" [um $widest]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach halo_box $halo_boxes {
    lassign $halo_box x0 y0 x1 y1 macro
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend in_halo "[$inst getName] by $macro"
    }
  }
  if {[is_buffer $inst] || [is_physical $inst] || [regexp {^TIE} [[$inst getMaster] getName]]} continue
  foreach strip_box $strip_boxes {
    lassign $strip_box x0 y0 x1 y1 macro
    if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} {
      lappend in_strip "[$inst getName] before $macro"
    }
  }
}
result [expr {![llength $in_halo]}] keepout/halos "[llength $in_halo] cells in a macro halo [lrange $in_halo 0 4]"
result [expr {![llength $in_strip]}] keepout/pin_strips "[llength $in_strip] logic cells in a pin strip [lrange $in_strip 0 4]"

# PINS
set sides {west {sch_* mc_clk mc_rst_n} north {ts_* cfg_*} east {irq_*} south {scan_*}}
set layers {west M4 east M4 north M5 south M5}
set misplaced {}
set cause_y {}
set centre [expr {([$die yMin] + [$die yMax]) / 2}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side ""
  dict for {edge patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set side $edge }
    }
  }
  set bpins [$bterm getBPins]
  if {$side eq "" || ![llength $bpins]} {
    lappend misplaced "$name (no side)"
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set on_edge [dict get {west 0 east 0 north 0 south 0} $side]
      switch $side {
        west  { set on_edge [expr {[$box xMin] == [$die xMin]}] }
        east  { set on_edge [expr {[$box xMax] == [$die xMax]}] }
        north { set on_edge [expr {[$box yMax] == [$die yMax]}] }
        south { set on_edge [expr {[$box yMin] == [$die yMin]}] }
      }
      set layer [[$box getTechLayer] getName]
      set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
      if {!$on_edge || !$inside || $layer ne [dict get $layers $side]} {
        lappend misplaced "$name ($layer, not on the $side edge)"
      }
      if {[string match sch_cause* $name]} { lappend cause_y [expr {([$box yMin] + [$box yMax]) / 2}] }
      if {$name eq "mc_clk"} { set clock_y [expr {([$box yMin] + [$box yMax]) / 2}] }
    }
  }
}
result [expr {![llength $misplaced]}] pins/sides "[llength $misplaced] ports off their side [lrange $misplaced 0 4]"
if {[llength $cause_y]} {
  set mean [expr {[tcl::mathop::+ {*}$cause_y] / [llength $cause_y]}]
  set offset [um [expr {abs($mean - $centre)}]]
  result [expr {$offset <= 0.02 * [um [$die dy]]}] pins/cause_centred [format "cause vector centred %.2f um from the west edge's centre" $offset]
} else {
  result 0 pins/cause_centred "no sch_cause pins"
}
if {[info exists clock_y]} {
  set offset [um [expr {abs($clock_y - $centre)}]]
  result [expr {$offset <= 2.0}] pins/clock_centred [format "mc_clk %.2f um from the west edge's centre" $offset]
} else {
  result 0 pins/clock_centred "mc_clk has no pin"
}

# M7 BAND
set band_layer [$tech findLayer $target(band_layer)]
set band_west [expr {[$core xMax] - ([$core xMax] - [$core xMin]) * $target(band_fraction)}]
set pitch [$band_layer getPitch]
set band ""
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $band_layer} continue
  if {abs([$box xMin] - $band_west) <= $pitch && abs([$box xMax] - [$core xMax]) <= $pitch
      && [$box yMin] <= [$core yMin] && [$box yMax] >= [$core yMax]} {
    set band $box
  }
}
result [expr {$band ne ""}] band/blockage [format "%s obstruction from x %.3f to %.3f um over the core height" \
  $target(band_layer) [um $band_west] [um [$core xMax]]]
set band_m7 0
set m6_width 0
set band_middle [expr {($band_west + [$core xMax]) / 2}]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    result 0 band/supply "no $name net"
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape xMax] <= $band_west || [$shape xMin] >= [$core xMax]} continue
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getBlockVia] }
        set layers_touched [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
        if {$target(band_layer) ni $layers_touched} continue
      } elseif {[[$shape getTechLayer] getName] eq "M6"} {
        if {[$shape xMin] <= $band_middle && [$shape xMax] >= $band_middle && [$shape yMin] >= [$core yMin] && [$shape yMax] <= [$core yMax]} {
          set m6_width [expr {$m6_width + [$shape getDY]}]
        }
        continue
      } elseif {[[$shape getTechLayer] getName] ne $target(band_layer)} {
        continue
      }
      if {[$shape xMax] > $band_west && [$shape xMin] < [$core xMax]} { incr band_m7 }
    }
  }
}
result [expr {$band_m7 == 0}] band/no_supply "$band_m7 supply shapes on $target(band_layer) inside the band"
set density [expr {double($m6_width) / ([$core yMax] - [$core yMin])}]
# A part of a strap pitch at the core's ends may fall short.
result [expr {$density >= 0.98 * $target(band_m6_factor) * $target(stock_m6)}] band/m6_density \
  [format "M6 supply covers %.3f of the band's height, stock grid %.3f" $density $target(stock_m6)]

# SCAN CHAINS
# Each chain is traced from its scan_in port through SI and QN, and through buffers and inverters, to scan_out.
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    if {[regexp {^ICG} [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[is_buffer $driver]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

set chained {}
set lengths {}
set chain_errors {}
for {set chain 0} {$chain < $target(chains)} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set want [expr {$chain == $target(cfg_chain) ? "cfg_clk" : "mc_clk"}]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    result 0 scan/chain$chain "scan_in\[$chain\] drives nothing"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set end ""
  set wrong_clock {}
  set synchronizers {}
  while {1} {
    set next [chain_next $net]
    if {[llength $next] != 1} {
      set end "[llength $next] successors after $length flops"
      break
    }
    lassign [lindex $next 0] kind item
    if {$kind eq "port"} {
      set end $item
      break
    }
    if {[dict exists $chained [$item getName]]} {
      set end "a loop at [$item getName]"
      break
    }
    dict set chained [$item getName] $chain
    incr length
    if {[clock_root [[$item findITerm CLK] getNet]] ne $want} { lappend wrong_clock [$item getName] }
    if {[is_synchronizer $item]} { lappend synchronizers [$item getName] }
    set net [[$item findITerm QN] getNet]
    if {$net eq "NULL"} {
      set end "an open QN at [$item getName]"
      break
    }
  }
  set ok [expr {$end eq "scan_out\[$chain\]" && $length > 0 && ![llength $wrong_clock] && ![llength $synchronizers]}]
  result $ok scan/chain$chain "$length flops on $want, ends at $end, [llength $wrong_clock] on another clock, [llength $synchronizers] synchronizer flops"
  dict set lengths $chain $length
}

set mc_lengths {}
dict for {chain length} $lengths {
  if {$chain != $target(cfg_chain)} { lappend mc_lengths $length }
}
if {[llength $mc_lengths] == $target(chains) - 1} {
  set longest [tcl::mathfunc::max {*}$mc_lengths]
  set shortest [tcl::mathfunc::min {*}$mc_lengths]
  result [expr {$longest > 0 && double($longest - $shortest) / $longest <= $target(balance)}] scan/balance \
    "mc_clk chains hold $shortest to $longest flops"
} else {
  result 0 scan/balance "only [llength $mc_lengths] mc_clk chains traced"
}

set unchained {}
set flop_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF)} $master]} continue
  incr flop_count
  if {[is_synchronizer $inst]} continue
  if {![dict exists $chained [$inst getName]]} { lappend unchained "[$inst getName] ($master)" }
}
result [expr {![llength $unchained]}] scan/coverage \
  "[dict size $chained] of $flop_count flops in chains, [llength $unchained] others outside [lrange $unchained 0 4]"

puts "check_floorplan: $passed passed, $failed failed"
if {$failed} { exit 1 }
