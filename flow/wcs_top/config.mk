# wcs_top, ORFS settings by stage

export PLATFORM = asap7
export DESIGN_NAME = wcs_top
export DESIGN_NICKNAME = wcs_top

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)
STORE = fakeram7_256x256

# Sources
# The partitions stay black boxes: their RTL is left out, and synthesis takes
# wcs_vrf from the abstract's Liberty view.
export TOP_RTL ?= $(sort $(wildcard $(TOP_ROOT)/rtl/top/*.sv))
export VERILOG_FILES = $(TOP_RTL) \
                       $(TOP_ROOT)/rtl/common/wcs_sync.sv \
                       $(TOP_ROOT)/rtl/common/wcs_reset_sync.sv \
                       $(TOP_ROOT)/rtl/common/wcs_clock_gate.sv \
                       $(TOP_ROOT)/rtl/common/wcs_sram_256x256.sv
export SDC_FILE = $(TOP_ROOT)/constraints/wcs_top.func.sdc

# Partition abstract, and the partition's layout for the GDS
export VRF_ABSTRACT ?= $(TOP_ROOT)/build/wcs_top/abstract
export VRF_GDS ?= $(TOP_ROOT)/build/wcs_vrf/results/asap7/wcs_vrf/final/6_final.gds
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(STORE).lef $(VRF_ABSTRACT)/wcs_vrf.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(STORE).lib $(VRF_ABSTRACT)/wcs_vrf_slow.lib

# Corners: synthesis at the slow one, repair at both
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/$(STORE).lib $(VRF_ABSTRACT)/wcs_vrf_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/$(STORE).lib $(VRF_ABSTRACT)/wcs_vrf_fast.lib
# The typical corner is not repaired; the clock reports read it as sign-off does.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/$(STORE).lib $(VRF_ABSTRACT)/wcs_vrf_typical.lib

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Floorplan, in um
export TOP_ASPECT = 2.6
export TOP_CORE_MARGIN = 1.08
export TOP_STRIP = 8
export TOP_EDGE = 4.32
export TOP_CHANNEL = 10.8
export TOP_PAIR_CHANNEL = 16
export TOP_PAIR_GAP = 32
export TOP_MACRO_SETBACK = 24
# The macro placer checks every fixed macro against the core with this halo, so
# it must stay under the buffer strip.
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl

# Pins: issue and write-back west, operands east, the rest north on M7, which
# crosses the partitions
export TOP_WEST_PINS = issue_* wb_*
export TOP_EAST_PINS = op_*
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M7
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/pins.tcl

# Placement
export PLACE_DENSITY = 0.45

# The placer's congestion estimate spreads every net over its bounding box, and
# over a partition only M7 is free, so the swap buses that cross u_vrf1 and
# u_vrf2 read as 35% of the tiles overflowing. Its routability loop then went
# back to the same snapshot for a quarter of an hour. Congestion is judged by
# the global router instead.
export GPL_ROUTABILITY_DRIVEN = 0
# Every net that crosses a partition gets a repeater on both sides of it once the
# cells have their places, ahead of the placement repair (repeaters.tcl).
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/repeaters.tcl
# Timing repair keeps every buffer, since removing buffers took 24 of those
# repeaters off again (route 5) and left u_vrf3/sw_in_data[16] with a 462 ps
# edge. dont_touch on them stops repair_design instead (RSZ-3006).
export SKIP_BUFFER_REMOVAL = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl
export TOP_SCAN_FIRST = 32
export TOP_CORE_CHAINS = 4
export PRE_RESIZE_TCL = $(TOP_ROOT)/flow/common/scan_enable.tcl

# Clock tree
# clock_tree.tcl builds the core tree before the tree builder runs: a spine
# from the clk pin to a hub in the middle region, a branch of equal stages to
# each partition's clock pin, and the top's registers, gates and store SRAMs
# behind a delay chain that matches the partitions' own insertion delay. The
# tree builder then makes the ring clock's tree alone, on the nets that
# clock_tree.tcl puts in front of these settings.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L -apply_ndr none
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/clock_tree.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC = $(SDC_FILE)

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/route_layers.tcl
# M7's share for the global route over the partitions (route_layers.tcl): at
# the 0.25 of the other layers, 42 crossing nets went round a partition's edge
# on M2 to M5 (runs/wcs_top-route-10.rst)
export TOP_M7_ADJUSTMENT ?= 0
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/route_layers_done.tcl

# Finish
# The store SRAMs stay empty cells in the GDS, as the kit has no layout for
# them (the platform's GDS_ALLOW_EMPTY), and the partition's own GDS is merged.
export ADDITIONAL_GDS = $(VRF_GDS)
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_report_rc.tcl
