# Targets that sign-off does not measure, on the routed databases of both levels

CHECKS_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
CHECKS_WORK = $(CURDIR)/build/checks
CHECKS_LOGS = $(CHECKS_WORK)/logs
CHECKS_OPENROAD = $(OPENROAD) -no_splash -threads 3 -exit

CHECK_VRF_RESULTS ?= $(CURDIR)/build/wcs_vrf/results/asap7/wcs_vrf/final
CHECK_TOP_RESULTS ?= $(CURDIR)/build/wcs_top/results/asap7/wcs_top/final
CHECK_VRF_ODB ?= $(CHECK_VRF_RESULTS)/6_final.odb
CHECK_TOP_ODB ?= $(CHECK_TOP_RESULTS)/6_final.odb
CHECK_VRF_SPEF ?= $(CHECK_VRF_RESULTS)/6_final.spef
CHECK_TOP_SPEF ?= $(CHECK_TOP_RESULTS)/6_final.spef
CHECK_TOP_ABSTRACT ?= $(CURDIR)/build/wcs_top/abstract

# Threshold voltage, outline, channels, pins and layers
.PHONY: check-targets-vrf check-targets-top
check-targets-vrf:
	mkdir -p $(CHECKS_LOGS)
	set -o pipefail; CHECK_ODB=$(abspath $(CHECK_VRF_ODB)) $(CHECKS_OPENROAD) $(CURDIR)/scripts/check_targets.tcl \
	  2>&1 | tee $(CHECKS_LOGS)/check_targets_vrf.log

check-targets-top:
	mkdir -p $(CHECKS_LOGS)
	set -o pipefail; CHECK_ODB=$(abspath $(CHECK_TOP_ODB)) $(CHECKS_OPENROAD) $(CURDIR)/scripts/check_targets.tcl \
	  2>&1 | tee $(CHECKS_LOGS)/check_targets_top.log

# Scan inputs reach only scan data pins (the proof behind the top's functional
# false path from the scan inputs)
.PHONY: scan-inputs-vrf scan-inputs-top
scan-inputs-vrf:
	mkdir -p $(CHECKS_LOGS)
	set -o pipefail; CHECK_ODB=$(abspath $(CHECK_VRF_ODB)) $(CHECKS_OPENROAD) $(CURDIR)/scripts/scan_inputs.tcl \
	  2>&1 | tee $(CHECKS_LOGS)/scan_inputs_vrf.log

scan-inputs-top:
	mkdir -p $(CHECKS_LOGS)
	set -o pipefail; CHECK_ODB=$(abspath $(CHECK_TOP_ODB)) $(CHECKS_OPENROAD) $(CURDIR)/scripts/scan_inputs.tcl \
	  2>&1 | tee $(CHECKS_LOGS)/scan_inputs_top.log

# Clock trees at each mode and corner
# The clock report runs in the flow's own Makefile, which names each corner's
# libraries. Every mode and corner is run before the target fails, so that one
# miss does not hide the other figures.
CLOCK_RUN = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile WORK_HOME=$(CHECKS_WORK) \
            NUM_CORES=3 run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl
CLOCK_RUN_VRF = $(CLOCK_RUN) FLOW_VARIANT=base DESIGN_CONFIG=$(CURDIR)/flow/wcs_vrf/config.mk \
                CLOCK_ODB=$(abspath $(CHECK_VRF_ODB)) CLOCK_SPEF=$(CHECK_VRF_SPEF)
CLOCK_RUN_TOP = $(CLOCK_RUN) FLOW_VARIANT=base DESIGN_CONFIG=$(CURDIR)/flow/wcs_top/config.mk \
                VRF_ABSTRACT=$(CHECK_TOP_ABSTRACT) CLOCK_ODB=$(abspath $(CHECK_TOP_ODB)) CLOCK_SPEF=$(CHECK_TOP_SPEF)

