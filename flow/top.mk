# wcs_top physical flow to GDS, on the routed wcs_vrf partition's abstract

FLOW_HOME ?= /opt/orfs/flow
SIGNOFF ?= signoff
TOP_ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile

TOP_WORK ?= $(CURDIR)/build/wcs_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/wcs_top/base
TOP_ABSTRACT ?= $(TOP_WORK)/abstract

# The platform sets its own DONT_USE_CELLS, so DFFHQx4, the one flop with no scan
# twin, is barred from make's command line.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
TOP_CORES ?= 4
TOP_ROUTE_CORES ?= 8
TOP_ORFS = $(TOP_ORFS_MAKE) DESIGN_CONFIG=$(CURDIR)/flow/wcs_top/config.mk WORK_HOME=$(TOP_WORK) \
           FLOW_VARIANT=base NUM_CORES=$(TOP_CORES) DONT_USE_CELLS='$(TOP_DONT_USE)' VRF_ABSTRACT=$(TOP_ABSTRACT)

# Partition abstract
# The LEF and one timing view a corner, each view in a session of its own, from
# the routed partition and its extracted parasitics.
VRF_ABSTRACT_CONFIG ?= $(CURDIR)/flow/wcs_vrf/config.mk
VRF_ABSTRACT_ODB ?= $(CURDIR)/build/wcs_vrf/results/asap7/wcs_vrf/final/6_final.odb
VRF_ABSTRACT_SPEF ?= $(CURDIR)/build/wcs_vrf/results/asap7/wcs_vrf/final/6_final.spef
VRF_ABSTRACT_SDC ?= $(CURDIR)/constraints/wcs_vrf.func.sdc
VRF_ABSTRACT_RUN = $(TOP_ORFS_MAKE) DESIGN_CONFIG=$(VRF_ABSTRACT_CONFIG) WORK_HOME=$(TOP_WORK)/abstract-run \
                   NUM_CORES=4 run RUN_SCRIPT=$(CURDIR)/flow/wcs_top/abstract.tcl ABSTRACT_DIR=$(TOP_ABSTRACT) \
                   ABSTRACT_ODB=$(VRF_ABSTRACT_ODB) ABSTRACT_SPEF=$(VRF_ABSTRACT_SPEF) ABSTRACT_SDC=$(VRF_ABSTRACT_SDC) \
                   ABSTRACT_SUPPLY_PITCH=$(TOP_M7_PITCH) ABSTRACT_SUPPLY_CUTS='$(VRF_SUPPLY_CUTS)'
# The top's M7 straps (flow/wcs_top/pdn.tcl) run every 10.8 um for each net; over
# the partitions, whose x origin is 8.016 um, VDD straps stand at 1.164 um and
# VSS straps at 6.564 um (plus multiples of 10.8) in the partition's x. Each
# supply's strap pieces are cut under the other net's straps.
TOP_M7_PITCH = 10.8
VRF_SUPPLY_CUTS = VDD 6.564 VSS 1.164
TOP_VRF_VIEWS = $(TOP_ABSTRACT)/wcs_vrf.lef $(addprefix $(TOP_ABSTRACT)/wcs_vrf_,slow.lib typical.lib fast.lib)

.PHONY: abstract-vrf-top
abstract-vrf-top: $(TOP_VRF_VIEWS)

$(TOP_VRF_VIEWS) &: $(VRF_ABSTRACT_ODB) $(VRF_ABSTRACT_SPEF) $(VRF_ABSTRACT_SDC) $(CURDIR)/constraints/common.sdc \
                    $(CURDIR)/flow/wcs_top/abstract.tcl
	$(VRF_ABSTRACT_RUN) CORNER=WC ABSTRACT_CORNER=slow ABSTRACT_LEF=1 RUN_LOG_NAME_STEM=abstract_slow
	$(VRF_ABSTRACT_RUN) CORNER=TC ABSTRACT_CORNER=typical ABSTRACT_LEF=0 RUN_LOG_NAME_STEM=abstract_typical
	$(VRF_ABSTRACT_RUN) CORNER=BC ABSTRACT_CORNER=fast ABSTRACT_LEF=0 RUN_LOG_NAME_STEM=abstract_fast

# Top flow
.PHONY: synth-top floorplan-top place-top report-place-top
synth-top floorplan-top place-top: %-top: $(TOP_VRF_VIEWS)
	$(TOP_ORFS) $*

report-place-top: place-top
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/wcs_top/place_report.tcl RUN_LOG_NAME_STEM=place_report \
	  TOP_REPORT_STAGE=3_place

