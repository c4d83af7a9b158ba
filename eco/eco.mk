# Kit-update ECO of wcs_vrf and wcs_top, run as stages on the routed frozen databases

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
ECO_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
ECO_DIR := $(patsubst %/,%,$(dir $(ECO_MK)))

ECO_VRF_FROZEN ?= $(CURDIR)/build/wcs_vrf/results/asap7/wcs_vrf/final/6_final.odb
ECO_VRF_FROZEN_SDC ?= $(basename $(ECO_VRF_FROZEN)).sdc
ECO_WORK ?= $(CURDIR)/build/eco/wcs_vrf
ECO_VARIANT ?= margin
ECO_FIRST = $(ECO_WORK)/results/asap7/wcs_vrf/$(ECO_VARIANT)
ECO_FINAL_VARIANT ?= final
ECO_RESULTS = $(ECO_WORK)/results/asap7/wcs_vrf/$(ECO_FINAL_VARIANT)
ECO_PLATFORM ?= $(CURDIR)/build/kit/asap7
ECO_THREADS ?= 4

# The banned masters come from the kit update's own list. Make's command line
# replaces the platform's DONT_USE_CELLS, so they are barred here as well as by
# the Liberty mark.
ECO_BANNED := $(shell echo 'source $(CURDIR)/flow/kit/kit_changes.tcl; puts $$banned_masters' | tclsh)
ECO_DONT_USE = $(VRF_ROUTE_DONT_USE) $(addsuffix _ASAP7_75t_*,$(ECO_BANNED))
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/wcs_vrf/config.mk \
           WORK_HOME=$(ECO_WORK) PLATFORM_DIR=$(ECO_PLATFORM) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ECO_THREADS) \
           HOLD_SLACK_MARGIN=$(VRF_HOLD_MARGIN) DONT_USE_CELLS='$(ECO_DONT_USE)'
ECO_RUN = $(ECO_ORFS) run

# Stages
.PHONY: eco-vrf-read eco-vrf-replace eco-vrf-repair eco-vrf-route eco-vrf-final eco-vrf
eco-vrf-read: $(ECO_FIRST)/1_eco_read.odb
eco-vrf-replace: $(ECO_FIRST)/2_eco_replace.odb
eco-vrf-repair: $(ECO_FIRST)/5_1_grt.odb
eco-vrf-route: $(ECO_FIRST)/6_final.gds
eco-vrf-final: $(ECO_RESULTS)/6_final.gds

eco-vrf: eco-vrf-views
	$(MAKE) --no-print-directory -f $(ECO_MK) eco-check

$(ECO_FIRST)/1_eco_read.odb: $(ECO_VRF_FROZEN) $(ECO_DIR)/eco_read.tcl $(ECO_DIR)/eco_common.tcl \
                               | $(ECO_PLATFORM)/config.mk
	mkdir -p $(ECO_FIRST)
	cp $(ECO_VRF_FROZEN) $(ECO_FIRST)/1_eco_frozen.odb
	cp $(ECO_VRF_FROZEN_SDC) $(ECO_FIRST)/1_eco_frozen.sdc
	$(ECO_RUN) RUN_SCRIPT=$(ECO_DIR)/eco_read.tcl RUN_LOG_NAME_STEM=1_eco_read

$(ECO_FIRST)/2_eco_replace.odb: $(ECO_FIRST)/1_eco_read.odb $(ECO_DIR)/eco_replace.tcl $(ECO_DIR)/eco_common.tcl
	$(ECO_RUN) RUN_SCRIPT=$(ECO_DIR)/eco_replace.tcl RUN_LOG_NAME_STEM=2_eco_replace

# The repair writes the start of the stock route stages: cells with their
# global route, and no wires. Its buffer shares are percentages of all
# instances, taps included. Setup is repaired to 30 ps of slack, because the
# repaired nets, estimated from placement, came out about 33 ps slower once
# routed and extracted.
ECO_SETUP_BUFFER_PERCENT ?= 1
ECO_HOLD_BUFFER_PERCENT ?= 1
ECO_SETUP_MARGIN ?= 30