# ECO trees, each with its own parasitics and the updated kit, the top on the
# partition's ECO views. The names are those of eco/eco.mk.
CHECK_VRF_ECO_RESULTS ?= $(ECO_RESULTS)
CHECK_TOP_ECO_RESULTS ?= $(ECO_TOP_RESULTS)
CHECK_TOP_ECO_ABSTRACT ?= $(ECO_TOP_VIEWS)
CHECK_ECO_PLATFORM ?= $(ECO_PLATFORM)
CLOCK_RUN_VRF_ECO = $(CLOCK_RUN) FLOW_VARIANT=eco DESIGN_CONFIG=$(CURDIR)/flow/wcs_vrf/config.mk \
                    PLATFORM_DIR=$(CHECK_ECO_PLATFORM) \
                    CLOCK_ODB=$(CHECK_VRF_ECO_RESULTS)/6_final.odb CLOCK_SPEF=$(CHECK_VRF_ECO_RESULTS)/6_final.spef
CLOCK_RUN_TOP_ECO = $(CLOCK_RUN) FLOW_VARIANT=eco DESIGN_CONFIG=$(CURDIR)/flow/wcs_top/config.mk \
                    PLATFORM_DIR=$(CHECK_ECO_PLATFORM) VRF_ABSTRACT=$(CHECK_TOP_ECO_ABSTRACT) \
                    CLOCK_ODB=$(CHECK_TOP_ECO_RESULTS)/6_final.odb CLOCK_SPEF=$(CHECK_TOP_ECO_RESULTS)/6_final.spef

# Sign-off's corners: SS, TT and FF.
CLOCK_CORNERS = slow typical fast
space := $(subst ,, )
comma := ,
CLOCK_REPORTS = clock-report-vrf clock-report-top clock-report-vrf-eco clock-report-top-eco
.PHONY: $(CLOCK_REPORTS)
clock-report-vrf: CLOCK_LEVEL_RUN = $(CLOCK_RUN_VRF)
clock-report-top: CLOCK_LEVEL_RUN = $(CLOCK_RUN_TOP)
clock-report-vrf-eco: CLOCK_LEVEL_RUN = $(CLOCK_RUN_VRF_ECO)
clock-report-top-eco: CLOCK_LEVEL_RUN = $(CLOCK_RUN_TOP_ECO)
$(CLOCK_REPORTS): clock-report-%:
	@mkdir -p $(CHECKS_WORK)
	status=0; \
	for mode in func shift; do \
	  for corner in $(CLOCK_CORNERS); do \
	    $(CLOCK_LEVEL_RUN) CLOCK_SDC=$(CURDIR)/constraints/wcs_$(firstword $(subst -, ,$*)).$$mode.sdc CLOCK_CORNER=$$corner \
	      CLOCK_REPORT=$(CHECKS_WORK)/clock_wcs_$(subst -,_,$*)_$${mode}_$$corner.rpt \
	      RUN_LOG_NAME_STEM=clock_report_$${mode}_$$corner || status=1; \
	  done; \
	done; \
	grep -h -e '^clock_report: ' -e '^FAIL: ' \
	  $(CHECKS_WORK)/logs/asap7/wcs_$(firstword $(subst -, ,$*))/$(if $(filter %-eco,$*),eco,base)/clock_report_{func,shift}_{$(subst $(space),$(comma),$(CLOCK_CORNERS))}.log; \
	exit $$status

# Instances changed by an ECO
# Name the frozen and the ECO database of one level, for example
# make count-changes FROZEN_ODB=build/wcs_vrf/results/asap7/wcs_vrf/final/6_final.odb ECO_ODB=...
.PHONY: count-changes
count-changes:
	mkdir -p $(CHECKS_LOGS)
	set -o pipefail; FROZEN_ODB=$(abspath $(FROZEN_ODB)) ECO_ODB=$(abspath $(ECO_ODB)) \
	  $(CHECKS_OPENROAD) $(CURDIR)/scripts/count_changes.tcl 2>&1 | tee $(CHECKS_LOGS)/count_changes.log

# Instances by kind on the routed databases of both levels and both versions,
# written as the size table of the plan (doc/size-table.inc)
SIZE_ECO_VRF_ODB ?= $(CURDIR)/build/eco/wcs_vrf/results/asap7/wcs_vrf/final/6_final.odb
SIZE_ECO_TOP_ODB ?= $(CURDIR)/build/eco/wcs_top/results/asap7/wcs_top/final/6_final.odb
SIZE_CAPTION ?= Instances by kind after routing
SIZE_TABLE ?= $(CURDIR)/doc/size-table.inc
size_count = SIZE_ODB=$(abspath $(1)) SIZE_LABEL='$(2)' SIZE_OUT=$(CHECKS_WORK)/size/$(3).tsv \
  $(CHECKS_OPENROAD) $(CURDIR)/scripts/size_table.tcl > $(CHECKS_WORK)/size/$(3).log 2>&1 \
  || { tail -3 $(CHECKS_WORK)/size/$(3).log; exit 1; }

