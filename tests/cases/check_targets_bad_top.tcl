# Writes a wcs_top database with u_vrf1 6 um further north and op_valid[0] on M8 at the north edge, which check_targets must refuse

read_db $::env(BAD_SOURCE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Channel between u_vrf0 and u_vrf1 widened to about 16.8 um
set partition [$block findInst u_vrf1]
lassign [$partition getLocation] x y
$partition setPlacementStatus PLACED
$partition setLocation $x [expr {$y + 6 * $dbu}]

# Operand pin taken from the east face to the north edge on M8
set bterm [$block findBTerm {op_valid[0]}]
foreach bpin [$bterm getBPins] {
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
set die [$block getDieArea]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBox_create $bpin [[ord::get_db_tech] findLayer M8] $x [expr {[$die yMax] - 200}] [expr {$x + 100}] [$die yMax]
$bpin setPlacementStatus PLACED
write_db $::env(BAD_OUTPUT)
puts "moved u_vrf1 north by 6 um and op_valid\[0\] to M8 at the north edge"
