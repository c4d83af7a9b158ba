# wcs_vrf physical flow through placement, with its CI checks

FLOW_HOME ?= /opt/orfs/flow
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile

# The platform sets its own DONT_USE_CELLS, so DFFHQx4, the one flop with no scan
# twin, is barred from make's command line.
VRF_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
VRF_WORK = $(CURDIR)/build/wcs_vrf
VRF_VARIANT ?= base
VRF_RESULTS = $(VRF_WORK)/results/asap7/wcs_vrf
VRF_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/wcs_vrf/config.mk WORK_HOME=$(VRF_WORK) \
           DONT_USE_CELLS='$(VRF_DONT_USE)'

# Full flow
.PHONY: synth-vrf floorplan-vrf place-vrf report-place-vrf route-estimate-vrf ir-estimate-vrf
synth-vrf floorplan-vrf place-vrf: %-vrf:
	$(VRF_ORFS) NUM_CORES=8 FLOW_VARIANT=$(VRF_VARIANT) $*

report-place-vrf: place-vrf
	$(VRF_ORFS) NUM_CORES=8 FLOW_VARIANT=$(VRF_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/common/place_report.tcl \
	  RUN_LOG_NAME_STEM=place_report VRF_STAGE=3_place

# The router's full search is up to 50 extra iterations, which took half an hour
# on a congested placement. Ideas are judged at 10 (ROUTE_ITERATIONS=10).
ROUTE_ITERATIONS ?= 50
# Routes repeat exactly at a fixed thread count: 6 builds the release partition
# (trial layout treefinal12, release 1.0).
VRF_ROUTE_THREADS ?= 6

route-estimate-vrf: place-vrf
	$(VRF_ORFS) NUM_CORES=$(VRF_ROUTE_THREADS) FLOW_VARIANT=$(VRF_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/common/route_estimate.tcl \
	  RUN_LOG_NAME_STEM=route_estimate ROUTE_STAGE=3_place ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) \
	  ROUTE_PICTURE=$(VRF_WORK)/wcs_vrf_congestion.png ROUTE_PICTURE_RESOLUTION=0.6 \
	  ROUTE_PICTURE_LAYER=M6

ir-estimate-vrf: place-vrf
	$(VRF_ORFS) NUM_CORES=2 FLOW_VARIANT=$(VRF_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/common/ir_estimate.tcl \
	  RUN_LOG_NAME_STEM=ir_estimate

# Clock tree, timing repair after it and its report
# The hold margin is given here rather than in config.mk, because the
# floorplan stage passes it to its own repair too. 5 ps covers the 4 to 6 ps
# by which hold inside the partition reads worse in flat timing. On a trial
# copy of this tree, 10 ps took about 1,400 more delay cells than 5 ps.
VRF_HOLD_MARGIN ?= 5

.PHONY: cts-vrf
cts-vrf: place-vrf
	$(VRF_ORFS) NUM_CORES=8 FLOW_VARIANT=$(VRF_VARIANT) HOLD_SLACK_MARGIN=$(VRF_HOLD_MARGIN) cts

# Global and detailed route
# Global route repairs timing again, so it gets the same hold margin as the tree.
# Its hold repair takes the HB delay cells, which the platform bars with every
# *xp* cell: with BUFx2 alone it added 3,320 buffers in 14 minutes. The other
# *xp* cells stay barred.
# HB3 and HB4 stay barred: on the swap-in inputs an HB4xp67 with a long wire to
# its flop took 248 to 303 ps at SS for a hold fix of about 30 ps at FF, and
# broke setup by up to 113 ps (runs/wcs_vrf-clock-tree-1.rst).
VRF_ROUTE_DONT_USE = *x1p*_ASAP7* *xp33*_ASAP7* *xp25*_ASAP7* *xp5_ASAP7* *xp2_ASAP7* *xp75*_ASAP7* \
                     INVxp67* NAND2xp67* NOR2xp67* AOI31xp67* OAI31xp67* SDF* ICG* DFFHQx4_ASAP7* \
                     HB3xp67* HB4xp67*

.PHONY: route-vrf finish-vrf
route-vrf: cts-vrf
	$(VRF_ORFS) NUM_CORES=$(VRF_ROUTE_THREADS) FLOW_VARIANT=$(VRF_VARIANT) HOLD_SLACK_MARGIN=$(VRF_HOLD_MARGIN) \
	  DONT_USE_CELLS='$(VRF_ROUTE_DONT_USE)' route

# Repair on the routed partition, second route, fill, final report and GDS
# The first route is extracted and repaired in a session of its own, which
# writes the repaired cells with their global route and no detailed wires as
# the start of the variant final. The stock detailed route then runs there in
# a fresh session. Routing again in the session that had opened the routed
# database left thousands of corner-spacing and via-enclosure errors. The GDS
# merge's technology file is written in the variant itself: the first route's
# variant never reaches its GDS, so a clean checkout has none to copy.
VRF_FINAL_VARIANT ?= final
VRF_FINAL = $(VRF_RESULTS)/$(VRF_FINAL_VARIANT)
VRF_FINAL_DIRS = $(foreach kind,results logs reports objects,$(VRF_WORK)/$(kind)/asap7/wcs_vrf/$(VRF_FINAL_VARIANT))
# The cap on hold buffers is raised from 10% to 25% of the instances for the
# partition, whose hold repair at global route now follows the trunk's balance
# there and leaves more to this step. Setup repair keeps the existing buffers,
# as at the top: removing one merges the global routes of two nets, and on
# clock tree 5 that merge found no route segment at a pin (GRT-0703).
# Hold misses that the repair leaves on paths from the input ports are padded
# at their endpoints with these cells, smallest first (hold_pad.tcl), at both
# levels. A BUFx2 in front of a partition pin gives the pin's internal load
# a 224 ps edge against the 148 ps limit of the view (top route 7, 64 pins at
# SS); BUFx4f pads gain less hold for their setup, and on top route 8 three of
# them on each west input took 42.7 ps of setup from 280 endpoints, so the
# pads are BUFx2 and a padded partition pin gets one BUFx4f as its last cell,
# where setup allows (the top only; the partition has no block pins).
HOLD_PAD_CELLS = BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R
HOLD_PAD_BLOCK_CELL = BUFx4f_ASAP7_75t_L
# At the top, nets over 85% of the libraries' 320 ps slew limit on the
# extracted first route are buffered before the repair (slew_extracted.tcl),
# the same 15% that the repair itself keeps. In the partition that limit took
# 114 nets and left 35 pins over at sign-off against 7 (treefinal10 against
# treefinal9), so the partition buffers the nets over the limit and those of
# hold cells whose loads lie over 40 um away.
SLEW_EXTRACTED_LIMIT = 272
# A register clock pin at 72 ps at SS reads about 57 ps at TT (0.78 on
# treefinal7's worst pin), under sign-off's 60 ps.
VRF_CLOCK_LEAF_SLEW = 72
# Input paths are padded to 12 ps of hold, 7 ps over the repair's margin, to
# cover the 9 ps by which the west inputs read worse at FF after the second
# route (treefinal7).
VRF_HOLD_PAD_MARGIN = 12
# A net that the slew step gives one buffer at its driver takes a repeater
# halfway as well where its farthest load lies over 80 um away: on partition
# route 5 a BUFx4f there drove four AO22 gates 140 um away, which read 367.5 ps
# after the second route against 320 ps. Nets over 120 um long are buffered
# from 200 ps, as at the top (flow/common/slew_extracted.tcl).
VRF_SLEW_REPEAT = 80
VRF_SLEW_LONG = 120
VRF_SLEW_LONG_LIMIT = 200
VRF_FINAL_ORFS = $(VRF_ORFS) NUM_CORES=$(VRF_ROUTE_THREADS) FLOW_VARIANT=$(VRF_FINAL_VARIANT) \
                 HOLD_SLACK_MARGIN=$(VRF_HOLD_MARGIN) DONT_USE_CELLS='$(VRF_ROUTE_DONT_USE)' SKIP_BUFFER_REMOVAL=1 \
                 SLEW_MARGIN=15 SETUP_SLACK_MARGIN=10 ROUTE_REPAIR_HOLD_PAD_CELLS='$(HOLD_PAD_CELLS)' \
                 ROUTE_REPAIR_HOLD_PERCENT=25 ROUTE_REPAIR_HOLD_CELLS='HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_*' \
                 ROUTE_REPAIR_SDC=$(CURDIR)/constraints/wcs_vrf.func.sdc ROUTE_REPAIR_CLOCK_LEAF_SLEW=$(VRF_CLOCK_LEAF_SLEW) \
                 ROUTE_REPAIR_HOLD_PAD_MARGIN=$(VRF_HOLD_PAD_MARGIN) SLEW_EXTRACTED_HOLD_SPAN=40 \
                 SLEW_EXTRACTED_DRIVE_CELL=BUFx4f_ASAP7_75t_L SLEW_EXTRACTED_REPEAT=$(VRF_SLEW_REPEAT) \
                 SLEW_EXTRACTED_LONG=$(VRF_SLEW_LONG) SLEW_EXTRACTED_LONG_LIMIT=$(VRF_SLEW_LONG_LIMIT)

$(VRF_FINAL)/5_1_grt.odb: $(VRF_RESULTS)/$(VRF_VARIANT)/5_route.odb $(CURDIR)/flow/common/route_repair.tcl \
                          $(CURDIR)/flow/common/slew_extracted.tcl
	mkdir -p $(VRF_FINAL_DIRS)
	cp -rp $(VRF_WORK)/objects/asap7/wcs_vrf/$(VRF_VARIANT)/. $(VRF_WORK)/objects/asap7/wcs_vrf/$(VRF_FINAL_VARIANT)/
	cp $(VRF_RESULTS)/$(VRF_VARIANT)/5_2_route.odb $(VRF_FINAL)/5_0_first_route.odb
	cp $(VRF_RESULTS)/$(VRF_VARIANT)/5_1_grt.sdc $(VRF_FINAL)/5_0_first_route.sdc
	$(VRF_FINAL_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/route_repair.tcl RUN_LOG_NAME_STEM=5_0_route_repair

$(VRF_FINAL)/6_final.gds: $(VRF_FINAL)/5_1_grt.odb
	$(VRF_FINAL_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(VRF_FINAL_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-klayout_tech do-klayout do-gds-merged
	cp $(VRF_FINAL)/6_1_merged.gds $@

finish-vrf: route-vrf
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(VRF_FINAL)/6_final.gds

# Layout picture of the placed partition
# The GUI leaves out cells under about a pixel, so the view is drawn at 0.25 um a
# pixel and then shrunk.
.PHONY: picture-vrf
picture-vrf: place-vrf
	$(VRF_ORFS) NUM_CORES=1 FLOW_VARIANT=$(VRF_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/common/picture.tcl \
	  RUN_LOG_NAME_STEM=picture PICTURE_ODB=$(VRF_RESULTS)/$(VRF_VARIANT)/3_place.odb \
	  PICTURE_PNG=$(VRF_WORK)/wcs_vrf_place.png PICTURE_RESOLUTION=0.25
	convert $(VRF_WORK)/wcs_vrf_place.png -resize 70% -colors 16 $(VRF_WORK)/wcs_vrf_place.png

# Layout picture of the routed partition, on the final database that
# finish-vrf wrote
.PHONY: picture-vrf-routed
picture-vrf-routed:
	$(VRF_ORFS) NUM_CORES=1 FLOW_VARIANT=$(VRF_FINAL_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/common/picture.tcl \
	  RUN_LOG_NAME_STEM=picture_routed PICTURE_ODB=$(VRF_FINAL)/6_final.odb PICTURE_ROUTED=1 \
	  PICTURE_PNG=$(VRF_WORK)/wcs_vrf_routed.png PICTURE_RESOLUTION=0.25
	convert $(VRF_WORK)/wcs_vrf_routed.png -resize 70% -colors 32 $(VRF_WORK)/wcs_vrf_routed.png

# CI: through global placement, then hold the placed design to its constraints,
# macros and supplies. A constraint that names nothing shows only as an STA
# warning in the logs, so the last step turns those into a failure.
VRF_CI = $(VRF_ORFS) NUM_CORES=4 FLOW_VARIANT=ci
VRF_CI_LOGS = $(VRF_WORK)/logs/asap7/wcs_vrf/ci

.PHONY: ci-place-vrf
ci-place-vrf:
	$(VRF_CI) $(VRF_RESULTS)/ci/3_3_place_gp.odb
	$(VRF_CI) run RUN_SCRIPT=$(CURDIR)/flow/common/check_place.tcl RUN_LOG_NAME_STEM=check_func \
	  VRF_MODE_SDC=$(CURDIR)/constraints/wcs_vrf.func.sdc
	$(VRF_CI) run RUN_SCRIPT=$(CURDIR)/flow/common/check_place.tcl RUN_LOG_NAME_STEM=check_shift \
	  VRF_MODE_SDC=$(CURDIR)/constraints/wcs_vrf.shift.sdc
	@! grep -H -E "STA-[0-9]+\] [a-z ]+ '[^']+' not found|STA-[0-9]+\].* match(es|ed)? nothing" $(VRF_CI_LOGS)/*.log
	@echo "ci-place-vrf: clean"

# Floorplan and scan targets on the placed design
VRF_CHECK = $(VRF_ORFS) NUM_CORES=1 FLOW_VARIANT=$(VRF_VARIANT)
VRF_CHECK_LOGS = $(VRF_WORK)/logs/asap7/wcs_vrf/$(VRF_VARIANT)

.PHONY: check-floorplan-vrf check-floorplan-selftest
check-floorplan-vrf:
	$(VRF_CHECK) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# Each bad input must fail, and for its own reason.
check-floorplan-selftest:
	! $(VRF_CHECK) DESIGN_CONFIG=$(CURDIR)/tests/cases/check_floorplan_bad_layer.mk \
	  run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_bad_layer
	grep -q 'FAIL: MAX_ROUTING_LAYER is M7' $(VRF_CHECK_LOGS)/check_floorplan_bad_layer.log
	! $(VRF_CHECK) DESIGN_CONFIG=$(CURDIR)/tests/cases/check_floorplan_bad_pins.mk \
	  run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_bad_pins
	grep -q 'FAIL: pin layers are M4 M6 and M5' $(VRF_CHECK_LOGS)/check_floorplan_bad_pins.log
	$(VRF_CHECK) run RUN_SCRIPT=$(CURDIR)/tests/cases/check_floorplan_bad_macro.tcl RUN_LOG_NAME_STEM=bad_macro
	! $(VRF_CHECK) VRF_CHECK_ODB=$(VRF_WORK)/objects/asap7/wcs_vrf/$(VRF_VARIANT)/check_floorplan_bad_macro.odb \
	  run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_bad_macro
	grep -q 'FAIL: macro .* is R0, not MY' $(VRF_CHECK_LOGS)/check_floorplan_bad_macro.log
	@echo "check-floorplan-selftest: every bad input failed as expected"