.PHONY: size-table
size-table:
	mkdir -p $(CHECKS_WORK)/size
	$(call size_count,$(CHECK_VRF_ODB),frozen,vrf)
	$(call size_count,$(SIZE_ECO_VRF_ODB),ECO,vrf_eco)
	$(call size_count,$(CHECK_TOP_ODB),frozen,top)
	$(call size_count,$(SIZE_ECO_TOP_ODB),ECO,top_eco)
	grep -h 'buffers under other names' $(CHECKS_WORK)/size/*.log || true
	python3 $(CURDIR)/scripts/size_table.py '$(SIZE_CAPTION)' \
	  $(addprefix $(CHECKS_WORK)/size/,vrf.tsv vrf_eco.tsv top.tsv top_eco.tsv) > $(SIZE_TABLE).part
	mv $(SIZE_TABLE).part $(SIZE_TABLE)
	cat $(SIZE_TABLE)

# Self-test: every check fails on a bad input, and for its own reason
# The bad databases are written from the routed partition and the placed top.
# The placed and tree stages live in each level's first variant: the variant
# final starts from the first route.
CHECK_BAD_TOP_SOURCE ?= $(CURDIR)/build/wcs_top/results/asap7/wcs_top/base/3_place.odb
CHECK_VRF_STAGES ?= $(CURDIR)/build/wcs_vrf/results/asap7/wcs_vrf/base
CHECKS_BAD = $(CHECKS_WORK)/bad

# The placement check in shift, on an SDC that holds scan_en at the port
CHECK_PLACE_ODB ?= $(CHECK_VRF_STAGES)/3_3_place_gp.odb
CHECK_PLACE_LOG = $(CHECKS_WORK)/logs/asap7/wcs_vrf/base/check_place_port_held.log

.PHONY: check-place-selftest
check-place-selftest:
	! $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/wcs_vrf/config.mk \
	  WORK_HOME=$(CHECKS_WORK) FLOW_VARIANT=base NUM_CORES=3 run RUN_SCRIPT=$(CURDIR)/flow/common/check_place.tcl \
	  RUN_LOG_NAME_STEM=check_place_port_held CHECK_PLACE_ODB=$(abspath $(CHECK_PLACE_ODB)) \
	  VRF_MODE_SDC=$(CURDIR)/tests/cases/check_place_port_held.sdc
	grep -q 'FAIL: unconstrained endpoint .*/SI$$' $(CHECK_PLACE_LOG)
	grep -q 'placement checks failed in check_place_port_held.sdc' $(CHECK_PLACE_LOG)
	@echo "check-place-selftest: the SDC with scan_en held at the port failed as expected"

