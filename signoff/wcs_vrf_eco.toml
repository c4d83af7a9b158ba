include = "signoff/wcs_vrf.limits.toml"
design = "designs/wcs_vrf.json"
name = "wcs_vrf-eco"

# frozen: the routed partition that the ECO starts from
# kit: the updated platform from make kit-update
[vars]
frozen = "build/wcs_vrf/results/asap7/wcs_vrf"
eco = "build/eco/wcs_vrf/results/asap7/wcs_vrf/final"
kit = "build/kit/asap7"

# The replacement keeps each function, so the ECO netlist is compared with the
# frozen design's synthesis
[files]
synth = "$frozen/base/1_2_yosys.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

# The ECO removes the banned cells and moves new cells where they do not fit,
# so placement is not frozen here. The macros are held by make eco-check.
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

# Port budgets as in the partition's own configuration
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

[[allow]]
what = "unread_input"
names = ["sw_in_row[3]", "sw_in_row[4]", "sw_in_row[5]", "sw_in_row[6]"]
reason = "the top sends fill rows in order; the partition keeps its own row count and uses sw_in_row[2:0] to pick the entry"

# Changed instances against the frozen database, as a share of the result's
# placed cells, since the run gives no count of the start's. make eco-check
# counts the share against the frozen database as the plan defines it, and
# fails on any banned cell left.
[[goal]]
figure = "eco_changed_pct"
value = "100 * (cells_added + cells_removed + cells_resized + cells_moved) / placed_cells"
max = 5
