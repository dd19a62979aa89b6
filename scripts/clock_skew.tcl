# TARGETS
set target(skew) 30.0         ;# ps, spread within every gated mc_clk branch at each corner
set target(insertion) 300.0   ;# ps, latest mc_clk sink at TT
set target(insertion_corner) TT

source [file join [file dirname [info script]] result.tcl]
proc finish {} {
  global passed failed corner
  puts "clock_skew [string tolower $corner]: $passed passed, $failed failed"
  exit [expr {$failed ? 1 : 0}]
}

source [file join [file dirname [info script]] corner_session.tcl]

# CONSTRAINTS
# The port budgets in the SDC follow the built tree. Derates are removed after reading, because they belong to
# the timing checks and would stretch every insertion delay by 5%.
set ::clock_tree_built 1
source constraints/func.sdc
source constraints/common.sdc
set_propagated_clock [all_clocks]
unset_timing_derate

# CLOCK TREE WALK
# From a sink's clock net up to the port, through buffers, inverters and clock gates. The nearest clock gate
# names the sink's group.
set walked {}
proc walk {net} {
  global walked
  if {$net eq "NULL"} { return [list "" "" 0] }
  set start [$net getId]
  if {[dict exists $walked $start]} { return [dict get $walked $start] }
  set gate ""
  set inversions 0
  set root ""
  for {set depth 0} {$depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set root [[lindex $bterms 0] getName]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[regexp {^ICG} $master]} {
      if {$gate eq ""} { set gate $driver }
      set input CLK
    } elseif {[regexp {^(BUF|HB|CKBUF)} $master]} {
      set input A
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
      set input A
    } else {
      set root "logic at [$driver getName]"
      break
    }
    set net [[$driver findITerm $input] getNet]
    if {$net eq "NULL"} break
  }
  set found [list $root $gate $inversions]
  dict set walked $start $found
  return $found
}

proc plain {name} { string map {\\ ""} $name }
proc group_name {gate} {
  if {$gate eq ""} { return ungated }
  regsub {\.u_cell$} [plain [$gate getName]] {} name
  return $name
}

# SINKS
# Every register clock pin and SRAM clock pin that the timer puts on the clock, at the rising edge, late.
set gates 0
foreach inst [$block getInsts] {
  if {[regexp {^ICGx1_} [[$inst getMaster] getName]]} { incr gates }
}
# The timer lists only one clock pin of a macro among its registers, so SRAM clock pins are found from the
# Liberty's clock pins of every macro instance.
set sram_pins {}
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { dict set macro_masters [[$inst getMaster] getName] 1 }
}
foreach master [dict keys $macro_masters] {
  set clock_pins {}
  foreach lib_pin [get_lib_pins -of_objects [get_lib_cells */$master]] {
    if {[get_property $lib_pin is_clock]} { lappend clock_pins [get_name $lib_pin] }
  }
  foreach cell [get_cells -hierarchical -filter "ref_name == $master"] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] in $clock_pins} { lappend sram_pins $pin }
    }
  }
}

proc measure {clock} {
  global sram_pins
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set pins [get_full_name $pin] $pin
  }
  foreach pin $sram_pins {
    if {[lindex [walk [[sta::sta_to_db_pin $pin] getNet]] 0] eq $clock} { dict set pins [get_full_name $pin] $pin }
  }
  set sinks {}
  set sram 0
  set untraced {}
  set inverted {}
  set unclocked {}
  dict for {name pin} $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      lappend unclocked $name
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    lassign [walk [$iterm getNet]] root gate inversions
    if {$root ne $clock} {
      lappend untraced "$name ($root)"
      continue
    }
    if {$inversions % 2} { lappend inverted $name }
    set is_sram [[$inst getMaster] isBlock]
    if {$is_sram} { incr sram }
    lappend sinks [list $name [group_name $gate] $arrival $is_sram]
  }
  return [list $sinks $sram $untraced $inverted $unclocked]
}

proc stats {values} {
  set count [llength $values]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
  return [list $count $low $high $mean]
}