.PHONY: checks-selftest
checks-selftest: check-place-selftest
	mkdir -p $(CHECKS_BAD)
	BAD_SOURCE=$(CHECK_VRF_ODB) BAD_OUTPUT=$(CHECKS_BAD)/check_targets_bad_vrf.odb \
	  $(CHECKS_OPENROAD) $(CURDIR)/tests/cases/check_targets_bad_vrf.tcl
	! $(MAKE) --no-print-directory -f $(CHECKS_MK) check-targets-vrf CHECK_VRF_ODB=$(CHECKS_BAD)/check_targets_bad_vrf.odb \
	  CHECKS_LOGS=$(CHECKS_BAD)
	grep -q 'FAIL: SLVT share is' $(CHECKS_BAD)/check_targets_vrf.log
	grep -q 'FAIL: net stray_m7 has a wire on M7' $(CHECKS_BAD)/check_targets_vrf.log
	BAD_SOURCE=$(CHECK_BAD_TOP_SOURCE) BAD_OUTPUT=$(CHECKS_BAD)/check_targets_bad_top.odb \
	  $(CHECKS_OPENROAD) $(CURDIR)/tests/cases/check_targets_bad_top.tcl
	! $(MAKE) --no-print-directory -f $(CHECKS_MK) check-targets-top CHECK_TOP_ODB=$(CHECKS_BAD)/check_targets_bad_top.odb \
	  CHECKS_LOGS=$(CHECKS_BAD)
	grep -q 'FAIL: channel between u_vrf0 and u_vrf1 is 16.8' $(CHECKS_BAD)/check_targets_top.log
	grep -q 'FAIL: port op_valid\[0\] is not on the east face' $(CHECKS_BAD)/check_targets_top.log
	grep -q 'FAIL: port op_valid\[0\] is on M8' $(CHECKS_BAD)/check_targets_top.log
	! $(CLOCK_RUN_VRF) CLOCK_SDC=$(CURDIR)/tests/cases/clock_report_tight.sdc CLOCK_CORNER=fast \
	  CLOCK_REPORT=$(CHECKS_BAD)/clock_report_tight.rpt RUN_LOG_NAME_STEM=clock_report_tight
	grep -q 'FAIL: .* pins of the core_clk tree are over the slew limit' \
	  $(CHECKS_WORK)/logs/asap7/wcs_vrf/base/clock_report_tight.log
	! $(CLOCK_RUN_VRF) CLOCK_SDC=$(CURDIR)/tests/cases/clock_report_no_limit.sdc CLOCK_CORNER=slow \
	  CLOCK_REPORT=$(CHECKS_BAD)/clock_report_no_limit.rpt RUN_LOG_NAME_STEM=clock_report_no_limit
	grep -q 'FAIL: the SDC sets no clock-path slew limit on core_clk' \
	  $(CHECKS_WORK)/logs/asap7/wcs_vrf/base/clock_report_no_limit.log
	! $(CLOCK_RUN_VRF_ECO) CLOCK_SDC=$(CURDIR)/tests/cases/clock_report_tight.sdc CLOCK_CORNER=slow \
	  CLOCK_REPORT=$(CHECKS_BAD)/clock_report_tight_eco.rpt RUN_LOG_NAME_STEM=clock_report_tight
	grep -q 'FAIL: .* pins of the core_clk tree are over the slew limit' \
	  $(CHECKS_WORK)/logs/asap7/wcs_vrf/eco/clock_report_tight.log
	BAD_SOURCE=$(CHECK_VRF_ODB) BAD_OUTPUT=$(CHECKS_BAD)/count_changes_bad_move.odb \
	  $(CHECKS_OPENROAD) $(CURDIR)/tests/cases/count_changes_bad_move.tcl
	! $(MAKE) --no-print-directory -f $(CHECKS_MK) count-changes FROZEN_ODB=$(CHECK_VRF_ODB) \
	  ECO_ODB=$(CHECKS_BAD)/count_changes_bad_move.odb CHECKS_LOGS=$(CHECKS_BAD)
	grep -q 'FAIL: macro .* changed from fakeram_256x128 at' $(CHECKS_BAD)/count_changes.log
	grep -q 'FAIL: port issue_valid moved' $(CHECKS_BAD)/count_changes.log
	! $(MAKE) --no-print-directory -f $(CHECKS_MK) count-changes FROZEN_ODB=$(CHECK_VRF_STAGES)/3_place.odb \
	  ECO_ODB=$(CHECK_VRF_STAGES)/4_cts.odb CHECKS_LOGS=$(CHECKS_BAD)
	grep -q 'FAIL: .* of instances changed, over 5%' $(CHECKS_BAD)/count_changes.log
	BAD_SOURCE=$(CHECK_VRF_ODB) BAD_OUTPUT=$(CHECKS_BAD)/scan_inputs_bad.odb \
	  $(CHECKS_OPENROAD) $(CURDIR)/tests/cases/scan_inputs_bad.tcl
	! $(MAKE) --no-print-directory -f $(CHECKS_MK) scan-inputs-vrf CHECK_VRF_ODB=$(CHECKS_BAD)/scan_inputs_bad.odb \
	  CHECKS_LOGS=$(CHECKS_BAD)
	grep -q 'FAIL: scan_in\[0\] reaches .*/D (SDFH' $(CHECKS_BAD)/scan_inputs_vrf.log
	@echo "checks-selftest: every bad input failed as expected"
