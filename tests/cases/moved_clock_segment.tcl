# MOVED CLOCK SEGMENT
# The wire of one clock leaf, the first by name without a non-default rule and with a patch, is written again entry
# by entry with its last point moved by two routing pitches along its segment, which the clock wire comparison must
# report. TRC_CLOCK_SHIFT = 0 writes the wire again unchanged, which the comparison must pass. TRC_CLOCK_PATCH_SHIFT
# widens the wire's first patch by that many database units instead, which the comparison must report too.
source flow/lib/eco_clock.tcl
read_db $::env(TRC_ODB)
set block [ord::get_db_block]
set shift [expr {[info exists ::env(TRC_CLOCK_SHIFT)] ? $::env(TRC_CLOCK_SHIFT) : 72}]
set patch_shift [expr {[info exists ::env(TRC_CLOCK_PATCH_SHIFT)] ? $::env(TRC_CLOCK_PATCH_SHIFT) : 0}]
if {$patch_shift} { set shift 0 }
set names [lsort [lmap net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL" || [$net getWire] eq "NULL"} continue
  if {![llength [trc_wire_patches [$net getWire]]]} continue
  $net getName
}]]
if {![llength $names]} {
  puts "No clock leaf with wires and a patch"
  exit 1
}

# The wire's entries, with the number of each point and via, which later branches name as their junction. The
# decoder's patch rectangle is not read from Tcl, so the n-th patch is taken from the wire's code
# (trc_wire_patches), as offsets from the point before it.
proc wire_entries {net} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set patches [trc_wire_patches [$net getWire]]
  set entries {}
  set point {}
  while {1} {
    set opcode [$decoder next]
    switch $opcode {
      0 { lappend entries [list path [$decoder getLayer] [$decoder getWireType]] }
      1 { lappend entries [list junction [$decoder getJunctionValue] [$decoder getWireType]] }
      2 { lappend entries [list short [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]] }
      3 { lappend entries [list vwire [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]] }
      4 { set point [$decoder getPoint]; lappend entries [list point [$decoder getJunctionId] {*}$point] }
      5 { set point [lrange [$decoder getPoint_ext] 0 1]; lappend entries [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]] }
      6 { lappend entries [list via [$decoder getJunctionId] [$decoder getVia]] }
      7 { lappend entries [list tech_via [$decoder getJunctionId] [$decoder getTechVia]] }
      8 {
        if {![llength $patches] || ![llength $point]} {
          puts "Patch of [$net getName] not matched with the wire's code"
          exit 1
        }
        lassign [lindex $patches 0] - - x0 y0 x1 y1
        set patches [lrange $patches 1 end]
        lassign $point x y
        lappend entries [list rect [expr {$x0 - $x}] [expr {$y0 - $y}] [expr {$x1 - $x}] [expr {$y1 - $y}]]
      }
      9 { lappend entries [list iterm [$decoder getITerm]] }
      10 { lappend entries [list bterm [$decoder getBTerm]] }
      12 { return $entries }
      default {
        puts "Wire entry $opcode of [$net getName] not copied"
        exit 1
      }
    }
  }
}
set net [$block findNet [lindex $names 0]]
set entries [wire_entries $net]

# The last point that ends a segment, carries no via and starts no branch, moved towards the point before it when
# the segment is long enough, else away from it.
proc movable_point {entries} {
  for {set i [expr {[llength $entries] - 1}]} {$i >= 1} {incr i -1} {
    if {[lindex $entries $i 0] ni {point point_ext} || [lindex $entries [expr {$i - 1}] 0] ni {point point_ext}} continue
    if {[lindex $entries [expr {$i + 1}] 0] in {via tech_via}} continue
    set number [lindex $entries $i 1]
    set branched 0
    foreach later [lrange $entries [expr {$i + 1}] end] {
      if {[lindex $later 0] in {junction short vwire} && [lindex $later 1] == $number} { set branched 1 }
    }
    if {!$branched} { return $i }
  }
  return -1
}
if {$patch_shift} {
  set first [lsearch -index 0 $entries rect]
  lset entries $first 3 [expr {[lindex $entries $first 3] + $patch_shift}]
  puts "Patch widened: [$net getName], [lrange [lindex $entries $first] 1 end] by $patch_shift"
} else {
  set last [movable_point $entries]
  if {$last < 0} {
    puts "No point of [$net getName] can be moved alone"
    exit 1
  }
  set before [lindex $entries [expr {$last - 1}]]
  set entry [lindex $entries $last]
  lassign [lrange $before 2 3] x0 y0
  lassign [lrange $entry 2 3] x1 y1
  set axis [expr {$x0 == $x1 ? 3 : 2}]
  set run [expr {($x1 - $x0) + ($y1 - $y0)}]
  set direction [expr {$run < 0 ? -1 : 1}]
  set move [expr {abs($run) > $shift ? -$direction * $shift : $direction * $shift}]
  lset entries $last $axis [expr {[lindex $entry $axis] + $move}]
  puts "Segment moved: [$net getName], [lrange $before 2 3] to [lrange $entry 2 3], end moved by $move"
}

odb::dbWire_destroy [$net getWire]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
set numbers [dict create]
foreach entry $entries {
  set rest [lrange $entry 1 end]
  switch [lindex $entry 0] {
    path { $encoder newPath {*}$rest }
    junction { $encoder newPath [dict get $numbers [lindex $rest 0]] [lindex $rest 1] }
    short { $encoder newPathShort [dict get $numbers [lindex $rest 0]] {*}[lrange $rest 1 end] }
    vwire { $encoder newPathVirtualWire [dict get $numbers [lindex $rest 0]] {*}[lrange $rest 1 end] }
    point { dict set numbers [lindex $rest 0] [$encoder addPoint {*}[lrange $rest 1 end]] }
    point_ext { dict set numbers [lindex $rest 0] [$encoder addPoint {*}[lrange $rest 1 end]] }
    via { dict set numbers [lindex $rest 0] [$encoder addVia [lindex $rest 1]] }
    tech_via { dict set numbers [lindex $rest 0] [$encoder addTechVia [lindex $rest 1]] }
    rect { $encoder addRect {*}$rest }
    iterm { $encoder addITerm {*}$rest }
    bterm { $encoder addBTerm {*}$rest }
  }
}
$encoder end
write_db $::env(TRC_BAD_ODB)
