# Flinders-WCS: bench, flow, sign-off and CI targets

SHELL := /bin/bash
JOBS ?= 6
SIGNOFF ?= signoff

.PHONY: all
all: place-vrf place-top

include flow/flow.mk
include flow/top.mk
include model/model.mk
-include tb/scan/scan.mk
-include flow/flat/flat.mk
-include scripts/checks.mk
include flow/kit/kit.mk
include eco/eco.mk
include flow/handoff.mk

# The top's views of the partition are taken from its routed database
$(VRF_RESULTS)/final/6_final.odb $(VRF_RESULTS)/final/6_final.spef &:
	$(MAKE) VRF_VARIANT=base finish-vrf

# Bench on the RTL, both levels, the way sign-off runs it
.PHONY: bench mutants
bench:
	$(SIGNOFF) run signoff/wcs_top.toml --only lock,design,bench -j $(JOBS) --out build/signoff/wcs_top.bench
	$(SIGNOFF) run signoff/wcs_vrf.toml --only lock,design,bench -j $(JOBS) --out build/signoff/wcs_vrf.bench

mutants:
	$(SIGNOFF) run signoff/wcs_top.toml --only coverage,mutants -j $(JOBS) --out build/signoff/wcs_top.mutants
	$(SIGNOFF) run signoff/wcs_vrf.toml --only coverage,mutants -j $(JOBS) --out build/signoff/wcs_vrf.mutants

# Four-state simulation: no control output unknown after reset, and its self-test
.PHONY: xcheck xcheck-selftest
xcheck:
	scripts/xcheck.sh

xcheck-selftest:
	! scripts/xcheck.sh +no_reset
	@echo "xcheck-selftest: the run without reset failed as expected"

# Early sign-off of the constraints: the partition on its CI placement, the top
# on its synthesized netlist over an abstract of that placement
CI_VRF_ODB = $(CURDIR)/build/wcs_vrf/results/asap7/wcs_vrf/ci/3_3_place_gp.odb

.PHONY: ci-early-vrf
ci-early-vrf:
	$(SIGNOFF) run signoff/wcs_vrf.toml --early $(CI_VRF_ODB)

# CI: sources, bench and mutants of both levels beside the partition's
# placement, then the placed partition's targets and both levels' constraints
.PHONY: ci ci-signoff
ci-signoff:
	$(SIGNOFF) run signoff/wcs_top.toml --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/wcs_top.ci
	$(SIGNOFF) run signoff/wcs_vrf.toml --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/wcs_vrf.ci

# The flow's own Makefile is not safe under a parallel make, so the sign-off
# checks run beside it as a background job of the shell instead.
ci:
	mkdir -p build
	$(MAKE) ci-signoff > build/ci-signoff.log 2>&1 & signoff_job=$$!; \
	$(MAKE) ci-place-vrf; place_status=$$?; \
	wait $$signoff_job; signoff_status=$$?; \
	cat build/ci-signoff.log; \
	test $$place_status -eq 0 && test $$signoff_status -eq 0
	$(MAKE) xcheck xcheck-selftest
	$(MAKE) VRF_VARIANT=ci check-floorplan-vrf check-floorplan-selftest
	$(MAKE) ci-early-vrf
	$(MAKE) VRF_ABSTRACT_ODB=$(CI_VRF_ODB) VRF_ABSTRACT_SPEF= ci-early-top

# Sign-off from a clean checkout: both levels to GDS and the sign-off command
# at each level (the partition first, because the top's levels check reads its
# report), then the kit-update ECO of both levels in the same order, the top's
# on the partition's ECO views, with their own sign-off. Then the hand-off views
# of both versions, and the project's own checks. An own check that fails while
# its name stands in signoff/pending leaves the run open, as the command does.
OWN_CHECKS = xcheck scan-shift-vrf scan-shift-top scan-inputs-vrf scan-inputs-top flat-timing \
             check-targets-vrf check-targets-top clock-report-vrf clock-report-top \
             eco-check eco-top-check flat-timing-eco clock-report-vrf-eco clock-report-top-eco \
             handoff-check handoff-check-eco

# Each own check fails on its bad inputs
.PHONY: own-selftests
own-selftests:
	$(MAKE) xcheck-selftest
	$(MAKE) scan-shift-selftest
	$(MAKE) checks-selftest
	$(MAKE) flat-timing-selftest
	$(MAKE) kit-update-selftest
	$(MAKE) eco-check-selftest
	$(MAKE) eco-top-check-selftest
	$(MAKE) handoff-check-selftest

.PHONY: signoff signoff-build
signoff-build:
	$(MAKE) VRF_VARIANT=base finish-vrf
	$(MAKE) finish-top

# Each flow step runs in the foreground with at most two background jobs of
# the shell beside it (sign-off runs, the partition's ECO, the frozen
# hand-off), each in a work folder of its own. That keeps up to about 15
# threads busy: a flow step takes 4 to 8, a sign-off run 6 and a hand-off
# session 3. No two sign-off runs overlap, because with --record each one
# writes runs/signoff.csv. SIGNOFF_FLAGS may add --record.
SIGNOFF_FLAGS ?=
OWN_LOGS ?= build/own-checks
signoff_run = $(SIGNOFF) run signoff/$(1).toml -j $(JOBS) $(SIGNOFF_FLAGS) > $(OWN_LOGS)/signoff-$(1).log 2>&1

signoff:
	mkdir -p $(OWN_LOGS)
	$(MAKE) kit-update
	$(MAKE) VRF_VARIANT=base finish-vrf
	status=0; \
	( $(call signoff_run,wcs_vrf) ) & vrf_job=$$!; \
	( $(MAKE) eco-vrf-views > $(OWN_LOGS)/eco-vrf.log 2>&1 ) & eco_vrf_job=$$!; \
	$(MAKE) finish-top || status=1; \
	wait $$vrf_job || status=1; \
	cat $(OWN_LOGS)/signoff-wcs_vrf.log; \
	wait $$eco_vrf_job || { status=1; tail -20 $(OWN_LOGS)/eco-vrf.log; }; \
	( $(call signoff_run,wcs_top); top_status=$$?; $(call signoff_run,wcs_vrf_eco) && exit $$top_status ) & \
	  signoff_job=$$!; \
	$(MAKE) eco-top-final || status=1; \
	wait $$signoff_job || status=1; \
	cat $(OWN_LOGS)/signoff-wcs_top.log $(OWN_LOGS)/signoff-wcs_vrf_eco.log; \
	( $(call signoff_run,wcs_top_eco) ) & top_eco_job=$$!; \
	( $(MAKE) handoff > $(OWN_LOGS)/handoff.log 2>&1 ) & handoff_job=$$!; \
	$(MAKE) handoff-eco || status=1; \
	wait $$handoff_job || status=1; \
	cat $(OWN_LOGS)/handoff.log; \
	$(MAKE) own-selftests || status=1; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) $$check > $(OWN_LOGS)/$$check.log 2>&1; then \
	    echo "PASS  $$check"; \
	  elif grep -q "^$$check[[:space:]]" signoff/pending; then \
	    echo "OPEN  $$check, listed in signoff/pending ($(OWN_LOGS)/$$check.log)"; \
	  else \
	    echo "FAIL  $$check ($(OWN_LOGS)/$$check.log)"; status=1; \
	  fi; \
	done; \
	wait $$top_eco_job || status=1; \
	cat $(OWN_LOGS)/signoff-wcs_top_eco.log; \
	exit $$status
