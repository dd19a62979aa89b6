# TARGETS
set target(reserve) 80.0      ;# ps, setup slack of the grant-and-pop loop's registers at SS

source [file join [file dirname [info script]] result.tcl]
proc finish {} {
  global passed failed
  puts "loop_slack: $passed passed, $failed failed"
  exit [expr {$failed ? 1 : 0}]
}

set ::env(TRC_CORNER) SS
source [file join [file dirname [info script]] corner_session.tcl]

# CONSTRAINTS
# Functional mode at sign-off: the built tree, extracted wires and the derates of the sign-off constraints.
set ::clock_tree_built 1
source constraints/func.sdc
source constraints/common.sdc
set_propagated_clock [all_clocks]

# LOOP REGISTERS
# The slot's read pointer and queue level and the arbiter's round-robin pointer take the grant in the cycle in
# which the slot's request register launches it.
set worst ""
foreach {name pattern} {read_pointer g_slot*read_hot*/D queue_level g_slot*level*/D round_robin g_ring*u_arb.above*/D} {
  set pins [get_pins -hierarchical $pattern]
  if {![llength $pins]} {
    result 0 registers/$name "no register matches $pattern"
    continue
  }
  set slack 1e9
  foreach pin $pins {
    set pin_slack [get_property $pin slack_max]
    if {![string is double -strict $pin_slack]} {
      result 0 registers/$name "[get_full_name $pin] has no setup slack"
      continue
    }
    if {$pin_slack < $slack} {
      set slack $pin_slack
      set slack_pin $pin
    }
  }
  puts [format "  %-14s %4d registers, worst %.1f ps at %s" $name [llength $pins] $slack [get_full_name $slack_pin]]
  if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack $slack_pin] }
}
if {$worst ne ""} {
  lassign $worst slack pin
  result [expr {$slack >= $target(reserve)}] reserve/ss \
    [format "worst loop slack %.1f ps at %s, reserve %.0f ps" $slack [get_full_name $pin] $target(reserve)]
  puts [format "FIGURE loop_slack_ps %.1f" $slack]
  report_checks -path_delay max -to $pin -format full_clock_expanded -fields {fanout cap slew} -digits 1
}
finish
