# Writes a copy of a wcs_vrf database with one bank macro 1 um east and issue_valid one M4 track south, which count_changes must refuse

read_db $::env(BAD_SOURCE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend macros [$inst getName]
  }
}
set macro [$block findInst [lindex [lsort $macros] 0]]
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setLocation [expr {$x + $dbu}] $y

set bterm [$block findBTerm issue_valid]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set shift [$layer getPitch]
set corners [list [$box xMin] [expr {[$box yMin] - $shift}] [$box xMax] [expr {[$box yMax] - $shift}]]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer {*}$corners
$bpin setPlacementStatus PLACED
write_db $::env(BAD_OUTPUT)
puts "moved [$macro getName] 1 um east and issue_valid [expr {double($shift) / $dbu}] um south"
