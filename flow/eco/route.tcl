# DETAILED ROUTE OF THE PATCHED DATABASE
# The nets that the patch or the repair cleared are routed on the guides of the incremental global route, and the
# router takes up the rest of the block where it must.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TRC_ECO_ROUTE_IN).odb $::env(TRC_ECO_ROUTE_IN).sdc
set block [ord::get_db_block]
set_thread_count $::env(TRC_ECO_ROUTE_THREADS)
set drc_report $::env(REPORTS_DIR)/$::env(TRC_ECO_ROUTE_OUT)_drc.rpt

# On a routed block the router can stop with DRT-1231, a pin without an access point, on a net that the patch
# never touched but whose wires block the pin. That net's wires are cleared too and the route starts again.
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} message]} break
  set blocked {}
  foreach {- pin} [regexp -all -inline {[Pp]in (\S+)} $message] {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend blocked [$iterm getNet] }
  }
  foreach {- name} [regexp -all -inline {net (\S+)} $message] {
    set net [$block findNet [string trimright $name .]]
    if {$net ne "NULL"} { lappend blocked $net }
  }
  set no_access [expr {[string match *DRT-1231* $message] || [string match -nocase "*access point*" $message]}]
  if {!$no_access || ![llength $blocked] || $attempt >= 3} {
    error $message
  }
  foreach net [lsort -unique $blocked] {
    puts "ECO: wires of [$net getName] cleared after DRT-1231"
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}

set violations 0
if {[file exists $drc_report]} {
  set report [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "ECO: detailed route left $violations violations"
if {$violations} {
  orfs_write_db $::env(RESULTS_DIR)/$::env(TRC_ECO_ROUTE_OUT)_violations.odb
  utl::error FLW 949 "ECO: $violations routing violations, see $drc_report"
}

# FILL AND SUPPLY
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/$::env(TRC_ECO_ROUTE_OUT).odb
orfs_write_sdc $::env(RESULTS_DIR)/$::env(TRC_ECO_ROUTE_OUT).sdc
