# LIBRARIES
# One corner per session: SS is the platform's WC set, TT its TC set and FF its BC set.
set corner [string toupper [expr {[info exists ::env(TRC_CORNER)] ? $::env(TRC_CORNER) : ""}]]
if {$corner ni {SS TT FF}} {
  result 0 corner "TRC_CORNER is '$corner', not SS, TT or FF"
  finish
}
foreach name {PLATFORM_DIR TRC_ODB} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    result 0 inputs "$name does not name a readable file or folder"
    finish
  }
}
set platform $::env(PLATFORM_DIR)
set libraries {}
foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
  foreach vt {LVT RVT SLVT} {
    lappend libraries {*}[glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_${date}.lib*]
  }
}
lappend libraries {*}[glob -nocomplain $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeregfile_128x64.lib]
if {[llength $libraries] != 17} {
  result 0 libraries "[llength $libraries] of 17 Liberty files found for $corner"
  finish
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(TRC_ODB)
set block [ord::get_db_block]

# PARASITICS
# A SPEF of this corner wins. Without one, a routed database is extracted with the platform's rules (one set for
# every corner), and a placed one gets the flow's own wire estimates.
set routed_nets 0
set signal_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  incr signal_nets
  if {[$net getWire] ne "NULL"} { incr routed_nets }
}
set spef [expr {[info exists ::env(TRC_SPEF)] ? $::env(TRC_SPEF) : ""}]
if {$spef ne ""} {
  if {![file readable $spef]} {
    result 0 parasitics "SPEF $spef cannot be read"
    finish
  }
  read_spef $spef
  set parasitics "SPEF $spef"
} elseif {$signal_nets > 0 && $routed_nets >= 0.99 * $signal_nets} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set work [expr {[info exists ::env(TRC_WORK)] ? $::env(TRC_WORK) : "build/checks"}]
  file mkdir $work
  set extracted $work/[file rootname [file tail $::env(TRC_ODB)]]_[string tolower $corner].spef
  write_spef $extracted
  read_spef $extracted
  set parasitics "extracted with rcx_patterns.rules, $routed_nets of $signal_nets nets routed, written to $extracted"
} else {
  source flow/trc/parasitics.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement, $routed_nets of $signal_nets nets routed"
}
puts "Parasitics: $parasitics"
