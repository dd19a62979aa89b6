# DETAILED ROUTE OF A ROUTED BLOCK AFTER A CHANGE
# On a routed block the router can stop with DRT-1231, a pin without an access point, many minutes in, on a net
# that the change never touched: the pin is blocked by old wires. The error names only its code, so the router's
# messages are kept while it runs and the pins are read from them. The first retry clears the wires of each such
# pin's own net, a second one those of every signal net on the pin's cell (clock nets keep their wires). Any other
# error, or a third stop, ends the run.
proc trc_detailed_route {drc_report} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} return
    set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $log]
    if {$message ne "DRT-1231" || ![llength $pins] || $attempt >= 3} {
      error "detailed route, attempt $attempt: $message"
    }
    set nets {}
    foreach {- pin} $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "detailed route: the cell of pin $pin is not in the database"
      }
      if {$attempt == 1} {
        set iterms [list [$inst findITerm [string range $pin [expr {$slash + 1}] end]]]
      } else {
        set iterms [$inst getITerms]
      }
      foreach iterm $iterms {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
        dict set nets [$net getName] $net
      }
    }
    set cleared {}
    dict for {name net} $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend cleared $name
      }
    }
    puts "ROUTE: attempt $attempt stopped on [expr {[llength $pins] / 2}] pins without an access point;\
      wires of [llength $cleared] nets cleared: [join $cleared { }]"
  }
}
