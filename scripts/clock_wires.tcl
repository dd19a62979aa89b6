# CLOCK TREE WIRES
# Every wire segment and via of every clock net (signal type CLOCK) in the start database and in the revision's
# database. A clock net keeps exactly the shapes that it had at the start. The nets named in TRC_CLOCK_ALLOWED,
# leaves that gain a sink in the revision, may gain shapes, the wire to the new sink, but keep every shape of the
# start. A clock net that is missing, new and not allowed, or changed in any shape fails.
# Shapes are compared as drawn: a segment by its layer and rectangle, a via by its name and place, a patch (a line
# end's taper or a pin's minimum-area rectangle) by its layer and rectangle.
source flow/lib/eco_clock.tcl
proc clock_shapes {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set shapes [dict create]
    foreach shape [trc_wire_shapes $net] {
      dict incr shapes $shape
    }
    set pins [lsort [lmap iterm [$net getITerms] {
      format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
    dict set nets [$net getName] [list $shapes $pins]
  }
  return $nets
}

foreach name {TRC_START_ODB TRC_FINAL_ODB} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL clock wires: $name names no database"
    exit 1
  }
}
set allowed [expr {[info exists ::env(TRC_CLOCK_ALLOWED)] ? $::env(TRC_CLOCK_ALLOWED) : ""}]
set start [clock_shapes $::env(TRC_START_ODB)]
set final [clock_shapes $::env(TRC_FINAL_ODB)]
if {[dict size $start] < 2} {
  puts "FAIL clock wires: the start database has [dict size $start] clock nets"
  exit 1
}

# Layer of a shape, for the counts: a via by its cut layer's name in the via's name, a segment by its layer.
proc shape_layer {shape} {
  if {[lindex $shape 0] in {via patch}} { return [lrange $shape 0 1] }
  return [lindex $shape 0]
}
proc shape_difference {here there} {
  set missing {}
  dict for {shape count} $here {
    set other [expr {[dict exists $there $shape] ? [dict get $there $shape] : 0}]
    for {set i $other} {$i < $count} {incr i} { lappend missing $shape }
  }
  return $missing
}

set failed 0
set compared 0
set shape_count 0
set gained 0
foreach name $allowed {
  if {![dict exists $start $name]} {
    puts "FAIL clock net $name: on the allowed list but not a clock net of the start"
    incr failed
  }
}
dict for {name entry} $start {
  lassign $entry shapes pins
  incr compared
  foreach count [dict values $shapes] { incr shape_count $count }
  if {![dict exists $final $name]} {
    puts "FAIL clock net $name: missing in the revision"
    incr failed
    continue
  }
  lassign [dict get $final $name] final_shapes final_pins
  set missing [shape_difference $shapes $final_shapes]
  set added [shape_difference $final_shapes $shapes]
  set is_allowed [expr {$name in $allowed}]
  if {[llength $missing] || ([llength $added] && !$is_allowed)} {
    incr failed
    set layers [dict create]
    foreach shape $missing { dict incr layers "[shape_layer $shape] missing" }
    foreach shape $added { dict incr layers "[shape_layer $shape] added" }
    puts "FAIL clock net $name: [llength $missing] of its [llength [dict values $shapes]] distinct shapes missing,\
      [llength $added] added ([join [lmap {key count} $layers {format "%s %d" $key $count}] {, }])"
    if {[llength $missing]} { puts "  first missing: [lindex $missing 0]" }
    if {[llength $added]} { puts "  first added: [lindex $added 0]" }
    continue
  }
  if {$is_allowed} {
    set new_pins [lmap pin $final_pins { if {$pin in $pins} continue; set pin }]
    incr gained [llength $added]
    puts "ALLOWED clock net $name: keeps its [llength [dict values $shapes]] distinct shapes and gains [llength $added]\
      for the new pins [join $new_pins {, }]"
  }
}
dict for {name entry} $final {
  if {[dict exists $start $name]} continue
  if {$name in $allowed} continue
  puts "FAIL clock net $name: new in the revision"
  incr failed
}

puts "FIGURE clock_nets_compared $compared"
puts "FIGURE clock_shapes_compared $shape_count"
puts "FIGURE clock_nets_changed $failed"
puts "FIGURE clock_shapes_added_on_allowed_nets $gained"
if {$failed} {
  puts "CLOCK WIRES FAIL: $failed of $compared clock nets differ from the start"
  exit 1
}
puts "CLOCK WIRES PASS: $compared clock nets with $shape_count segments and vias as at the start,\
  [llength $allowed] allowed nets with $gained shapes added"
