# SCAN PORTS
proc ::scan_is_buffer {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# Port buffering may stand between a scan port and the logic: scan_in is followed through its input buffer, and
# scan_out is traced back through its output buffers to the tie cell that holds it in the RTL.
proc ::scan_input_net {block port} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [scan_is_buffer [[lindex $loads 0] getInst]]} {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

proc ::scan_output_pin {block port} {
  set bterm [$block findBTerm $port]
  set sink $bterm
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![scan_is_buffer $driver]} break
    set sink [$driver findITerm A]
    set net [$sink getNet]
  }
  return [list $sink $net]
}

