# A bad database for scan_inputs.tcl: a flop's D pin moved onto the net of scan_in[0]

read_db $::env(BAD_SOURCE)
set block [ord::get_db_block]
set net [[$block findBTerm {scan_in[0]}] getNet]
set victim ""
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set victim $inst
    break
  }
}
if {$victim eq ""} {
  error "scan_inputs_bad: no scan flop in [$block getName]"
}
set d [$victim findITerm D]
$d disconnect
$d connect $net
puts "scan_inputs_bad: [$victim getName]/D now on [$net getName]"
write_db $::env(BAD_OUTPUT)
