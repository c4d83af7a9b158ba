# Block name, instances and routed nets of a hand-off database

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]

set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    incr routed
  }
}
puts "handoff_odb: block [$block getName], [llength [$block getInsts]] instances, $routed nets with wires"
