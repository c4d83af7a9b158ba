# Flat timing of wcs_top with the partitions' own netlists and parasitics

FLAT_MAKEFILE := $(lastword $(MAKEFILE_LIST))
FLAT_SCRIPTS := $(patsubst %/,%,$(dir $(FLAT_MAKEFILE)))
FLAT_SCRIPT ?= $(FLAT_SCRIPTS)/flat_timing.tcl
FLOW_HOME ?= /opt/orfs/flow
FLAT_STA ?= sta
FLAT_OPENROAD ?= openroad

FLAT_DIR ?= $(CURDIR)/build/flat
FLAT_CORNERS ?= slow fast
FLAT_MODES ?= func shift
FLAT_PARTITIONS ?= u_vrf0 u_vrf1 u_vrf2 u_vrf3
FLAT_VRF_CLOCK ?= clk
FLAT_PATHS ?= 20
FLAT_MIN_ANNOTATED ?= 99.9
# The check fails on negative slack, and on a partition port register further
# from the mean clock arrival than review finding DR-10 allows
FLAT_FAIL_ON_SLACK ?= 1
FLAT_PORT_OFFSET_LIMIT ?= 45.45

# Sessions and threads
# Each corner and mode is a session of its own, and the sessions share
# FLAT_CORES between them.
FLAT_JOBS ?= 4
FLAT_CORES ?= 4
FLAT_THREADS = $(shell echo $$(( $(FLAT_CORES) / $(FLAT_JOBS) > 0 ? $(FLAT_CORES) / $(FLAT_JOBS) : 1 )))
FLAT_TIMEOUT ?= 3600

# Libraries
# The cell lists are the platform's own for the design's threshold voltages.
flat_platform = $(filter-out $(1):,$(shell MAKEFLAGS= $(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/wcs_top/config.mk WORK_HOME=$(FLAT_DIR)/platform print-$(1)))
# The SRAMs have a typical view only, which the SDC derates.
FLAT_SRAM_LIBS ?= $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeram_256x128.lib fakeram7_256x256.lib)
FLAT_LIBS_slow ?= $(call flat_platform,WC_NLDM_LIB_FILES) $(FLAT_SRAM_LIBS)
FLAT_LIBS_fast ?= $(call flat_platform,BC_NLDM_LIB_FILES) $(FLAT_SRAM_LIBS)

FLAT_SDC_func ?= $(CURDIR)/constraints/wcs_top.func.sdc
FLAT_SDC_shift ?= $(CURDIR)/constraints/wcs_top.shift.sdc

# Netlists and parasitics
# FLAT_SOURCE picks a set: flow (the final results of both levels), signoff
# (the layouts and extractions of 'signoff run') or place (the placed top with
# no parasitics, beside the final partition). Each path can also be given alone.
FLAT_SOURCE ?= flow
FLAT_TOP_RESULTS ?= $(CURDIR)/build/wcs_top/results/asap7/wcs_top/final
FLAT_VRF_RESULTS ?= $(CURDIR)/build/wcs_vrf/results/asap7/wcs_vrf/final
FLAT_SIGNOFF_TOP ?= $(CURDIR)/build/signoff/wcs_top
FLAT_SIGNOFF_VRF ?= $(CURDIR)/build/signoff/wcs_vrf
FLAT_PLACE_ODB ?= $(CURDIR)/build/wcs_top/results/asap7/wcs_top/base/3_place.odb
FLAT_PLACE_NETLIST ?= $(FLAT_DIR)/wcs_top_place.v

ifeq ($(FLAT_SOURCE),signoff)
FLAT_TOP_NETLIST ?= $(FLAT_SIGNOFF_TOP)/layout/final.v
FLAT_TOP_SPEF_slow ?= $(FLAT_SIGNOFF_TOP)/parasitics/SS.spef
FLAT_TOP_SPEF_fast ?= $(FLAT_SIGNOFF_TOP)/parasitics/FF.spef
FLAT_VRF_NETLIST ?= $(FLAT_SIGNOFF_VRF)/layout/final.v
FLAT_VRF_SPEF_slow ?= $(FLAT_SIGNOFF_VRF)/parasitics/SS.spef
FLAT_VRF_SPEF_fast ?= $(FLAT_SIGNOFF_VRF)/parasitics/FF.spef
else ifeq ($(FLAT_SOURCE),place)
FLAT_TOP_NETLIST ?= $(FLAT_PLACE_NETLIST)
FLAT_NO_TOP_SPEF ?= 1
else ifneq ($(FLAT_SOURCE),flow)
$(error FLAT_SOURCE is $(FLAT_SOURCE), not flow, signoff or place)
endif
FLAT_TOP_NETLIST ?= $(FLAT_TOP_RESULTS)/6_final.v
FLAT_TOP_SPEF_slow ?= $(FLAT_TOP_RESULTS)/6_final.spef
FLAT_TOP_SPEF_fast ?= $(FLAT_TOP_RESULTS)/6_final.spef
FLAT_VRF_NETLIST ?= $(FLAT_VRF_RESULTS)/6_final.v
FLAT_VRF_SPEF_slow ?= $(FLAT_VRF_RESULTS)/6_final.spef
FLAT_VRF_SPEF_fast ?= $(FLAT_VRF_RESULTS)/6_final.spef

