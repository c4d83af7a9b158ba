Shift constraints on the scan flops' SE pins
============================================

Both levels' shift SDC held ``scan_en`` at 1 on the port. The constant
reaches the SE pin of every ICGx1, and plain OpenSTA then passes no clock
edge through the gate, so the registers behind the partition's 27 gates
(6,912 of its 7,384) had no check in the hand-off shift SDC, and the CI
placement check set 8,960 endpoints apart as unconstrained. The SDC now
holds SE at 1 on the scan flops' own pins and gives the port the scan
ports' 4 ns budget. The frozen partition of release 1.2 (rebuilt byte for
byte on 2026-12-28 at commit d816b59) was timed with both files.

.. list-table::
   :header-rows: 1

   * - shift, frozen partition
     - SDC on the port
     - SDC on the SE pins
   * - plain OpenSTA, unconstrained endpoints
     - 8,960
     - 0
   * - plain OpenSTA, register data pins with a setup check
     - 828
     - 15,872
   * - sign-off timed endpoints
     - 35,410
     - 36,196 (the gates' SE pins added)
   * - sign-off shift setup, SS / FF
     - +5.697 / +5.842 ns
     - +3.053 / +4.283 ns (``scan_en`` into the gates' SE pins)
   * - sign-off shift hold, SS / FF
     - +10.3 / +1.2 ps
     - +10.3 / +1.2 ps

The sign-off command had already timed the gated registers with the old
file, so its slacks do not move; the tools that were blind are the ones
that read the SDC with plain OpenSTA. ``make ci-place-vrf`` passes in both
modes with the new file, and ``make check-place-selftest`` fails as it
must on an SDC that holds the port (8,960 unconstrained endpoints).

Whole sign-off of ``wcs_vrf`` on the new constraints (``signoff run
signoff/wcs_vrf.toml -j 4 --record``): SIGNOFF OPEN, 27 checks pass, setup
+12.66 ps, hold +1.17 ps, power 61.898 mW. ``electrical`` fails on
``port_buffers``: with the port live in shift, ``scan_en`` is seen to meet
the SE pins of 8 swap-out scan flops without a port buffer (repair_design
buffered the rest of its loads with two BUFx16f). The routed partition is
unchanged, so the miss stands in ``signoff/pending`` until the next layout
buffers the port.

The new clock report of the partition ECO (``make clock-report-vrf-eco``)
reads two clock gate pins on ``clk_tap_54`` over the 100 ps limit at SS in
both modes: ``u_swap_out.g_entry[3].u_gate.u_icg_copy24/CLK`` 105.1 ps
(frozen 99.4 ps) and ``u_swap_out.g_entry[2].u_gate.u_icg_copy20/CLK``
105.0 ps (frozen 99.2 ps); FF passes at 97.7 ps. The tap is already the
largest buffer and the ECO holds the clock tree, so this is listed in
``signoff/pending``. Not run: the top's shift timing, clock reports and
hand-off SDC with the new file, because no routed top of the current RTL
existed yet.
