# wcs_vrf scan shift mode, times in ps and loads in fF

create_clock -name core_clk -period 10000 [get_ports clk]

# Scan enable
# The synthesized netlist has no scan flops yet and gets no constant.
set scan_flops [get_cells -quiet -filter "ref_name =~ SDFH*" *]
if {[llength $scan_flops]} {
  # SE is held at 1 on the scan flops rather than on the scan_en port, because
  # OpenSTA passes no clock edge through an ICG whose SE is held at 1 and the
  # registers behind the clock gates would have no checks.
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "name == SE"]
}

# The functional port budgets stand here too, well inside the 10 ns period.
source constraints/common.sdc

# Scan ports
# The top runs its chains through its own ports at the 10 ns shift clock and
# gives each side 4 ns. scan_en stands still while shifting and takes the same
# budget into the clock gates' SE pins.
set_input_delay {*}$outside -max 4000 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