# With FLAT_NO_TOP_SPEF=1 the top is timed without parasitics, and every
# report says so.
FLAT_NO_TOP_SPEF ?= 0

# Netlist of the placed top
$(FLAT_PLACE_NETLIST): $(FLAT_PLACE_ODB) $(FLAT_SCRIPTS)/place_netlist.tcl
	@mkdir -p $(@D)
	FLAT_PLACE_ODB=$< FLAT_PLACE_NETLIST=$@.part $(FLAT_OPENROAD) -no_init -no_splash -threads 1 \
	  -exit $(FLAT_SCRIPTS)/place_netlist.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }
	mv $@.part $@

# One session
flat_corner = $(firstword $(subst -, ,$*))
flat_mode = $(lastword $(subst -, ,$*))
FLAT_SESSIONS = $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),flat-session-$(corner)-$(mode)))

flat-session-%:
	@mkdir -p $(FLAT_DIR)/$*
	@rm -f $(FLAT_DIR)/$*/*.rpt $(FLAT_DIR)/$*/summary.txt $(FLAT_DIR)/$*/figures.txt
	@echo "flat-timing: $* started, threads=$(FLAT_THREADS), log in $(FLAT_DIR)/$*/sta.log"
	@FLAT_CORNER=$(flat_corner) FLAT_MODE=$(flat_mode) FLAT_OUT=$(FLAT_DIR)/$* \
	  FLAT_LIBS='$(FLAT_LIBS_$(flat_corner))' FLAT_SDC=$(FLAT_SDC_$(flat_mode)) \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_VRF_NETLIST=$(FLAT_VRF_NETLIST) \
	  FLAT_TOP_SPEF=$(if $(filter 1,$(FLAT_NO_TOP_SPEF)),none,$(FLAT_TOP_SPEF_$(flat_corner))) \
	  FLAT_VRF_SPEF=$(FLAT_VRF_SPEF_$(flat_corner)) FLAT_PARTITIONS='$(FLAT_PARTITIONS)' FLAT_VRF_CLOCK=$(FLAT_VRF_CLOCK) \
	  FLAT_PATHS=$(FLAT_PATHS) FLAT_MIN_ANNOTATED=$(FLAT_MIN_ANNOTATED) FLAT_FAIL_ON_SLACK=$(FLAT_FAIL_ON_SLACK) \
	  FLAT_PORT_OFFSET_LIMIT=$(FLAT_PORT_OFFSET_LIMIT) \
	  timeout $(FLAT_TIMEOUT) $(FLAT_STA) -no_init -no_splash -threads $(FLAT_THREADS) \
	  -exit $(FLAT_SCRIPT) > $(FLAT_DIR)/$*/sta.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "FLAT FAIL: no result within $(FLAT_TIMEOUT) s" >> $(FLAT_DIR)/$*/sta.log; \
	elif [ $$status -eq 0 ] && ! grep -q '^FLAT DONE' $(FLAT_DIR)/$*/sta.log; then \
	  status=1; echo "FLAT FAIL: the session ended without a result" >> $(FLAT_DIR)/$*/sta.log; \
	fi; \
	grep '^FLAT ' $(FLAT_DIR)/$*/sta.log | sed 's/^/$*: /'; \
	if [ $$status -ne 0 ]; then echo "$*: failed with status $$status, see $(FLAT_DIR)/$*/sta.log"; fi; \
	exit $$status

