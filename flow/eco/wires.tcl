# WIRE ESTIMATES OF THE PATCH
# The nets that a patch or its repair opens are routed around the old wires, and come out longer than their
# placement estimate: on ECO 1's route E8 the wire capacitance of the new nets extracted 1.37 times their estimate,
# that of the block's other nets 1.05 times. So their wires are estimated at TRC_ECO_WIRE_DERATE times the
# platform's resistance and capacitance per micron, at every corner, and the repair sizes their drivers for the
# detour. Nets with extracted parasitics keep them.
proc trc_derate_signal_wires {} {
  set scene [sta::find_scene slow]
  set derate $::env(TRC_ECO_WIRE_DERATE)
  set per_um [sta::distance_sta_ui 1.0]
  set_wire_rc -signal \
    -resistance [expr {[sta::resistance_sta_ui [est::wire_signal_resistance $scene]] * $derate / $per_um}] \
    -capacitance [expr {[sta::capacitance_sta_ui [est::wire_signal_capacitance $scene]] * $derate / $per_um}]
  puts "ECO: signal wires estimated at $derate times the platform's resistance and capacitance"
}
