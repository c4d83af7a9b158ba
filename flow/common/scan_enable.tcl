# scan_en is held by case analysis, which hides its net from buffer_ports at
# global placement and from repair_design, so its thousands of SE loads would
# stay on the bare port. The hold is lifted for these two stages only, since
# later stages read the SDC afresh. With the hold lifted at repair alone, the
# port kept 8 SE pins of the swap-out buffer beside the two buffers that
# repair_design gave the rest.
unset_case_analysis [get_ports scan_en]
