# Threshold swaps of the ECO's touch round, made on the routed database in a
# session without the global router, which would drop the wires of every net
# on a swapped cell. Stops if a signal net of two or more pins is left
# without wires.
read_db $::env(RESULTS)/$::env(ECO_FROM).odb
set db [ord::get_db]
set block [ord::get_db_block]

set swaps [open $::env(RESULTS)/$::env(ECO_TO).swaps]
set count 0
while {[gets $swaps line] >= 0} {
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "apply_swaps: no instance $name or cell $master_name"
  }
  $inst swapMaster $master
  incr count
}
close $swaps

set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { incr unrouted }
}
puts "apply_swaps: $count cells swapped, $unrouted signal nets without wires"
if {$unrouted} {
  error "apply_swaps: $unrouted signal nets without wires"
}
write_db $::env(RESULTS)/$::env(ECO_TO).odb