# All corners and modes
# The sessions run under a make of this file alone, since the flow's own
# Makefile is not safe under -j.
.PHONY: flat-timing
flat-timing: $(if $(filter place,$(FLAT_SOURCE)),$(FLAT_PLACE_NETLIST))
	@mkdir -p $(FLAT_DIR)
	@$(MAKE) --no-print-directory -f $(FLAT_MAKEFILE) -k -j $(FLAT_JOBS) $(FLAT_SESSIONS); \
	status=$$?; \
	{ \
	  echo "Flat timing of wcs_top: worst and total negative slack, and the offset range of the"; \
	  echo "partitions' port registers from the mean clock arrival, by corner and mode (ps)"; \
	  for session in $(FLAT_SESSIONS:flat-session-%=%); do \
	    cat $(FLAT_DIR)/$$session/figures.txt 2>/dev/null || echo "$$session failed, see $(FLAT_DIR)/$$session/sta.log"; \
	  done; \
	  for session in $(FLAT_SESSIONS:flat-session-%=%); do \
	    if [ -f $(FLAT_DIR)/$$session/summary.txt ]; then echo; echo; cat $(FLAT_DIR)/$$session/summary.txt; fi; \
	  done; \
	} > $(FLAT_DIR)/summary.txt; \
	head -$(words x x $(FLAT_SESSIONS)) $(FLAT_DIR)/summary.txt; \
	echo "flat-timing: summary in $(FLAT_DIR)/summary.txt"; \
	exit $$status

# Self-test
# Each bad input must fail, and for its own reason. The cases run side by side
# as sessions of the slow corner in func mode.
FLAT_SELFTEST = $(FLAT_DIR)/selftest
FLAT_CASES = missing_spef no_partition partitions sparse_spef no_clock core_clock_only constant_ports tight_clock \
             timeout no_result partition_clock port_offset
FLAT_CASE_DIR = $(CURDIR)/tests/cases

flat_case_missing_spef = FLAT_VRF_SPEF_slow=$(FLAT_SELFTEST)/absent.spef
flat_fails_missing_spef = FLAT FAIL: FLAT_VRF_SPEF: no file
flat_case_no_partition = FLAT_VRF_NETLIST=$(FLAT_CASE_DIR)/flat_no_partition.v
flat_fails_no_partition = FLAT FAIL: wcs_top did not link
flat_case_partitions = FLAT_PARTITIONS='u_vrf0 u_vrf1 u_vrf2'
flat_fails_partitions = FLAT FAIL: wcs_top holds wcs_vrf as {u_vrf0 u_vrf1 u_vrf2 u_vrf3}
flat_case_sparse_spef = FLAT_VRF_SPEF_slow=$(FLAT_CASE_DIR)/flat_sparse.spef
flat_fails_sparse_spef = FLAT FAIL: parasitics annotate too few driven nets
flat_case_no_clock = FLAT_SDC_func=$(FLAT_CASE_DIR)/flat_no_clock.sdc
flat_fails_no_clock = FLAT FAIL: no setup check is timed
flat_case_core_clock_only = FLAT_SDC_func=$(FLAT_CASE_DIR)/flat_core_clock_only.sdc
flat_fails_core_clock_only = registers have no clock on their active edge
flat_case_constant_ports = FLAT_SDC_func=$(FLAT_CASE_DIR)/flat_constant_ports.sdc
flat_fails_constant_ports = FLAT FAIL: no I register of u_vrf0 is found
flat_case_tight_clock = FLAT_SDC_func=$(FLAT_CASE_DIR)/flat_tight_clock.sdc FLAT_FAIL_ON_SLACK=1
flat_fails_tight_clock = FLAT FAIL: negative slack
flat_case_timeout = FLAT_TIMEOUT=5
flat_fails_timeout = FLAT FAIL: no result within 5 s
flat_case_no_result = FLAT_SCRIPT=$(FLAT_CASE_DIR)/flat_no_result.tcl
flat_fails_no_result = FLAT FAIL: the session ended without a result
flat_case_partition_clock = FLAT_VRF_CLOCK=core_clk
flat_fails_partition_clock = FLAT FAIL: no clock pin inside u_vrf0 on its core_clk port
flat_case_port_offset = FLAT_PORT_OFFSET_LIMIT=0.1 FLAT_FAIL_ON_SLACK=0
flat_fails_port_offset = FLAT FAIL: port register offset beyond 0.1 ps

flat-case-%:
	! $(MAKE) --no-print-directory -f $(FLAT_MAKEFILE) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	  FLAT_DIR=$(FLAT_SELFTEST)/$* $(flat_case_$*) flat-session-slow-func
	grep -qF '$(flat_fails_$*)' $(FLAT_SELFTEST)/$*/slow-func/sta.log