# Setup repair on the placed top, which the stock flow leaves to the clock tree stage
.PHONY: place-repair-top report-place-repair-top
place-repair-top: place-top
	$(TOP_ORFS) place_repair_timing

report-place-repair-top: place-repair-top
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/wcs_top/place_report.tcl RUN_LOG_NAME_STEM=place_repair_report \
	  TOP_REPORT_STAGE=3_6_place_repair_timing

# Clock tree, timing repair after it and its report
# The stock tree stage reads 3_place.odb, so the repaired placement is copied
# over it whenever it is newer. The hold margin is given here, because global
# route repairs again with it.
TOP_HOLD_MARGIN ?= 10
TOP_STAGE_ORFS = $(TOP_ORFS) HOLD_SLACK_MARGIN=$(TOP_HOLD_MARGIN)

.PHONY: cts-top
cts-top: place-repair-top
	if [ ! $(TOP_RESULTS)/3_place.odb -nt $(TOP_RESULTS)/3_6_place_repair_timing.odb ]; then \
	  cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.odb; fi
	$(TOP_STAGE_ORFS) cts

# Global route alone, to judge timing and overflow before detailed routing, then
# detailed route, fill cells, density fill, final report and GDS. The partition
# clock trims are set again on the global route, once for each new global route
# (clock_retrim.tcl rewrites 5_1_grt.odb).
TOP_ROUTE_ORFS = $(TOP_STAGE_ORFS) NUM_CORES=$(TOP_ROUTE_CORES)

