# HOLD BUFFERS BY ENDPOINT
# Each chain of hold buffers (instances named hold*) is followed to the pins that it finally feeds: a scan input
# (SI), a flop's functional input (D, also through logic), an SRAM input or a port.
read_db $::env(TRC_ODB)
set block [ord::get_db_block]

proc endpoints {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match hold* [$inst getName]]} {
      lappend found {*}[endpoints [[$inst findITerm Y] getNet]]
    } elseif {[$master isBlock]} {
      lappend found SRAM
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found SI
    } else {
      lappend found D
    }
  }
  if {[llength [$net getBTerms]]} { lappend found port }
  return [lsort -unique $found]
}

set total 0
set classes {}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  incr total
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} {
    dict incr classes unconnected
    continue
  }
  dict incr classes [join [endpoints $output] +]
}
if {!$total} {
  puts "ERROR: no hold buffers named hold* in $::env(TRC_ODB)"
  exit 1
}
puts [format "FIGURE hold_buffers %d" $total]
foreach class [lsort [dict keys $classes]] {
  puts [format "  %-12s %6d  %5.1f%%" $class [dict get $classes $class] [expr {100.0 * [dict get $classes $class] / $total}]]
}
