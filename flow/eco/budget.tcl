# MOVE BUDGET
# An instance of the start counts as moved when its place, orientation or cell differs from the start.
set block [ord::get_db_block]
set start_places [open $::env(RESULTS_DIR)/5_5_eco_start.places]
set moved 0
set removed 0
while {[gets $start_places line] >= 0} {
  lassign [split $line \t] name master location orient
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed
    continue
  }
  if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr moved
  }
}
close $start_places
puts "ECO: $moved instances of the start moved or resized, $removed removed"
if {$moved > $::env(TRC_ECO_MOVE_BUDGET)} {
  utl::error FLW 947 "ECO: $moved instances of the start moved, over the budget of $::env(TRC_ECO_MOVE_BUDGET)"
}