$(ECO_FIRST)/5_1_grt.odb: $(ECO_FIRST)/2_eco_replace.odb $(ECO_DIR)/eco_repair.tcl $(ECO_DIR)/eco_common.tcl
	$(ECO_RUN) RUN_SCRIPT=$(ECO_DIR)/eco_repair.tcl RUN_LOG_NAME_STEM=3_eco_repair \
	  ECO_SETUP_BUFFER_PERCENT=$(ECO_SETUP_BUFFER_PERCENT) ECO_HOLD_BUFFER_PERCENT=$(ECO_HOLD_BUFFER_PERCENT) \
	  SETUP_SLACK_MARGIN=$(ECO_SETUP_MARGIN)

$(ECO_FIRST)/6_final.gds: $(ECO_FIRST)/5_1_grt.odb
	$(ECO_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(ECO_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-klayout_tech do-klayout do-gds-merged
	cp $(ECO_FIRST)/6_1_merged.gds $@

# Repair round on the routed ECO
# The repair above sees the nets by the placement estimate. On the release 1.0
# partition the routed ECO then read 7.4 ps short of setup on the request
# fanout and had 5 slew pins over the limit at SS. As in the frozen flow, the
# routed ECO is extracted with the updated rules and repaired in a session of
# its own, and the stock detailed route lays every net again. The clock tree
# is frozen, so its leaves keep their cells, and a register behind a slow leaf
# is moved toward its driver instead (clock_leaf_size.tcl). The buffer shares
# stay small for the 5% budget of changed instances.
ECO_FINAL_DIRS = $(foreach kind,results logs reports objects,$(ECO_WORK)/$(kind)/asap7/wcs_vrf/$(ECO_FINAL_VARIANT))
ECO_FINAL_ORFS = $(ECO_ORFS) FLOW_VARIANT=$(ECO_FINAL_VARIANT) SKIP_BUFFER_REMOVAL=1 SLEW_MARGIN=15 \
                 SETUP_SLACK_MARGIN=10 ROUTE_REPAIR_SETUP_PERCENT=0.5 ROUTE_REPAIR_HOLD_PERCENT=0.5 \
                 ROUTE_REPAIR_HOLD_CELLS='HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_*' \
                 ROUTE_REPAIR_SDC=$(CURDIR)/constraints/wcs_vrf.func.sdc SLEW_EXTRACTED_DRIVE_CELL=BUFx4f_ASAP7_75t_L \
                 ROUTE_REPAIR_CLOCK_SINK_SLEW=$(VRF_CLOCK_LEAF_SLEW) ROUTE_REPAIR_CLOCK_SINK_REACH=10 \
                 SLEW_EXTRACTED_REPEAT=$(VRF_SLEW_REPEAT)

$(ECO_RESULTS)/5_1_grt.odb: $(ECO_FIRST)/6_final.gds $(CURDIR)/flow/common/route_repair.tcl
	mkdir -p $(ECO_FINAL_DIRS)
	cp -rp $(ECO_WORK)/objects/asap7/wcs_vrf/$(ECO_VARIANT)/. $(ECO_WORK)/objects/asap7/wcs_vrf/$(ECO_FINAL_VARIANT)/
	cp $(ECO_FIRST)/5_2_route.odb $(ECO_RESULTS)/5_0_first_route.odb
	cp $(ECO_FIRST)/5_1_grt.sdc $(ECO_RESULTS)/5_0_first_route.sdc
	$(ECO_FINAL_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/route_repair.tcl RUN_LOG_NAME_STEM=5_0_route_repair

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/5_1_grt.odb
	$(ECO_FINAL_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(ECO_FINAL_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-klayout_tech do-klayout do-gds-merged
	cp $(ECO_RESULTS)/6_1_merged.gds $@

# Hand-off views of the ECO result: LEF and one Liberty view a corner from the
# top's abstract rule, the netlist, and the parasitics. The kit's extraction
# rules hold one corner, so each corner's SPEF is the final report's own.
ECO_VIEWS = $(ECO_WORK)/views/$(ECO_FINAL_VARIANT)
ECO_CORNERS = slow typical fast

.PHONY: eco-vrf-views
eco-vrf-views: $(ECO_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory -f $(CURDIR)/Makefile abstract-vrf-top PLATFORM_DIR=$(ECO_PLATFORM) \
	  TOP_WORK=$(ECO_VIEWS)/work TOP_ABSTRACT=$(ECO_VIEWS) \
	  VRF_ABSTRACT_ODB=$(ECO_RESULTS)/6_final.odb VRF_ABSTRACT_SPEF=$(ECO_RESULTS)/6_final.spef
	cp $(ECO_RESULTS)/6_final.v $(ECO_VIEWS)/wcs_vrf.v
	for corner in $(ECO_CORNERS); do ln -sf $(ECO_RESULTS)/6_final.spef $(ECO_VIEWS)/wcs_vrf_$$corner.spef; done
	ls -l $(ECO_VIEWS)

# Own check: no banned cell left and at most 5% of instances changed, counted
# as the plan defines it; then the project's count of changes, which also
# holds every macro and port in place
ECO_VRF_RESULT ?= $(ECO_RESULTS)/6_final.odb
ECO_CHECK_LOGS ?= $(ECO_WORK)/checks
ECO_OPENROAD = openroad -no_splash -threads $(ECO_THREADS) -exit

.PHONY: eco-check eco-check-selftest
eco-check:
	mkdir -p $(ECO_CHECK_LOGS)
	set -o pipefail; FROZEN_ODB=$(abspath $(ECO_VRF_FROZEN)) ECO_ODB=$(abspath $(ECO_VRF_RESULT)) \
	  $(ECO_OPENROAD) $(ECO_DIR)/eco_check.tcl 2>&1 | tee $(ECO_CHECK_LOGS)/eco_check.log
	$(MAKE) --no-print-directory -f $(CURDIR)/scripts/checks.mk count-changes FROZEN_ODB=$(ECO_VRF_FROZEN) \
	  ECO_ODB=$(ECO_VRF_RESULT) CHECKS_LOGS=$(ECO_CHECK_LOGS)

# The frozen database itself still holds the banned cells, and a copy of it
# with every 15th cell moved has changed too much. Each must fail for its own
# reason.
ECO_BAD = $(ECO_WORK)/selftest

eco-check-selftest:
	mkdir -p $(ECO_BAD)
	! $(MAKE) --no-print-directory -f $(ECO_MK) eco-check ECO_VRF_RESULT=$(ECO_VRF_FROZEN) \
	  ECO_CHECK_LOGS=$(ECO_BAD)/banned
	grep -q 'FAIL: [0-9]* XOR2x2_ASAP7_75t_R left' $(ECO_BAD)/banned/eco_check.log
	grep -q 'eco_check: 0 changed, 0.00%' $(ECO_BAD)/banned/eco_check.log
	BAD_SOURCE=$(ECO_VRF_FROZEN) BAD_OUTPUT=$(ECO_BAD)/moved.odb $(ECO_OPENROAD) $(CURDIR)/tests/cases/eco_bad_moves.tcl
	! $(MAKE) --no-print-directory -f $(ECO_MK) eco-check ECO_VRF_RESULT=$(ECO_BAD)/moved.odb \
	  ECO_CHECK_LOGS=$(ECO_BAD)/moved
	grep -q 'FAIL: [0-9.]*% of instances changed, over 5%' $(ECO_BAD)/moved/eco_check.log
	@echo "eco-check-selftest: every bad input failed as expected"

# Kit-update ECO of wcs_top
# The top is read with the views of the partition's ECO, and its GDS takes the
# partition's ECO layout, so the partition's ECO and its views come first. A
# trial can point both at other views and layout.
ECO_TOP_FROZEN ?= $(CURDIR)/build/wcs_top/results/asap7/wcs_top/final/6_final.odb
ECO_TOP_FROZEN_SDC ?= $(basename $(ECO_TOP_FROZEN)).sdc
ECO_TOP_VIEWS ?= $(ECO_VIEWS)
ECO_TOP_VRF_GDS ?= $(ECO_RESULTS)/6_final.gds
ECO_TOP_WORK ?= $(CURDIR)/build/eco/wcs_top
ECO_TOP_VARIANT ?= eco
ECO_TOP_FIRST = $(ECO_TOP_WORK)/results/asap7/wcs_top/$(ECO_TOP_VARIANT)
ECO_TOP_FINAL_VARIANT ?= final
ECO_TOP_RESULTS = $(ECO_TOP_WORK)/results/asap7/wcs_top/$(ECO_TOP_FINAL_VARIANT)

# The top's ECO routes at the frozen top's thread count, since the router's
# result follows it.
ECO_TOP_THREADS ?= $(TOP_ROUTE_CORES)
ECO_TOP_DONT_USE = $(TOP_DONT_USE) $(addsuffix _ASAP7_75t_*,$(ECO_BANNED))
ECO_TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/wcs_top/config.mk \
               WORK_HOME=$(ECO_TOP_WORK) PLATFORM_DIR=$(ECO_PLATFORM) FLOW_VARIANT=$(ECO_TOP_VARIANT) \
               NUM_CORES=$(ECO_TOP_THREADS) HOLD_SLACK_MARGIN=$(TOP_HOLD_MARGIN) DONT_USE_CELLS='$(ECO_TOP_DONT_USE)' \
               VRF_ABSTRACT=$(ECO_TOP_VIEWS) VRF_GDS=$(ECO_TOP_VRF_GDS)
ECO_TOP_RUN = $(ECO_TOP_ORFS) run

# Top stages
.PHONY: eco-top-read eco-top-replace eco-top-repair eco-top-route eco-top-final eco-top
eco-top-read: $(ECO_TOP_FIRST)/1_eco_read.odb
eco-top-replace: $(ECO_TOP_FIRST)/2_eco_replace.odb
eco-top-repair: $(ECO_TOP_FIRST)/5_1_grt.odb
eco-top-route: $(ECO_TOP_FIRST)/6_final.gds
eco-top-final: $(ECO_TOP_RESULTS)/6_final.gds

eco-top: eco-top-final
	$(MAKE) --no-print-directory -f $(ECO_MK) eco-top-check

# The read stage is the partition's own script. The partition's views and
# layout are only required to exist: as prerequisites, a trial that points them
# at a flow's results would pull in that flow's rules.
$(ECO_TOP_FIRST)/1_eco_read.odb: $(ECO_TOP_FROZEN) $(ECO_DIR)/eco_read.tcl $(ECO_DIR)/eco_common.tcl \
                                   | $(ECO_PLATFORM)/config.mk
	ls $(ECO_TOP_VIEWS)/wcs_vrf.lef $(ECO_CORNERS:%=$(ECO_TOP_VIEWS)/wcs_vrf_%.lib) $(ECO_TOP_VRF_GDS) > /dev/null
	mkdir -p $(ECO_TOP_FIRST)
	cp $(ECO_TOP_FROZEN) $(ECO_TOP_FIRST)/1_eco_frozen.odb
	cp $(ECO_TOP_FROZEN_SDC) $(ECO_TOP_FIRST)/1_eco_frozen.sdc
	$(ECO_TOP_RUN) RUN_SCRIPT=$(ECO_DIR)/eco_read.tcl RUN_LOG_NAME_STEM=1_eco_read

# Complements by timing (eco/eco_top_replace.tcl). An XOR2 or XNOR2 with
# under 120 ps of setup slack takes the two gates without complements unless
# both inputs have an existing complement in time: a complement through an
# inverter at the end of a loaded context table lookup branch cost a path up
# to 168 ps on the top ECO's first route, where the paths through those
# comparators had about 100 ps. A complement is in time if it comes later
# than its input by at most the cell's slack less 60 ps, kept for the new
# gate and the routes after it, with 12 ps over the driver's strength for each
# new load (an INVx1 with 10 loads took 132 ps on the first route), and an
# existing complement net takes at most 8 new loads. Other complements come from an inverter of our own, an INVx3
# beside the buffer that drives the net or else an INVx1 beside the cell, taken
# as 40 ps after its input and shared by up to 16 new gates.
ECO_TOP_COMPLEMENT_SLACK ?= 120
ECO_TOP_COMPLEMENT_KEEP ?= 60
ECO_TOP_COMPLEMENT_LOADS ?= 8
ECO_TOP_COMPLEMENT_LOAD_DELAY ?= 12
ECO_TOP_COMPLEMENT_SOURCE_CELL ?= INVx3_ASAP7_75t_L
ECO_TOP_COMPLEMENT_SOURCE_DELAY ?= 40
ECO_TOP_COMPLEMENT_SOURCE_LOADS ?= 16

$(ECO_TOP_FIRST)/2_eco_replace.odb: $(ECO_TOP_FIRST)/1_eco_read.odb $(ECO_DIR)/eco_top_replace.tcl \
                                      $(ECO_DIR)/eco_common.tcl
	$(ECO_TOP_RUN) RUN_SCRIPT=$(ECO_DIR)/eco_top_replace.tcl RUN_LOG_NAME_STEM=2_eco_replace \
	  ECO_COMPLEMENT_SLACK=$(ECO_TOP_COMPLEMENT_SLACK) ECO_COMPLEMENT_KEEP=$(ECO_TOP_COMPLEMENT_KEEP) \
	  ECO_COMPLEMENT_LOADS=$(ECO_TOP_COMPLEMENT_LOADS) ECO_COMPLEMENT_LOAD_DELAY=$(ECO_TOP_COMPLEMENT_LOAD_DELAY) \
	  ECO_COMPLEMENT_SOURCE_CELL=$(ECO_TOP_COMPLEMENT_SOURCE_CELL) \
	  ECO_COMPLEMENT_SOURCE_DELAY=$(ECO_TOP_COMPLEMENT_SOURCE_DELAY) ECO_COMPLEMENT_SOURCE_LOADS=$(ECO_TOP_COMPLEMENT_SOURCE_LOADS)

# The replacement alone takes over 3% of the top's instances, so the repair
# gets what is left of the 5%: a share of all instances (taps included) for
# buffers in each of setup and hold, and setup repair on every failing
# endpoint, without the resizer's last-gasp pass. The frozen top keeps extra
# setup margin where the replacement and the raised capacitance hit hardest
# (TOP_VT_ECO_MARGIN), so few endpoints fail here. The changes are counted
# before the route, and a repaired database over the limit is set aside.
ECO_TOP_SETUP_BUFFER_PERCENT ?= 0.5
ECO_TOP_HOLD_BUFFER_PERCENT ?= 0.15
ECO_TOP_SETUP_ENDPOINTS ?= 100
ECO_TOP_SETUP_MARGIN ?= 0

$(ECO_TOP_FIRST)/5_1_grt.odb: $(ECO_TOP_FIRST)/2_eco_replace.odb $(ECO_DIR)/eco_top_repair.tcl \
                                $(ECO_DIR)/eco_common.tcl $(CURDIR)/flow/wcs_top/route_layers.tcl \
                                $(CURDIR)/flow/wcs_top/route_layers_done.tcl
	$(ECO_TOP_RUN) RUN_SCRIPT=$(ECO_DIR)/eco_top_repair.tcl RUN_LOG_NAME_STEM=3_eco_repair \
	  ECO_SETUP_BUFFER_PERCENT=$(ECO_TOP_SETUP_BUFFER_PERCENT) ECO_HOLD_BUFFER_PERCENT=$(ECO_TOP_HOLD_BUFFER_PERCENT) \
	  TNS_END_PERCENT=$(ECO_TOP_SETUP_ENDPOINTS) SKIP_LAST_GASP=1 SETUP_SLACK_MARGIN=$(ECO_TOP_SETUP_MARGIN) \
	  || { rm -f $@; exit 1; }
	$(MAKE) --no-print-directory -f $(ECO_MK) eco-top-check ECO_TOP_RESULT=$@ \
	  ECO_TOP_CHECK_LOGS=$(ECO_TOP_WORK)/checks/$(ECO_TOP_VARIANT)-repair || { mv $@ $(basename $@)-over.odb; exit 1; }

$(ECO_TOP_FIRST)/6_final.gds: $(ECO_TOP_FIRST)/5_1_grt.odb
	$(ECO_TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(ECO_TOP_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-klayout_tech do-klayout do-gds-merged
	cp $(ECO_TOP_FIRST)/6_1_merged.gds $@

# Repair round on the routed top ECO, as in the partition's ECO and the frozen
# top: extracted with the updated rules, repaired in a session of its own with
# the top's layer settings around the incremental global route and the hold
# pads on input paths, and routed again. The clock tree is frozen, so the
# clock trims of the frozen round are not set again. What is left of the 5%
# after the first repair bounds the buffer shares, and the changes are counted
# again before the route.
ECO_TOP_FINAL_SETUP_PERCENT ?= 0.2
ECO_TOP_FINAL_HOLD_PERCENT ?= 0.2
# A buffer at each partition output pin whose first net runs over 40 um and
# whose setup slack on the first route is under 40 ps, and at each logic
# cell on a setup path under the round's 15 ps margin whose first net runs
# over 40 um (flow/common/pin_buffer.tcl): on top ECO 3 the second route
# lengthened one partition pin's net by 11 fF and cost its path 51 ps.
ECO_TOP_PIN_BUFFER_CELL ?= BUFx12f_ASAP7_75t_SL
ECO_TOP_PIN_BUFFER_SPAN ?= 40
ECO_TOP_PIN_BUFFER_MARGIN ?= 40
ECO_TOP_PIN_BUFFER_CELL_MARGIN ?= 15
# A net that the round buffers for slew with a lone strong buffer at its
# driver takes a repeater halfway too where its farthest load lies over
# 120 um away (flow/common/slew_extracted.tcl).
ECO_TOP_SLEW_REPEAT ?= 120
# Repeaters halfway on the long two-pin buffer nets of setup paths under the
# margin, at most ECO_TOP_PIN_BUFFER_MIDPOINT_MAX of them. Off (empty): trial
# 4d with 100 um moved the worst endpoint to another bit and spent the budget
# to 4.98% (runs/wcs_top-eco-4.rst).
ECO_TOP_PIN_BUFFER_MIDPOINT ?=
ECO_TOP_PIN_BUFFER_MIDPOINT_MAX ?= 25
# Registers whose clock pin reads over the partition's leaf slew at SS are
# moved to within 10 um of their leaf driver, since the ECO keeps the tree. On
# top route 13 the ring reset synchronizer's two flops lay 77 um from their
# BUFx12 and read 90.2 ps at TT against 60 ps.
ECO_TOP_CLOCK_SINK_SLEW ?= $(VRF_CLOCK_LEAF_SLEW)
# Input paths are padded to 10 ps of hold, the round's own hold margin, not
# to the frozen round's 15 ps. The frozen top's round padded every input path
# under 15 ps, and its second route left them at +9.6 ps and more; padding them
# to 15 ps again put two cells (a delay cell and a partition pin's drive) on
# each of 225 partition pins, 450 cells, most of the change budget that the
# replacement leaves. Under 10 ps they are about 40.
ECO_TOP_HOLD_PAD_MARGIN ?= 10
# Nets are buffered for slew before the round's repair from 300 ps as
# extracted (94% of the libraries' 320 ps), not from the frozen round's
# 272 ps: with the updated rules the scan enable and other long nets of the
# frozen top stand between the two, and at 272 ps the step took 57 to 98
# buffers and the round 173 to 206 cells, more than the replacement leaves of
# the 5%. The threshold swaps after the second route make the driver of any
# pin over the limit faster.
ECO_TOP_SLEW_EXTRACTED_LIMIT ?= 300
ECO_TOP_FINAL_DIRS = $(foreach kind,results logs reports objects,$(ECO_TOP_WORK)/$(kind)/asap7/wcs_top/$(ECO_TOP_FINAL_VARIANT))
ECO_TOP_FINAL_ORFS = $(ECO_TOP_ORFS) FLOW_VARIANT=$(ECO_TOP_FINAL_VARIANT) SKIP_BUFFER_REMOVAL=1 \
                     ROUTE_REPAIR_PRE_TCL=$(CURDIR)/flow/wcs_top/route_layers.tcl \
                     ROUTE_REPAIR_POST_TCL=$(CURDIR)/flow/wcs_top/route_layers_done.tcl \
                     ROUTE_REPAIR_SDC=$(CURDIR)/constraints/wcs_top.func.sdc \
                     ROUTE_REPAIR_HOLD_PAD_CELLS='$(HOLD_PAD_CELLS)' \
                     ROUTE_REPAIR_HOLD_PAD_BLOCK_CELL=$(HOLD_PAD_BLOCK_CELL) SLEW_EXTRACTED_LIMIT=$(ECO_TOP_SLEW_EXTRACTED_LIMIT) \
                     ROUTE_REPAIR_HOLD_PAD_MARGIN=$(ECO_TOP_HOLD_PAD_MARGIN) SETUP_SLACK_MARGIN=$(TOP_SETUP_MARGIN) \
                     ROUTE_REPAIR_SETUP_PERCENT=$(ECO_TOP_FINAL_SETUP_PERCENT) \
                     ROUTE_REPAIR_HOLD_PERCENT=$(ECO_TOP_FINAL_HOLD_PERCENT) \
                     ROUTE_REPAIR_PIN_BUFFER_CELL=$(ECO_TOP_PIN_BUFFER_CELL) \
                     ROUTE_REPAIR_PIN_BUFFER_SPAN=$(ECO_TOP_PIN_BUFFER_SPAN) \
                     ROUTE_REPAIR_PIN_BUFFER_MARGIN=$(ECO_TOP_PIN_BUFFER_MARGIN) \
                     ROUTE_REPAIR_PIN_BUFFER_CELL_MARGIN=$(ECO_TOP_PIN_BUFFER_CELL_MARGIN) \
                     SLEW_EXTRACTED_REPEAT=$(ECO_TOP_SLEW_REPEAT) \
                     ROUTE_REPAIR_PIN_BUFFER_MIDPOINT=$(ECO_TOP_PIN_BUFFER_MIDPOINT) \
                     ROUTE_REPAIR_PIN_BUFFER_MIDPOINT_MAX=$(ECO_TOP_PIN_BUFFER_MIDPOINT_MAX) \
                     ROUTE_REPAIR_HOLD_CELLS='HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_*' \
                     ROUTE_REPAIR_CLOCK_SINK_SLEW=$(ECO_TOP_CLOCK_SINK_SLEW) ROUTE_REPAIR_CLOCK_SINK_REACH=10

$(ECO_TOP_RESULTS)/5_1_grt.odb: $(ECO_TOP_FIRST)/6_final.gds $(CURDIR)/flow/common/route_repair.tcl \
                                 $(CURDIR)/flow/common/pin_buffer.tcl $(CURDIR)/flow/common/slew_extracted.tcl
	mkdir -p $(ECO_TOP_FINAL_DIRS)
	cp -rp $(ECO_TOP_WORK)/objects/asap7/wcs_top/$(ECO_TOP_VARIANT)/. $(ECO_TOP_WORK)/objects/asap7/wcs_top/$(ECO_TOP_FINAL_VARIANT)/
	cp $(ECO_TOP_FIRST)/5_2_route.odb $(ECO_TOP_RESULTS)/5_0_first_route.odb
	cp $(ECO_TOP_FIRST)/5_1_grt.sdc $(ECO_TOP_RESULTS)/5_0_first_route.sdc
	$(ECO_TOP_FINAL_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/route_repair.tcl RUN_LOG_NAME_STEM=5_0_route_repair \
	  || { rm -f $@; exit 1; }
	$(MAKE) --no-print-directory -f $(ECO_MK) eco-top-check ECO_TOP_RESULT=$@ \
	  ECO_TOP_CHECK_LOGS=$(ECO_TOP_WORK)/checks/$(ECO_TOP_FINAL_VARIANT)-repair || { mv $@ $(basename $@)-over.odb; exit 1; }

# Threshold swaps on the round's detailed route, which change no wire
# (flow/common/route_vt.tcl): faster cells on data paths under
# ECO_TOP_VT_SETUP_MARGIN, then a slower cell on the clock buffer of a store
# macro whose data inputs still miss it, where the macro keeps
# ECO_TOP_VT_HOLD_MARGIN of hold at the fast corner.
ECO_TOP_VT_SETUP_MARGIN ?= 8
ECO_TOP_VT_HOLD_MARGIN ?= 5

$(ECO_TOP_RESULTS)/6_final.gds: $(ECO_TOP_RESULTS)/5_1_grt.odb $(CURDIR)/flow/common/route_vt.tcl
	$(ECO_TOP_FINAL_ORFS) do-5_2_route
	mv $(ECO_TOP_RESULTS)/5_2_route.odb $(ECO_TOP_RESULTS)/5_2_route_round.odb
	$(ECO_TOP_FINAL_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/route_vt.tcl RUN_LOG_NAME_STEM=5_2_route_vt \
	  ROUTE_VT_SETUP_MARGIN=$(ECO_TOP_VT_SETUP_MARGIN) ROUTE_VT_HOLD_MARGIN=$(ECO_TOP_VT_HOLD_MARGIN) \
	  ROUTE_VT_SDC=$(CURDIR)/constraints/wcs_top.func.sdc
	$(ECO_TOP_FINAL_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	$(ECO_TOP_FINAL_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-klayout_tech do-klayout do-gds-merged
	cp $(ECO_TOP_RESULTS)/6_1_merged.gds $@

# Own check of the top, as for the partition
ECO_TOP_RESULT ?= $(ECO_TOP_RESULTS)/6_final.odb
ECO_TOP_CHECK_LOGS ?= $(ECO_TOP_WORK)/checks

.PHONY: eco-top-check eco-top-check-selftest
eco-top-check:
	mkdir -p $(ECO_TOP_CHECK_LOGS)
	set -o pipefail; FROZEN_ODB=$(abspath $(ECO_TOP_FROZEN)) ECO_ODB=$(abspath $(ECO_TOP_RESULT)) \
	  $(ECO_OPENROAD) $(ECO_DIR)/eco_check.tcl 2>&1 | tee $(ECO_TOP_CHECK_LOGS)/eco_check.log
	$(MAKE) --no-print-directory -f $(CURDIR)/scripts/checks.mk count-changes FROZEN_ODB=$(ECO_TOP_FROZEN) \
	  ECO_ODB=$(ECO_TOP_RESULT) CHECKS_LOGS=$(ECO_TOP_CHECK_LOGS)

# The frozen top still holds the banned cells. A copy of it with the banned
# cells gone, but each complement made by an inverter of its own, has changed
# too much.
ECO_TOP_BAD = $(ECO_TOP_WORK)/selftest

eco-top-check-selftest:
	mkdir -p $(ECO_TOP_BAD)
	! $(MAKE) --no-print-directory -f $(ECO_MK) eco-top-check ECO_TOP_RESULT=$(ECO_TOP_FROZEN) \
	  ECO_TOP_CHECK_LOGS=$(ECO_TOP_BAD)/banned
	grep -q 'FAIL: [0-9]* XNOR2x2_ASAP7_75t_R left' $(ECO_TOP_BAD)/banned/eco_check.log
	grep -q 'eco_check: 0 changed, 0.00%' $(ECO_TOP_BAD)/banned/eco_check.log
	BAD_SOURCE=$(ECO_TOP_FROZEN) BAD_OUTPUT=$(ECO_TOP_BAD)/unshared.odb $(ECO_OPENROAD) \
	  $(CURDIR)/tests/cases/eco_top_unshared.tcl
	! $(MAKE) --no-print-directory -f $(ECO_MK) eco-top-check ECO_TOP_RESULT=$(ECO_TOP_BAD)/unshared.odb \
	  ECO_TOP_CHECK_LOGS=$(ECO_TOP_BAD)/unshared
	grep -q 'eco_check: banned cells left 0' $(ECO_TOP_BAD)/unshared/eco_check.log
	grep -q 'FAIL: [0-9.]*% of instances changed, over 5%' $(ECO_TOP_BAD)/unshared/eco_check.log
	@echo "eco-top-check-selftest: every bad input failed as expected"

# Flat timing of the ECO results
# The kit update changes no cell timing, only don't-use marks and wire
# capacitance, so the kit's own libraries serve.
FLAT_ECO_DIR ?= $(CURDIR)/build/flat-eco

.PHONY: flat-timing-eco
flat-timing-eco:
	$(MAKE) --no-print-directory -f $(CURDIR)/flow/flat/flat.mk flat-timing FLAT_SOURCE=flow FLAT_DIR=$(FLAT_ECO_DIR) \
	  FLAT_TOP_RESULTS=$(ECO_TOP_RESULTS) FLAT_VRF_RESULTS=$(ECO_RESULTS) \
	  FLAT_TOP_NETLIST=$(ECO_TOP_RESULTS)/6_final.v FLAT_VRF_NETLIST=$(ECO_RESULTS)/6_final.v \
	  FLAT_TOP_SPEF_slow=$(ECO_TOP_RESULTS)/6_final.spef FLAT_TOP_SPEF_fast=$(ECO_TOP_RESULTS)/6_final.spef \
	  FLAT_VRF_SPEF_slow=$(ECO_RESULTS)/6_final.spef FLAT_VRF_SPEF_fast=$(ECO_RESULTS)/6_final.spef

# Paths through the partition pins of the ECO, flat against the ECO's views
.PHONY: view-compare-eco
view-compare-eco:
	$(MAKE) --no-print-directory -f $(CURDIR)/flow/flat/flat.mk view-compare FLAT_SOURCE=flow FLAT_DIR=$(FLAT_ECO_DIR) \
	  VIEW_COMPARE_VIEWS=$(ECO_TOP_VIEWS) \
	  FLAT_TOP_NETLIST=$(ECO_TOP_RESULTS)/6_final.v FLAT_VRF_NETLIST=$(ECO_RESULTS)/6_final.v \
	  FLAT_TOP_SPEF_slow=$(ECO_TOP_RESULTS)/6_final.spef FLAT_TOP_SPEF_fast=$(ECO_TOP_RESULTS)/6_final.spef \
	  FLAT_VRF_SPEF_slow=$(ECO_RESULTS)/6_final.spef FLAT_VRF_SPEF_fast=$(ECO_RESULTS)/6_final.spef
