# SUPPLY GRID COMPARISON
# Every special wire and via of the supply nets, on every layer, in the start database and in the final one. Both
# must hold exactly the same shapes. The macros, which the grid is built around, must keep their places too.
proc supply_shapes {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set shapes [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    dict set ::macros($path) [$inst getName] "[[$inst getMaster] getName] at [$inst getLocation] [$inst getOrient]"
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
          format %.3f [expr {double($value) / $dbu}]
        }]
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getBlockVia] }
          set layer [[$via getBottomLayer] getName]-[[$via getTopLayer] getName]
          set shape "[$net getName] $layer via [$via getName] at $corners"
        } else {
          set layer [[$box getTechLayer] getName]
          set shape "[$net getName] $layer [$box getWireShapeType] $corners"
        }
        dict incr shapes $shape
      }
    }
  }
  return $shapes
}

foreach name {TRC_START_ODB TRC_FINAL_ODB} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL supply: $name names no database"
    exit 1
  }
}
set start [supply_shapes $::env(TRC_START_ODB)]
set final [supply_shapes $::env(TRC_FINAL_ODB)]
if {![dict size $start] || ![dict size $::macros($::env(TRC_START_ODB))]} {
  puts "FAIL supply: the start database has no supply shapes or no macros"
  exit 1
}

# LAYERS
set layers [dict create]
set failed 0
foreach {label here there words} [list start $start $final "missing in the final database" \
    final $final $start "not in the start database"] {
  dict for {shape count} $here {
    set layer [lindex $shape 1]
    dict incr layers "$layer $label" $count
    set other [expr {[dict exists $there $shape] ? [dict get $there $shape] : 0}]
    if {$count > $other} {
      incr failed
      if {$failed <= 50} { puts "FAIL $shape: [expr {$count - $other}] $words" }
    }
  }
}
set names [lsort -unique [lmap entry [dict keys $layers] { lindex $entry 0 }]]
foreach layer $names {
  set before [expr {[dict exists $layers "$layer start"] ? [dict get $layers "$layer start"] : 0}]
  set after [expr {[dict exists $layers "$layer final"] ? [dict get $layers "$layer final"] : 0}]
  puts [format "%s supply/%s: %d shapes at the start, %d at the end" \
    [expr {$before == $after ? "PASS" : "FAIL"}] $layer $before $after]
}

# MACROS
set before $::macros($::env(TRC_START_ODB))
set after $::macros($::env(TRC_FINAL_ODB))
set moved 0
foreach name [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
  set was [expr {[dict exists $before $name] ? [dict get $before $name] : "absent"}]
  set is [expr {[dict exists $after $name] ? [dict get $after $name] : "absent"}]
  if {$was ne $is} {
    incr moved
    puts "FAIL macro $name: was $was, is $is"
  }
}
puts [format "%s macros: %d of %d in place" [expr {$moved ? "FAIL" : "PASS"}] \
  [expr {[dict size $before] - $moved}] [dict size $before]]

if {$failed || $moved} {
  puts "SUPPLY FAIL: $failed shapes differ, $moved macros moved"
  exit 1
}
puts "SUPPLY PASS: [tcl::mathop::+ {*}[dict values $start]] shapes on [llength $names] layers and\
  [dict size $before] macros as at the start"
