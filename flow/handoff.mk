# Hand-off views of both levels, for the frozen design and for its ECO

HANDOFF_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
SHELL := /bin/bash
HANDOFF_DIR ?= $(CURDIR)/build/handoff
HANDOFF_THREADS ?= 3
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift

# Sources
# The partition's LEF and Liberty views are the ones that its abstract rule
# wrote for the top, and the top's constraints are timed on the same views.
HANDOFF_FROZEN_VRF ?= $(VRF_FINAL)
HANDOFF_FROZEN_TOP ?= $(TOP_FINAL)
HANDOFF_FROZEN_VIEWS ?= $(TOP_ABSTRACT)
HANDOFF_FROZEN_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
HANDOFF_ECO_VRF ?= $(ECO_RESULTS)
HANDOFF_ECO_TOP ?= $(ECO_TOP_RESULTS)
HANDOFF_ECO_VRF_VIEWS ?= $(ECO_VIEWS)
HANDOFF_ECO_TOP_VIEWS ?= $(ECO_TOP_VIEWS)
HANDOFF_ECO_PLATFORM ?= $(ECO_PLATFORM)

HANDOFF_LEVEL_MAKE = $(MAKE) --no-print-directory -f $(HANDOFF_MK) handoff-level FLOW_HOME=$(FLOW_HOME)

.PHONY: handoff handoff-eco
handoff:
	$(HANDOFF_LEVEL_MAKE) HANDOFF_TARGET=$@ HANDOFF_KIND=frozen HANDOFF_LEVEL=wcs_vrf \
	  HANDOFF_RESULTS=$(HANDOFF_FROZEN_VRF) HANDOFF_VIEWS=$(HANDOFF_FROZEN_VIEWS) HANDOFF_PLATFORM=$(HANDOFF_FROZEN_PLATFORM)
	$(HANDOFF_LEVEL_MAKE) HANDOFF_TARGET=$@ HANDOFF_KIND=frozen HANDOFF_LEVEL=wcs_top \
	  HANDOFF_RESULTS=$(HANDOFF_FROZEN_TOP) HANDOFF_VIEWS=$(HANDOFF_FROZEN_VIEWS) HANDOFF_PLATFORM=$(HANDOFF_FROZEN_PLATFORM)

handoff-eco:
	$(HANDOFF_LEVEL_MAKE) HANDOFF_TARGET=$@ HANDOFF_KIND=eco HANDOFF_LEVEL=wcs_vrf \
	  HANDOFF_RESULTS=$(HANDOFF_ECO_VRF) HANDOFF_VIEWS=$(HANDOFF_ECO_VRF_VIEWS) HANDOFF_PLATFORM=$(HANDOFF_ECO_PLATFORM)
	$(HANDOFF_LEVEL_MAKE) HANDOFF_TARGET=$@ HANDOFF_KIND=eco HANDOFF_LEVEL=wcs_top \
	  HANDOFF_RESULTS=$(HANDOFF_ECO_TOP) HANDOFF_VIEWS=$(HANDOFF_ECO_TOP_VIEWS) HANDOFF_PLATFORM=$(HANDOFF_ECO_PLATFORM)

# One level
# The old folder is removed first and the new one is written as NAME.part and
# renamed when complete, so that a hand-off that stops halfway leaves nothing
# for the check to pass. The flow's final report extracts with the platform's
# one set of rules, so each corner gets a copy of the same SPEF under its own
# name.
HANDOFF_OUT = $(HANDOFF_DIR)/$(HANDOFF_KIND)/$(HANDOFF_LEVEL)
# Scripts of the repair round and the last step that the ECO shares with the flow
HANDOFF_ECO_ROUND = route_repair.tcl pin_buffer.tcl slew_extracted.tcl hold_pad.tcl clock_leaf_size.tcl route_vt.tcl
HANDOFF_PART = $(HANDOFF_OUT).part
HANDOFF_SDC_RUN = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(HANDOFF_LEVEL)/config.mk \
                  WORK_HOME=$(HANDOFF_DIR)/work/$(HANDOFF_KIND) FLOW_VARIANT=handoff NUM_CORES=$(HANDOFF_THREADS) \
                  PLATFORM_DIR=$(HANDOFF_PLATFORM) VRF_ABSTRACT=$(HANDOFF_VIEWS) run RUN_SCRIPT=$(CURDIR)/scripts/handoff_sdc.tcl \
                  HANDOFF_ODB=$(HANDOFF_RESULTS)/6_final.odb HANDOFF_SPEF=$(HANDOFF_RESULTS)/6_final.spef
HANDOFF_SDC_LOGS = $(HANDOFF_DIR)/work/$(HANDOFF_KIND)/logs/asap7/$(HANDOFF_LEVEL)/handoff
HANDOFF_VRF_VIEWS = wcs_vrf.lef $(HANDOFF_CORNERS:%=wcs_vrf_%.lib)

