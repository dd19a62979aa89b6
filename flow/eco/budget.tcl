# MOVE BUDGET
# The statement of work (Late changes) allows at most 400 existing instances to move in an ECO, and sign-off's cells_moved counts
# an instance of the start as moved when its place or orientation differs from the start. This stage counts the
# same, and reports apart the instances that keep their place but not their cell (resized or swapped to another
# threshold). Up to release 1.2 the budget took those too, which left ECO 1 400 of 400 in E19 where sign-off counted
# 84 moved; on the start of R14 the patch's repair changed 646 start instances, most of them in their place.
set block [ord::get_db_block]
set start_places [open $::env(RESULTS_DIR)/5_5_eco_start.places]
set moved 0
set resized 0
set removed 0
while {[gets $start_places line] >= 0} {
  lassign [split $line \t] name master location orient
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed
    continue
  }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr moved
  } elseif {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
}
close $start_places
puts "ECO: $moved instances of the start moved, $resized resized or swapped in their place, $removed removed"
if {$moved > $::env(TRC_ECO_MOVE_BUDGET)} {
  utl::error FLW 947 "ECO: $moved instances of the start moved, over the budget of $::env(TRC_ECO_MOVE_BUDGET)"
}