# The reader of the annotation report must refuse a report it does not know.
flat-case-annotation_report:
	mkdir -p $(FLAT_SELFTEST)/annotation_report
	echo 'source $(FLAT_SCRIPTS)/annotation.tcl; read_annotation $(FLAT_CASE_DIR)/flat_annotation_bad.rpt' \
	  > $(FLAT_SELFTEST)/annotation_report/read.tcl
	! $(FLAT_STA) -no_init -no_splash -exit $(FLAT_SELFTEST)/annotation_report/read.tcl \
	  > $(FLAT_SELFTEST)/annotation_report/sta.log 2>&1
	grep -qF 'flat_annotation_bad.rpt is not understood' $(FLAT_SELFTEST)/annotation_report/sta.log

.PHONY: flat-timing-selftest
flat-timing-selftest: $(if $(filter place,$(FLAT_SOURCE)),$(FLAT_PLACE_NETLIST))
	@mkdir -p $(FLAT_SELFTEST)
	@rm -f $(FLAT_SELFTEST)/absent.spef
	@$(MAKE) --no-print-directory -f $(FLAT_MAKEFILE) -k -j $(FLAT_JOBS) flat-case-annotation_report $(FLAT_CASES:%=flat-case-%)
	@echo "flat-timing-selftest: every bad input failed as expected"

# Paths through the partition pins, flat against the partition views
# The worst paths through partition pins are picked flat at each corner and
# timed again on the views with the same top netlist and parasitics; the
# tables split each path at the partition pin (flow/flat/view_compare.py).
VIEW_COMPARE_DIR ?= $(FLAT_DIR)/view-compare
VIEW_COMPARE_VIEWS ?= $(CURDIR)/build/wcs_top/abstract
VIEW_COMPARE_COUNT ?= 10
view_compare = CMP_SIDE=$(1) CMP_CORNER=$(2) CMP_OUT=$(VIEW_COMPARE_DIR)/$(1)-$(2) CMP_COUNT=$(VIEW_COMPARE_COUNT) \
  CMP_PARTITIONS='$(FLAT_PARTITIONS)' CMP_LIBS='$(FLAT_LIBS_$(2))' CMP_VIEW_LIB=$(VIEW_COMPARE_VIEWS)/wcs_vrf_$(2).lib \
  CMP_TOP_NETLIST=$(FLAT_TOP_NETLIST) CMP_TOP_SPEF=$(FLAT_TOP_SPEF_$(2)) CMP_VRF_NETLIST=$(FLAT_VRF_NETLIST) \
  CMP_VRF_SPEF=$(FLAT_VRF_SPEF_$(2)) CMP_SDC=$(FLAT_SDC_func) $(3) \
  timeout $(FLAT_TIMEOUT) $(FLAT_STA) -no_init -no_splash -threads $(FLAT_THREADS) -exit $(FLAT_SCRIPTS)/view_compare.tcl \
  > $(VIEW_COMPARE_DIR)/$(1)-$(2).log 2>&1 && grep -q '^COMPARE DONE' $(VIEW_COMPARE_DIR)/$(1)-$(2).log \
  || { tail -3 $(VIEW_COMPARE_DIR)/$(1)-$(2).log; exit 1; }

.PHONY: view-compare
view-compare:
	mkdir -p $(VIEW_COMPARE_DIR)
	( $(call view_compare,flat,slow) ) & slow=$$!; ( $(call view_compare,flat,fast) ) & fast=$$!; \
	  wait $$slow && wait $$fast
	( $(call view_compare,view,slow,CMP_SELECT=$(VIEW_COMPARE_DIR)/flat-slow) ) & slow=$$!; \
	  ( $(call view_compare,view,fast,CMP_SELECT=$(VIEW_COMPARE_DIR)/flat-fast) ) & fast=$$!; \
	  wait $$slow && wait $$fast
	set -o pipefail; for session in slow:setup slow:hold fast:hold; do \
	  corner=$${session%%:*}; check=$${session#*:}; \
	  python3 $(FLAT_SCRIPTS)/view_compare.py $(VIEW_COMPARE_DIR)/flat-$$corner $(VIEW_COMPARE_DIR)/view-$$corner $$check \
	    > $(VIEW_COMPARE_DIR)/$$corner-$$check.tsv || exit 1; \
	  echo "view-compare: $$corner $$check in $(VIEW_COMPARE_DIR)/$$corner-$$check.tsv"; \
	  cut -f1,15-17 $(VIEW_COMPARE_DIR)/$$corner-$$check.tsv | column -t; \
	done