.PHONY: handoff-level
handoff-level:
	rm -rf $(HANDOFF_OUT) $(HANDOFF_PART)
	mkdir -p $(HANDOFF_PART)
	cp $(HANDOFF_RESULTS)/6_final.odb $(HANDOFF_PART)/$(HANDOFF_LEVEL).odb
	cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF_PART)/$(HANDOFF_LEVEL).gds
	cp $(HANDOFF_RESULTS)/6_final.v $(HANDOFF_PART)/$(HANDOFF_LEVEL).v
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(HANDOFF_RESULTS)/6_final.spef $(HANDOFF_PART)/$(HANDOFF_LEVEL)_$$corner.spef || exit 1; \
	done
	$(if $(filter wcs_vrf,$(HANDOFF_LEVEL)),cp $(addprefix $(HANDOFF_VIEWS)/,$(HANDOFF_VRF_VIEWS)) $(HANDOFF_PART)/)

	for mode in $(HANDOFF_MODES); do \
	  $(HANDOFF_SDC_RUN) RUN_LOG_NAME_STEM=$(HANDOFF_LEVEL)_sdc_$$mode \
	    HANDOFF_MODE_SDC=$(CURDIR)/constraints/$(HANDOFF_LEVEL).$$mode.sdc \
	    HANDOFF_SDC=$(HANDOFF_PART)/$(HANDOFF_LEVEL).$$mode.sdc > /dev/null \
	    || { tail -20 $(HANDOFF_SDC_LOGS)/$(HANDOFF_LEVEL)_sdc_$$mode.log; exit 1; }; \
	  grep '^handoff_sdc: ' $(HANDOFF_SDC_LOGS)/$(HANDOFF_LEVEL)_sdc_$$mode.log; \
	done

	$(if $(filter eco,$(HANDOFF_KIND)),mkdir -p $(HANDOFF_PART)/eco $(HANDOFF_PART)/flow/kit $(HANDOFF_PART)/flow/common)
	$(if $(filter eco,$(HANDOFF_KIND)),cp -p $(CURDIR)/eco/* $(HANDOFF_PART)/eco/)
	$(if $(filter eco,$(HANDOFF_KIND)),cp -p $(CURDIR)/flow/kit/kit_changes.tcl $(HANDOFF_PART)/flow/kit/)
	$(if $(filter eco,$(HANDOFF_KIND)),cp -p $(addprefix $(CURDIR)/flow/common/,$(HANDOFF_ECO_ROUND)) $(HANDOFF_PART)/flow/common/)

	$(HANDOFF_PYTHON) $(CURDIR)/scripts/handoff_folder.py readme $(HANDOFF_PART) --level $(HANDOFF_LEVEL) \
	  --kind $(HANDOFF_KIND) --target $(HANDOFF_TARGET) --results $(HANDOFF_RESULTS) --views $(HANDOFF_VIEWS) \
	  --rules $(HANDOFF_PLATFORM)/rcx_patterns.rules
	$(HANDOFF_PYTHON) $(CURDIR)/scripts/handoff_folder.py manifest $(HANDOFF_PART)
	mv $(HANDOFF_PART) $(HANDOFF_OUT)

# Own check of the folders of each kind
HANDOFF_CHECK = $(HANDOFF_PYTHON) $(CURDIR)/scripts/handoff_check.py --root $(CURDIR)

.PHONY: handoff-check handoff-check-eco handoff-check-selftest
handoff-check: HANDOFF_CHECK_KIND = frozen
handoff-check-eco: HANDOFF_CHECK_KIND = eco
handoff-check handoff-check-eco:
	status=0; \
	for level in wcs_vrf wcs_top; do \
	  $(HANDOFF_CHECK) $(HANDOFF_DIR)/$(HANDOFF_CHECK_KIND)/$$level --level $$level --kind $(HANDOFF_CHECK_KIND) || status=1; \
	done; \
	exit $$status

# A copy of the frozen partition's folder with one view removed, the GDS,
# a SPEF and the database truncated, an SDC emptied and the LEF replaced by
# the netlist. Each must fail for its own reason, and the same copy checked as
# an ECO folder lacks the ECO's scripts.
HANDOFF_BAD = $(HANDOFF_DIR)/selftest
HANDOFF_SELFTEST_SOURCE ?= $(HANDOFF_DIR)/frozen/wcs_vrf

handoff-check-selftest:
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)
	$(HANDOFF_PYTHON) $(CURDIR)/tests/cases/handoff_bad_folder.py $(HANDOFF_SELFTEST_SOURCE) $(HANDOFF_BAD)/wcs_vrf
	! $(HANDOFF_CHECK) $(HANDOFF_BAD)/wcs_vrf --level wcs_vrf --kind frozen > $(HANDOFF_BAD)/frozen.log
	grep -q 'FAIL: wcs_vrf_fast.lib is missing' $(HANDOFF_BAD)/frozen.log
	grep -q 'FAIL: wcs_vrf.gds does not open in KLayout' $(HANDOFF_BAD)/frozen.log
	grep -q 'FAIL: wcs_vrf.gds is [0-9]* bytes, manifest.tsv gives' $(HANDOFF_BAD)/frozen.log
	grep -q 'FAIL: wcs_vrf_typical.spef ends before its last net' $(HANDOFF_BAD)/frozen.log
	grep -q 'FAIL: wcs_vrf.odb does not open in OpenROAD' $(HANDOFF_BAD)/frozen.log
	grep -q 'FAIL: wcs_vrf.shift.sdc is empty' $(HANDOFF_BAD)/frozen.log
	grep -q 'FAIL: wcs_vrf.lef has no MACRO wcs_vrf' $(HANDOFF_BAD)/frozen.log
	! $(HANDOFF_CHECK) $(HANDOFF_BAD)/wcs_vrf --level wcs_vrf --kind eco > $(HANDOFF_BAD)/eco.log
	grep -q 'FAIL: eco/eco.mk is missing' $(HANDOFF_BAD)/eco.log
	grep -q 'FAIL: flow/kit/kit_changes.tcl is missing' $(HANDOFF_BAD)/eco.log
	@echo "handoff-check-selftest: every bad input failed as expected"
