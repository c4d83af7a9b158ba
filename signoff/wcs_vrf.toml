include = "signoff/wcs_vrf.limits.toml"
design = "designs/wcs_vrf.json"

[files]
synth = "build/wcs_vrf/results/asap7/wcs_vrf/base/1_2_yosys.v"
odb = "build/wcs_vrf/results/asap7/wcs_vrf/final/6_final.odb"
gds = "build/wcs_vrf/results/asap7/wcs_vrf/final/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wcs_vrf.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wcs_vrf.shift.sdc"]

# Register bank macros of the kit
[[macro]]
name = "fakeram_256x128"

# Store macros, met only by the top-level bench around the partition
[[macro]]
name = "fakeram7_256x256"

# Scan flops and chains are put in by the flow after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops at the floorplan and chains are stitched after placement"

# Port budgets, derived in the plan from the top's: 365 ps west and 410 ps east
# outside the top, plus 35 ps for the top's port buffer and channel; the north
# ports face top registers across up to 400 um of the top
[[timing.port]]
name = "*"
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.450]

[[timing.port]]
name = "sw_*"
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Fill rows arrive in order, so the swap engine counts rows itself and takes
# only the entry bits of the row index
[[allow]]
what = "unread_input"
names = ["sw_in_row[3]", "sw_in_row[4]", "sw_in_row[5]", "sw_in_row[6]"]
reason = "the top sends fill rows in order; the partition keeps its own row count and uses sw_in_row[2:0] to pick the entry"
