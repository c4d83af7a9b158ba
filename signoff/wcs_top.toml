patience = 3
include = ["signoff/wcs_top.limits.toml", "flow/wcs_top/power_sources.toml"]
design = "designs/wcs_top.json"

[files]
synth = "build/wcs_top/results/asap7/wcs_top/base/1_2_yosys.v"
odb = "build/wcs_top/results/asap7/wcs_top/final/6_final.odb"
gds = "build/wcs_top/results/asap7/wcs_top/final/6_final.gds"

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
lef = "build/wcs_top/abstract/wcs_vrf.lef"
lib = { slow = "build/wcs_top/abstract/wcs_vrf_slow.lib", typical = "build/wcs_top/abstract/wcs_vrf_typical.lib", fast = "build/wcs_top/abstract/wcs_vrf_fast.lib" }
gds = "build/wcs_vrf/results/asap7/wcs_vrf/final/6_final.gds"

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
