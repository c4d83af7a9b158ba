patience = 3
include = ["signoff/wcs_top.limits.toml", "flow/wcs_top/power_sources.toml"]
design = "designs/wcs_top.json"
name = "wcs_top-eco"

# frozen: the routed top that the ECO starts from
# views, vrf_gds: the partition's ECO views and layout, which the top's ECO is
# built on (make eco-vrf-views)
# kit: the updated platform from make kit-update
[vars]
frozen = "build/wcs_top/results/asap7/wcs_top"
eco = "build/eco/wcs_top/results/asap7/wcs_top/final"
kit = "build/kit/asap7"
views = "build/eco/wcs_vrf/views/final"
vrf_gds = "build/eco/wcs_vrf/results/asap7/wcs_vrf/final/6_final.gds"

# The replacement keeps each function, so the ECO netlist is compared with the
# frozen design's synthesis
[files]
synth = "$frozen/base/1_2_yosys.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

# New gates and inverters take the banned cells' places and move where they do
# not fit, so placement is not frozen here. The macros and partitions are held
# by make eco-top-check. The last step of the ECO (flow/common/route_vt.tcl)
# may slow a store macro's own clock buffer (clk_sram_*) for useful skew; on
# this layout it slows none, so the whole clock tree is held.
[frozen]
start = "$frozen/final/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "kit-update ECO: banned cells replaced in place, timing repaired for the raised capacitance, no port, pin or clock tree cell changed"

# The kit's one set of extraction rules, with M2 to M7 capacitance raised, at
# every corner
[[corner]]
name = "SS"
role = "slow"
rcx = "$kit/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "$kit/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "$kit/rcx_patterns.rules"

[[mode]]
name = "func"
sdc = ["constraints/wcs_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wcs_top.shift.sdc"]

# Store macros of the kit
[[macro]]
name = "fakeram7_256x256"

# Register bank macros, inside every partition
[[macro]]
name = "fakeram_256x128"

# The hardened partition: its abstract and timing views from the routed
# partition and its extracted parasitics, and its own GDS
[[macro]]
name = "wcs_vrf"
lef = "$views/wcs_vrf.lef"
lib = { slow = "$views/wcs_vrf_slow.lib", typical = "$views/wcs_vrf_typical.lib", fast = "$views/wcs_vrf_fast.lib" }
gds = "$vrf_gds"

# Every port is driven and loaded by a small buffer of the neighbouring block
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# North status, the specification's own budget
[[timing.port]]
name = "swap_st_*"
modes = ["func"]
output_ns = [0.0, 0.410]

# Scan ports carry no data in func; a small budget keeps their paths timed
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# In shift the functional budgets stay as they are
[[timing.port]]
name = "issue_*"
modes = ["shift"]
input_ns = [0.0, 0.365]

[[timing.port]]
name = "wb_*"
modes = ["shift"]
input_ns = [0.0, 0.365]

[[timing.port]]
name = "swap_cmd_*"
modes = ["shift"]
input_ns = [0.0, 0.455]

[[timing.port]]
name = "op_*"
modes = ["shift"]
output_ns = [0.0, 0.410]

[[timing.port]]
name = "swap_st_*"
modes = ["shift"]
output_ns = [0.0, 0.410]

[[timing.port]]
name = "ring_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]

# Scan flops and chains are put in by the flow after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops at the floorplan and chains are stitched after placement"

# Crossings between the core and ring clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_cdc.ack_toggle", "u_ring_cdc.request_toggle"]
reason = "the ring handshake's request and acknowledge toggles, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_reset_ctrl.u_ring_reset_sync.stage1", "u_reset_ctrl.u_ring_reset_sync.stage2"]
modes = ["func"]
reason = "the ring reset is asserted asynchronously and released through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_ctrl.u_core_reset_sync.stage1", "u_reset_ctrl.u_core_reset_sync.stage2"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset_ctrl.swap_rst_n", "u_reset_ctrl.u_ring_reset_sync.sync_rst_n"]
modes = ["func"]
reason = "each domain's released reset is synchronized into the other domain, which reads it as a status"

[[crossing]]
scheme = "qualified"
from = ["u_ring_cdc.snapshot"]
reason = "the core snapshot is held until the acknowledge toggles, and the ring side copies it only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ring_cdc.payload_write", "u_ring_cdc.payload_home", "u_ring_cdc.payload_data", "u_ring_cdc.payload_address"]
reason = "the posted write is held from the request toggle until its acknowledge, and the core side takes it only after the synchronized request"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_vrf*.scan_in"]
modes = ["func"]
reason = "in func the scan inputs stand still with scan_en at 0, and reach only SI pins of scan flops on scan_en (make scan-inputs-top and scan-inputs-vrf); the SDC takes their setup check off, which makes them read as asynchronous"

# Changed instances against the frozen database, as a share of the result's
# placed cells, since the run gives no count of the start's. make
# eco-top-check counts the share against the frozen database as the plan
# defines it, and fails on any banned cell left.
[[goal]]
figure = "eco_changed_pct"
value = "100 * (cells_added + cells_removed + cells_resized + cells_moved) / placed_cells"
max = 5