.PHONY: grt-top route-top finish-top
grt-top: cts-top
	$(TOP_ROUTE_ORFS) grt
	if [ $(TOP_RESULTS)/5_1_grt.odb -nt $(TOP_RESULTS)/5_1_grt.retrimmed ]; then \
	  $(TOP_ROUTE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/wcs_top/clock_retrim.tcl RUN_LOG_NAME_STEM=5_1_clock_retrim && \
	  touch $(TOP_RESULTS)/5_1_grt.retrimmed; fi

route-top: grt-top
	$(TOP_ROUTE_ORFS) route

# Repair on the routed top, second route, fill, final report and GDS
# As in the partition: the first route is extracted and repaired in a session
# of its own (flow/common/route_repair.tcl), which writes the repaired cells
# with their global route and no detailed wires as the start of the variant
# final, and the stock detailed route runs there in a fresh session. The top's
# layer settings for global routing (M8 open at zero capacity, so that M7 stays
# free over the partitions) are set around the repair's incremental global
# route. Setup repair keeps the existing buffers: removing one merged two nets
# of which the incremental global route held only one (GRT-0013). The GDS
# merge's technology file is written in the variant itself.
# Input paths are padded to 15 ps of hold, 5 ps over the repair's margin:
# swap_cmd_simd into the command registers, left at the margin by the round,
# read -2.7 ps at FF after the second route (route 8's placement, final5).
TOP_HOLD_PAD_MARGIN = 15
# Setup is repaired to 15 ps of slack. The round sees its new and changed nets
# by the placement estimate, and every net is routed again after it: on top
# route 10 (M7 whole) five endpoints that the round left passing read 1.2 to
# 16.5 ps short after the second route.
TOP_SETUP_MARGIN ?= 15
# Registers whose clock pin reads over the partition's leaf slew at SS on the
# first route are moved to within 10 um of their leaf driver. On top route 13
# the tree builder left the ring reset synchronizer's two flops 77 um from
# their BUFx12, and sign-off read 90.2 ps at TT against 60 ps.
TOP_CLOCK_SINK_SLEW ?= $(VRF_CLOCK_LEAF_SLEW)
# Nets that the round buffers for slew with a lone strong buffer at the
# driver take a repeater halfway where their farthest load lies over 120 um
# away, as in the ECO's round: on top route 13 such a BUFx12f drove five
# gates 174 um away, which read 317.1 ps after the second route and 320.1 ps
# before its threshold swaps. Nets over 120 um long are buffered from 200 ps
# on the extracted first route, since the second route took their edges up
# to 1.46 times (flow/common/slew_extracted.tcl).
TOP_SLEW_REPEAT ?= 120
TOP_SLEW_LONG ?= 120
TOP_SLEW_LONG_LIMIT ?= 200
TOP_FINAL_VARIANT ?= final
TOP_FINAL = $(TOP_WORK)/results/asap7/wcs_top/$(TOP_FINAL_VARIANT)
TOP_FINAL_DIRS = $(foreach kind,results logs reports objects,$(TOP_WORK)/$(kind)/asap7/wcs_top/$(TOP_FINAL_VARIANT))
TOP_FINAL_ORFS = $(TOP_ROUTE_ORFS) FLOW_VARIANT=$(TOP_FINAL_VARIANT) \
                 ROUTE_REPAIR_PRE_TCL=$(CURDIR)/flow/wcs_top/route_layers.tcl \
                 ROUTE_REPAIR_POST_TCL=$(CURDIR)/flow/wcs_top/route_layers_done.tcl \
                 ROUTE_REPAIR_CLOCK_TCL=$(CURDIR)/flow/wcs_top/route_clock_trim.tcl \
                 ROUTE_REPAIR_SDC=$(CURDIR)/constraints/wcs_top.func.sdc \
                 ROUTE_REPAIR_HOLD_PAD_CELLS='$(HOLD_PAD_CELLS)' \
                 ROUTE_REPAIR_HOLD_PAD_BLOCK_CELL=$(HOLD_PAD_BLOCK_CELL) SLEW_EXTRACTED_LIMIT=$(SLEW_EXTRACTED_LIMIT) \
                 ROUTE_REPAIR_HOLD_PAD_MARGIN=$(TOP_HOLD_PAD_MARGIN) SETUP_SLACK_MARGIN=$(TOP_SETUP_MARGIN) \
                 ROUTE_REPAIR_CLOCK_SINK_SLEW=$(TOP_CLOCK_SINK_SLEW) ROUTE_REPAIR_CLOCK_SINK_REACH=10 \
                 SLEW_EXTRACTED_REPEAT=$(TOP_SLEW_REPEAT) SLEW_EXTRACTED_LONG=$(TOP_SLEW_LONG) \
                 SLEW_EXTRACTED_LONG_LIMIT=$(TOP_SLEW_LONG_LIMIT) SKIP_BUFFER_REMOVAL=1

$(TOP_FINAL)/5_1_grt.odb: $(TOP_RESULTS)/5_route.odb $(CURDIR)/flow/common/route_repair.tcl $(CURDIR)/flow/common/slew_extracted.tcl
	mkdir -p $(TOP_FINAL_DIRS)
	cp -rp $(TOP_WORK)/objects/asap7/wcs_top/base/. $(TOP_WORK)/objects/asap7/wcs_top/$(TOP_FINAL_VARIANT)/
	cp $(TOP_RESULTS)/5_2_route.odb $(TOP_FINAL)/5_0_first_route.odb
	cp $(TOP_RESULTS)/5_1_grt.sdc $(TOP_FINAL)/5_0_first_route.sdc
	$(TOP_FINAL_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/route_repair.tcl RUN_LOG_NAME_STEM=5_0_route_repair

# Threshold swaps on the second route, which change no wire
# (flow/common/route_vt.tcl), as in the top's ECO. Top route 12 came out of
# its second route with the drain data of u_vrf3 into store bank 0 at
# -6.9 ps and one repair buffer's input at 320.02 ps against 320, and its
# flat timing read -3.7 ps of hold at FF on west write-back inputs where the
# partition's view read +4.5 ps, so paths into partition pins are slowed to
# 12 ps of hold by the view.
TOP_VT_SETUP_MARGIN ?= 8
TOP_VT_HOLD_MARGIN ?= 5
TOP_VT_PIN_HOLD_MARGIN ?= 12
# Margin kept for the kit-update ECO: paths into the store SRAMs and the swap
# controller's registers are swapped to 50 and 90 ps more setup than the rest
# (flow/common/route_vt.tcl). On top route 13 the ECO's replacement and raised
# capacitance took up to 58 and 93 ps from them, and its first repair spent 328
# threshold swaps and still missed by 33 ps.
TOP_VT_ECO_MARGIN ?= u_swap_store.bank*.macro*.u_sram.u_macro 50 u_swap_ctrl.* 90

$(TOP_FINAL)/6_final.gds: $(TOP_FINAL)/5_1_grt.odb $(CURDIR)/flow/common/route_vt.tcl
	$(TOP_FINAL_ORFS) do-5_2_route
	mv $(TOP_FINAL)/5_2_route.odb $(TOP_FINAL)/5_2_route_round.odb
	$(TOP_FINAL_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/route_vt.tcl RUN_LOG_NAME_STEM=5_2_route_vt \
	  ROUTE_VT_SETUP_MARGIN=$(TOP_VT_SETUP_MARGIN) ROUTE_VT_HOLD_MARGIN=$(TOP_VT_HOLD_MARGIN) \
	  ROUTE_VT_PIN_HOLD_MARGIN=$(TOP_VT_PIN_HOLD_MARGIN) ROUTE_VT_ECO_MARGIN='$(TOP_VT_ECO_MARGIN)' \
	  ROUTE_VT_SDC=$(CURDIR)/constraints/wcs_top.func.sdc
	$(TOP_FINAL_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	$(TOP_FINAL_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-klayout_tech do-klayout do-gds-merged
	cp $(TOP_FINAL)/6_1_merged.gds $@

finish-top: route-top
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(TOP_FINAL)/6_final.gds

# Clock arrivals and slack at each corner, on the global route and on the
# extracted final layout
TOP_STAGE_REPORT = $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/wcs_top/stage_report.tcl

.PHONY: report-grt-top report-final-top
report-grt-top: grt-top
	$(TOP_STAGE_REPORT) RUN_LOG_NAME_STEM=grt_report TOP_REPORT_STAGE=5_1_grt TOP_REPORT_PARASITICS=global_routing

report-final-top: finish-top
	$(TOP_STAGE_REPORT) FLOW_VARIANT=$(TOP_FINAL_VARIANT) RUN_LOG_NAME_STEM=final_report TOP_REPORT_STAGE=6_final \
	  TOP_REPORT_PARASITICS=$(TOP_FINAL)/6_final.spef

# The clock tree stage reads the partition's insertion delay from its timing
# view. A view written with an ideal clock has no clock tree paths and must stop
# the stage.
TOP_VIEW_TCL = source $(CURDIR)/flow/wcs_top/clock_procs.tcl; \
               if {[catch {puts [top_view_insertion $(1)]} message]} {puts stderr $$message; exit 1}

.PHONY: view-insertion-selftest-top
view-insertion-selftest-top:
	echo '$(call TOP_VIEW_TCL,$(TOP_ABSTRACT)/wcs_vrf_slow.lib)' | tclsh
	! echo '$(call TOP_VIEW_TCL,$(CURDIR)/tests/cases/top_view_ideal_clock.lib)' | tclsh \
	  2> $(TOP_WORK)/view_insertion_selftest.log
	grep -q 'top_view_ideal_clock.lib has no min and max clock tree path on clk' $(TOP_WORK)/view_insertion_selftest.log
	@echo "view-insertion-selftest-top: the view without clock tree paths failed as expected"

# Global route of the repaired placement, with its congestion map
.PHONY: route-estimate-top
route-estimate-top: $(TOP_RESULTS)/3_6_place_repair_timing.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/route_estimate.tcl RUN_LOG_NAME_STEM=route_estimate \
	  ROUTE_STAGE=3_6_place_repair_timing ROUTE_ITERATIONS=50 \
	  ROUTE_PICTURE=$(TOP_WORK)/wcs_top_congestion.png ROUTE_PICTURE_RESOLUTION=1.5 \
	  ROUTE_PICTURE_LAYER=M7

# Layout picture of the placed top
# The GUI leaves out cells under about a pixel, so the view is drawn at 0.25 um a
# pixel and then shrunk.
.PHONY: picture-top
picture-top: place-top
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/picture.tcl RUN_LOG_NAME_STEM=picture \
	  PICTURE_ODB=$(TOP_RESULTS)/3_place.odb PICTURE_PNG=$(TOP_WORK)/wcs_top_place.png PICTURE_RESOLUTION=0.25
	convert $(TOP_WORK)/wcs_top_place.png -resize 30% -colors 16 $(TOP_WORK)/wcs_top_place.png

# Layout picture of the routed top, on the final database that finish-top wrote
.PHONY: picture-top-routed
picture-top-routed:
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_FINAL_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/common/picture.tcl \
	  RUN_LOG_NAME_STEM=picture_routed PICTURE_ODB=$(TOP_FINAL)/6_final.odb PICTURE_ROUTED=1 \
	  PICTURE_PNG=$(TOP_WORK)/wcs_top_routed.png PICTURE_RESOLUTION=0.25
	convert $(TOP_WORK)/wcs_top_routed.png -resize 30% -colors 32 $(TOP_WORK)/wcs_top_routed.png

# Supply feed points under the bump array, for the sign-off configuration
.PHONY: power-sources-top
power-sources-top: floorplan-top
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/wcs_top/power_sources.tcl RUN_LOG_NAME_STEM=power_sources \
	  POWER_SOURCES_OUT=$(CURDIR)/flow/wcs_top/power_sources.toml

# CI: the top's constraints in every mode, on its synthesized netlist
TOP_EARLY_INPUT ?= $(TOP_RESULTS)/1_2_yosys.v

.PHONY: ci-early-top
ci-early-top: synth-top
	$(SIGNOFF) run signoff/wcs_top.toml --early $(TOP_EARLY_INPUT)
