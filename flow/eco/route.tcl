# DETAILED ROUTE OF THE PATCHED DATABASE
# The nets that the patch or the repair cleared are routed on the guides of the incremental global route, and the
# router takes up the rest of the block where it must.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TRC_ECO_ROUTE_IN).odb $::env(TRC_ECO_ROUTE_IN).sdc
set block [ord::get_db_block]
set_thread_count $::env(TRC_ECO_ROUTE_THREADS)
set drc_report $::env(REPORTS_DIR)/$::env(TRC_ECO_ROUTE_OUT)_drc.rpt

source flow/lib/detailed_route.tcl
trc_detailed_route $drc_report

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
