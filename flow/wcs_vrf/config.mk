# wcs_vrf partition, ORFS settings by stage

export PLATFORM = asap7
export DESIGN_NAME = wcs_vrf
export DESIGN_NICKNAME = wcs_vrf

VRF_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
VRF_ROOT := $(abspath $(VRF_FLOW_DIR)/../..)
FAKERAM = fakeram_256x128

# Sources
export VRF_RTL ?= $(sort $(wildcard $(VRF_ROOT)/rtl/vrf/*.sv))
export VERILOG_FILES = $(VRF_RTL) \
                       $(filter-out %/wcs_sram_256x256.sv,$(wildcard $(VRF_ROOT)/rtl/common/*.sv))
export SDC_FILE = $(VRF_ROOT)/constraints/wcs_vrf.func.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(FAKERAM).lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(FAKERAM).lib

# Corners: synthesis at the slow one, repair at both
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The typical corner is not repaired; the clock reports read it as sign-off does.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Floorplan, sizes in um
export VRF_UTILIZATION = 52
export VRF_OUTLINE_RATIO = 2.5
export VRF_CORE_MARGIN = 1.35

# A bank channel keeps 14 um of rows inside its keep-outs, since shorter rows
# beside a macro get no taps. The gap between pairs is exactly two keep-outs, so
# no sliver of row is left there.
export VRF_BANK_CHANNEL = 18
export VRF_BANK_GAP = 4

# Shares of the spare width west of bank 0 and of the spare height north of the
# macros
export VRF_WEST_SHARE = 0.4
export VRF_NORTH_SHARE = 0.55
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_PLACE_HALO = $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y)
export PRE_FLOORPLAN_TCL = $(VRF_FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(VRF_FLOW_DIR)/macros.tcl
export PDN_TCL = $(VRF_FLOW_DIR)/pdn.tcl

# Pins: issue and write-back west, operands east, the rest north
# The side pins stay on M4 alone. The top mirrors u_vrf2 and u_vrf3 about the x
# axis, and the M4 and M6 track offsets differ by a quarter pitch, so no copy
# that is mirrored can have both layers on track.
export VRF_WEST_PINS = issue_* wb_*
export VRF_EAST_PINS = op_*
export VRF_SIDE_LAYERS = M4
export VRF_NORTH_LAYER = M5
export IO_PLACER_H = $(VRF_SIDE_LAYERS)
export IO_PLACER_V = $(VRF_NORTH_LAYER)
export PRE_IO_PLACEMENT_TCL = $(VRF_FLOW_DIR)/pins.tcl

# Placement
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(VRF_ROOT)/flow/common/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL = $(VRF_ROOT)/flow/common/scan_enable.tcl
export POST_GLOBAL_PLACE_TCL = $(VRF_ROOT)/flow/common/supplies.tcl
export PRE_RESIZE_TCL = $(VRF_ROOT)/flow/common/scan_enable.tcl
export POST_RESIZE_TCL = $(VRF_ROOT)/flow/common/supplies.tcl
export POST_DETAIL_PLACE_TCL = $(VRF_ROOT)/flow/common/supplies.tcl
export VRF_SCAN_CHAINS = 8

# Clock tree
# clock_tree.tcl builds the whole tree from the floorplan before the tree
# builder runs: clock gates copied to each cluster of their registers, leaf
# buffers, taps and a balanced trunk to a root buffer at the clk pin. The tree
# builder is then pointed at the port's net, which has a single sink by then,
# so it adds nothing.
export CTS_ARGS = -clk_nets clk -apply_ndr none
export PRE_CTS_TCL = $(VRF_FLOW_DIR)/clock_tree.tcl
export POST_CTS_TCL = $(VRF_FLOW_DIR)/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export VRF_SDC = $(SDC_FILE)

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PRE_GLOBAL_ROUTE_TCL = $(VRF_FLOW_DIR)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(VRF_FLOW_DIR)/route_balance.tcl
export SKIP_INCREMENTAL_REPAIR = 1

