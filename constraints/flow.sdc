# The flow times the functional clocks and budgets with scan_en left free, so that the shift paths into SI get hold
# repair as well.
set ::trc_scan_free 1
source constraints/func.sdc
source constraints/common.sdc

# SCAN ENABLE
# scan_en itself switches only between cycles of the 10 ns shift clock, and sign-off holds it in both modes. Its
# own paths to the scan flops' SE pins and the clock gates are left untimed, or repair would build its tree and
# pad its 9,500 loads for a 1 GHz change.
set_false_path -from [get_ports scan_en]

# ECO 1 RESERVE
# ECO 1 adds its FINAL priority to the grant, which pops the slot and loads the round-robin pointer in the same
# cycle and selects the crossbar data. The flow closes these registers 80 ps early, so that the reserve is there at
# sign-off. Sign-off itself uses the plain uncertainty. A pin's uncertainty replaces the clock's for setup and hold
# together (OpenSTA falls back to the clock's value only where the pin has none), so the hold value of the
# functional constraints is set on the same pins again.
set eco1_clock_pins {}
foreach pattern {g_slot*.u_slot.read_hot* g_slot*.u_slot.level* g_ring*.u_arb.above* g_ring*.u_arb.stage_data*} {
  set registers [get_cells -hierarchical $pattern]
  if {![llength $registers]} {
    error "ECO 1 reserve: no register matches $pattern"
  }
  lappend eco1_clock_pins {*}[get_pins -of_objects $registers -filter "is_register_clock == 1"]
}
set_clock_uncertainty -setup 110 $eco1_clock_pins
set_clock_uncertainty -hold 8 $eco1_clock_pins

# SRAM HOLD MARGIN
# Sign-off's fast-corner session gave the SRAM data inputs 10 to 12 ps less hold slack than the flow's session with
# both corners (R2 +3.6 ps, R3 -9.3 ps against a flow margin of 3 ps), on views that exist at the typical corner
# only. The flow repairs hold at all 12 SRAM clock pins (the ring buffers' clk, the histogram register files' rclk
# and wclk) with 15 ps more uncertainty, and sets their setup value again for the reason given above. Sign-off
# keeps the plain values.
set sram_clock_pins [get_pins -hierarchical {*u_macro/clk *u_macro/rclk *u_macro/wclk}]
if {[llength $sram_clock_pins] != 12} {
  error "SRAM hold margin: [llength $sram_clock_pins] SRAM clock pins found, 12 expected"
}
set_clock_uncertainty -setup 30 $sram_clock_pins
set_clock_uncertainty -hold 23 $sram_clock_pins
