# Scan shift simulation of the final netlists and its self-test

SCAN_VRF_NETLIST ?= $(CURDIR)/build/wcs_vrf/results/asap7/wcs_vrf/final/6_final.v
SCAN_TOP_NETLIST ?= $(CURDIR)/build/wcs_top/results/asap7/wcs_top/final/6_final.v
SCAN_BUILD ?= $(CURDIR)/build/scan
SCAN_SHIFT = tb/scan/scan_shift.sh

.PHONY: scan-shift-vrf scan-shift-top scan-shift-selftest
scan-shift-vrf:
	$(SCAN_SHIFT) $(SCAN_BUILD)/vrf wcs_vrf $(SCAN_VRF_NETLIST)

# The top's netlist holds the partitions as modules, so their netlist is read too.
scan-shift-top:
	$(SCAN_SHIFT) $(SCAN_BUILD)/top wcs_top $(SCAN_TOP_NETLIST) $(SCAN_VRF_NETLIST)

# Each trace case must fail with the message its first line expects. The shift
# cases must pass the trace and then fail on exactly one chain, once on a small
# netlist and once on a copy of the partition's netlist.
SCAN_TRACE_CASES = broken fork loop crossed unreached
SCAN_SELFTEST = $(SCAN_BUILD)/selftest

scan-shift-selftest:
	@mkdir -p $(SCAN_SELFTEST)
	@for name in $(SCAN_TRACE_CASES); do \
	  case_file=tests/cases/scan_$$name.v; \
	  expected=$$(sed -n '1s/.*(expect "\(.*\)").*/\1/p' $$case_file); \
	  test -n "$$expected" || { echo "scan-shift-selftest: $$case_file names no expected message"; exit 1; }; \
	  if $(SCAN_SHIFT) --trace-only $(SCAN_SELFTEST)/$$name wcs_vrf $$case_file > $(SCAN_SELFTEST)/$$name.log 2>&1; then \
	    echo "scan-shift-selftest: $$name passed the trace"; exit 1; fi; \
	  grep -F "SCAN ERROR" $(SCAN_SELFTEST)/$$name.log | grep -qF "$$expected" || { \
	    cat $(SCAN_SELFTEST)/$$name.log; echo "scan-shift-selftest: $$name failed without \"$$expected\""; exit 1; }; \
	  echo "scan-shift-selftest: $$name failed as expected: $$(grep -F "$$expected" $(SCAN_SELFTEST)/$$name.log)"; \
	done
	@test -s $(SCAN_VRF_NETLIST) || { echo "scan-shift-selftest: no netlist $(SCAN_VRF_NETLIST)"; exit 1; }
	awk -f tests/cases/scan_se_low.awk $(SCAN_VRF_NETLIST) > $(SCAN_SELFTEST)/wcs_vrf_se_low.v
	@for name in small full; do \
	  if [ $$name = small ]; then netlist=tests/cases/scan_se_low.v; else netlist=$(SCAN_SELFTEST)/wcs_vrf_se_low.v; fi; \
	  log=$(SCAN_SELFTEST)/se_low_$$name.log; \
	  if $(SCAN_SHIFT) $(SCAN_SELFTEST)/se_low_$$name wcs_vrf $$netlist > $$log 2>&1; then \
	    echo "scan-shift-selftest: se_low_$$name passed the shift"; exit 1; fi; \
	  grep -q '^SCAN TRACE PASS' $$log || { cat $$log; echo "scan-shift-selftest: se_low_$$name failed in the trace"; exit 1; }; \
	  failed=$$(grep -c '^SCAN chain .* FAIL$$' $$log); passed=$$(grep -c '^SCAN chain .* PASS$$' $$log); \
	  test "$$failed" -eq 1 && test "$$passed" -eq 7 || { \
	    cat $$log; echo "scan-shift-selftest: se_low_$$name had $$failed chains failing and $$passed passing"; exit 1; }; \
	  echo "scan-shift-selftest: se_low_$$name failed as expected: $$(grep '^SCAN chain .* FAIL$$' $$log)"; \
	done
	@echo "scan-shift-selftest: every bad input failed as expected"
