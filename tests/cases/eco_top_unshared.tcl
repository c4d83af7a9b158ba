# Writes a copy of the frozen wcs_top whose banned cells are replaced in the complement form, but with a new inverter for every complemented pin, which eco_check must refuse

source [file join [file dirname [info script]] .. .. flow kit kit_changes.tcl]
read_db $::env(BAD_SOURCE)
set block [ord::get_db_block]

set forms {
  XOR2  {AO22x2  {A1 {A 1} A2 {B 0} B1 {A 0} B2 {B 1}}}
  XNOR2 {AO22x2  {A1 {A 1} A2 {B 1} B1 {A 0} B2 {B 0}}}
  MAJ   {AO222x2 {A1 {A 1} A2 {B 1} B1 {B 1} B2 {C 1} C1 {A 1} C2 {C 1}}}
}

set replaced 0
set inverters 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp $banned_pattern $master]} continue
  regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavour
  lassign [dict get $forms [banned_kind $master]] gate_master pins
  lassign [$inst getLocation] x y
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster ${gate_master}_ASAP7_75t_$flavour] unshared_gate_$replaced]
  foreach {pin source} $pins {
    lassign $source from polarity
    set net [[$inst findITerm $from] getNet]
    if {!$polarity} {
      set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_$flavour] unshared_inverter_$inverters]
      set inverted [odb::dbNet_create $block unshared_inverted_$inverters]
      [$inverter findITerm A] connect $net
      [$inverter findITerm Y] connect $inverted
      $inverter setLocation $x $y
      $inverter setPlacementStatus PLACED
      set net $inverted
      incr inverters
    }
    [$gate findITerm $pin] connect $net
  }
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  [$gate findITerm Y] connect $output
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  incr replaced
}
write_db $::env(BAD_OUTPUT)
puts "replaced $replaced banned cells by $replaced gates and $inverters inverters of their own"
