# Writes a wcs_vrf database with every logic cell that has an SLVT twin swapped to it and a wire on M7, which check_targets must refuse

read_db $::env(BAD_SOURCE)
set db [ord::get_db]
set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![regsub {_(L|R)$} [$master getName] _SL twin]} {
    continue
  }
  set twin_master [$db findMaster $twin]
  if {$twin_master ne "NULL" && [$inst swapMaster $twin_master]} {
    incr swapped
  }
}

# A stray net with 10 um of M7 over the die centre
set net [odb::dbNet_create $block stray_m7]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
set die [$block getDieArea]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
set y [expr {([$die yMin] + [$die yMax]) / 2}]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer M7] ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 10 * [$block getDbUnitsPerMicron]}] $y
$encoder end
write_db $::env(BAD_OUTPUT)
puts "swapped $swapped cells to SLVT and added net stray_m7"
