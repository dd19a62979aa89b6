# GLOBAL ROUTE OF THE PATCHED NETS
# The nets that the patch left without wires are routed globally, on top of the routed block, so that the detailed
# route of the next step finds guides for them.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TRC_ECO_GUIDES_IN).odb $::env(TRC_ECO_GUIDES_IN).sdc
set block [ord::get_db_block]

proc open_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend nets $net
  }
  return $nets
}

# A full global route counts the wires of the routed nets as blockages and routes those nets once more on top, which
# left it overflowing after 36 rounds. The incremental route takes the other nets' guides as they are, but it
# routes only nets that it sees made or connected: neither a net that stood in the database when it started nor one
# that had a pin taken off and put back got guides. So every open net is made again under the router's eyes, with
# its name, type, rule and pins.
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental
set made 0
foreach net [open_nets $block] {
  set name [$net getName]
  set fresh [odb::dbNet_create $block "${name}_eco_fresh"]
  $fresh setSigType [$net getSigType]
  if {[$net getNonDefaultRule] ne "NULL"} { $fresh setNonDefaultRule [$net getNonDefaultRule] }
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $fresh
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
    $bterm connect $fresh
  }
  odb::dbNet_destroy $net
  $fresh rename $name
  incr made
}
puts "ECO: $made open nets made again for the global route"
global_route -end_incremental

set unguided {}
foreach net [open_nets $block] {
  if {![llength [$net getGuides]]} { lappend unguided [$net getName] }
}
if {[llength $unguided]} {
  utl::error FLW 948 "ECO: [llength $unguided] nets without wires have no guides, [lrange $unguided 0 9]"
}
puts "ECO: every net without wires has guides"

orfs_write_db $::env(RESULTS_DIR)/$::env(TRC_ECO_GUIDES_OUT).odb
orfs_write_sdc $::env(RESULTS_DIR)/$::env(TRC_ECO_GUIDES_OUT).sdc
