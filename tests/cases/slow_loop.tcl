# SLOW LOOP
# The D input of the first round-robin pointer register by name is driven through thirty more buffers, which the
# loop measurement must report as its worst register. Ten were once enough, but they add about 106 ps at SS, and
# in R14 the register kept 93.7 ps behind them, above the 80 ps reserve (the group's worst was 199.8 ps without them); with thirty it
# had -463.0 ps in R14.
read_db $::env(TRC_ODB)
set block [ord::get_db_block]

set flops {}
foreach inst [$block getInsts] {
  if {[string match {g_ring*u_arb.above*} [$inst getName]]} { lappend flops [list [$inst getName] $inst] }
}
if {![llength $flops]} {
  puts "No round-robin pointer register"
  exit 1
}
set flop [lindex [lsort -index 0 $flops] 0 1]

# BUFFER CHAIN
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set data_pin [$flop findITerm D]
set net [$data_pin getNet]
$data_pin disconnect
lassign [$flop getLocation] x y
for {set index 0} {$index < 30} {incr index} {
  set buffer [odb::dbInst_create $block $master slow_loop_buffer_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block slow_loop_net_$index]
  [$buffer findITerm Y] connect $net
}
$data_pin connect $net
puts "Slow loop: [string map {\\ ""} [$flop getName]]"
write_db $::env(TRC_BAD_ODB)