proc report_clock {clock} {
  global corner
  lassign [measure $clock] sinks sram untraced inverted unclocked
  set label "$clock/[string tolower $corner]"
  result [expr {[llength $sinks] > 0}] sinks/$label \
    "[llength $sinks] sinks, [expr {[llength $sinks] - $sram}] register and $sram SRAM clock pins"
  result [expr {![llength $untraced]}] trace/$label \
    "[llength $untraced] sinks not traced to port $clock through buffers and clock gates [lrange $untraced 0 4]"
  result [expr {![llength $inverted]}] polarity/$label "[llength $inverted] sinks on an inverted clock [lrange $inverted 0 4]"
  result [expr {![llength $unclocked]}] arrival/$label "[llength $unclocked] sinks without an arrival [lrange $unclocked 0 4]"
  if {![llength $sinks]} { return "" }

  set arrivals {}
  set groups {}
  set kinds {}
  foreach sink $sinks {
    lassign $sink name group arrival is_sram
    lappend arrivals $arrival
    dict lappend groups $group $arrival
    dict lappend kinds [expr {$is_sram ? "SRAM clock pins" : "registers"}] $arrival
  }
  lassign [stats $arrivals] count low high mean
  set ordered [lsort -real -index 2 $sinks]
  lassign [lindex $ordered 0] early_name early_group early
  lassign [lindex $ordered end] late_name late_group late
  puts [format "%s: %d sinks below %d clock gates, arrival %.1f to %.1f ps, mean %.1f ps" \
    $label $count [expr {[dict size $groups] - [dict exists $groups ungated]}] $low $high $mean]
  puts [format "  earliest %.1f ps %s (%s)" $early $early_name $early_group]
  puts [format "  latest   %.1f ps %s (%s)" $late $late_name $late_group]
  dict for {kind values} $kinds {
    lassign [stats $values] kind_count kind_low kind_high
    puts [format "  %s alone: %d, %.1f to %.1f ps, spread %.1f ps" $kind $kind_count $kind_low $kind_high [expr {$kind_high - $kind_low}]]
  }

  # GROUPS
  set rows {}
  dict for {group values} $groups {
    lassign [stats $values] group_count group_low group_high group_mean
    lappend rows [list $group $group_count $group_low $group_high [expr {$group_high - $group_low}] [expr {$group_mean - $mean}]]
  }
  puts [format "  %-48s %6s %8s %8s %8s %8s" group n min max spread offset]
  foreach row [lsort -real -decreasing -index 5 $rows] {
    puts [format "  %-48s %6d %8.1f %8.1f %8.1f %+8.1f" {*}$row]
  }

  # SRAM CLOCK PINS
  foreach sink $ordered {
    lassign $sink name group arrival is_sram
    if {$is_sram} { puts [format "  SRAM %-46s %8.1f %+8.1f" $name $arrival [expr {$arrival - $mean}]] }
  }
  return [list $count $low $high $mean $early_group $late_group $sram $rows]
}

# MC_CLK
set mc [report_clock mc_clk]
result [expr {$gates > 0}] gates "$gates ICGx1 clock gates in the database"
if {$mc ne ""} {
  lassign $mc count low high mean early_group late_group sram rows
  result [expr {$sram > 0 && $sram == [llength $sram_pins]}] sinks/mc_clk/sram "$sram of the [llength $sram_pins] SRAM clock pins on mc_clk"
  # The target holds within each branch below one clock gate. The ungated registers and the SRAM clock pins count
  # as one branch. The spread of all sinks and of the branch means is reported beside it.
  set spread [expr {$high - $low}]
  set worst [lindex [lsort -real -decreasing -index 4 $rows] 0]
  lassign $worst worst_group worst_count worst_low worst_high worst_spread
  set over [llength [lmap row $rows {expr {[lindex $row 4] > $target(skew) ? 1 : [continue]}}]]
  set offsets [lmap row $rows {lindex $row 5}]
  set means_spread [expr {[tcl::mathfunc::max {*}$offsets] - [tcl::mathfunc::min {*}$offsets]}]
  result [expr {$worst_spread <= $target(skew)}] skew/mc_clk/[string tolower $corner] \
    [format "worst branch %s, spread %.1f ps over %d sinks, target %.0f ps, %d of %d branches over" \
      $worst_group $worst_spread $worst_count $target(skew) $over [llength $rows]]
  puts [format "  all sinks: spread %.1f ps, earliest in %s, latest in %s; branch means: spread %.1f ps" \
    $spread $early_group $late_group $means_spread]
  puts [format "FIGURE clock_skew_ps_%s %.1f" [string tolower $corner] $worst_spread]
  puts [format "FIGURE clock_spread_all_ps_%s %.1f" [string tolower $corner] $spread]
  puts [format "FIGURE clock_branch_means_ps_%s %.1f" [string tolower $corner] $means_spread]
  if {$corner eq $target(insertion_corner)} {
    result [expr {$high <= $target(insertion)}] insertion/mc_clk/[string tolower $corner] \
      [format "latest sink %.1f ps, target %.0f ps" $high $target(insertion)]
  }
  puts [format "FIGURE clock_insertion_ps_%s %.1f" [string tolower $corner] $high]
}

# CFG_CLK
# Reported only. The plan sets no skew target for the register port's own small tree.
report_clock cfg_clk

finish
