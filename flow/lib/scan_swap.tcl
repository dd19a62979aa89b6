# SCAN FLOP SWAP
# Each plain flop becomes the scan flop of the same drive and Vt, with SE on scan_en and SI left open for the
# stitcher. scan_replace crashes on this platform, so the swap is done in the database. Synchronizer flops stay plain.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF} $master_name]} continue
  set name [$inst getName]
  if {[regexp {(^|\.)u_(reset_)?sync_} $name]} continue
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    lappend kept "$name ($master_name)"
    continue
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

puts "Scan swap: $swapped flops replaced by scan flops"
foreach entry $kept {
  puts "Scan swap: no scan twin for $entry"
}
