build sign-off 1: make signoff of commit 80b47ee on the working build
=====================================================================

One ``make signoff`` in the working copy at commit 80b47ee, on the build
folder that already held the four current layouts, with the sign-off rows
recorded::

  make signoff SIGNOFF_FLAGS=--record

It started at 04:08 on 2027-01-01 and ended at 06:08 with status 0
(120 minutes). This is not a clean run: the build folder was not empty, and
make found every flow stage up to date, so no stage of either level or
either ECO ran again. The run judged these databases:

- partition route 5 (``runs/wcs_vrf-route-5.rst``), the build of 2026-12-31
- partition ECO 4 (``runs/wcs_vrf-eco-4.rst``), the build of 2026-12-31
- top route 15 (``runs/wcs_top-route-15.rst``), built on 2026-12-31 by the
  flow of commit ec6b7ba
- top ECO 7 (``runs/wcs_top-eco-7.rst``, trial 7e), built on 2027-01-01 by
  the ECO scripts of commit 840988e

Between those commits and 80b47ee the files that the flow stages read
changed in two ways only: both levels' ``config.mk`` name the typical
Liberty files, which only the clock reports read, and one comment in
``flow/common/slew_extracted.tcl`` changed. The ECO scripts are unchanged
since 840988e. The run wrote again what has no stage date of its own: the
partition ECO's views (its abstract rule found nothing to do) and the
hand-off folders of both versions.

The lock folder was in place, so ``lock`` was compared at every level.
Nothing else of ours ran on the machine beside it.

Sign-off
--------

::

  SIGNOFF PASS wcs_vrf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS wcs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS wcs_vrf-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS wcs_top-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - configuration
     - setup at SS
     - hold at FF
     - power (sign-off)
     - DRC passed (seconds from the run's start)
     - changed instances
   * - ``wcs_vrf``
     - +9.2 ps
     - +2.1 ps
     - 62.1 mW
     - 830 s
     - frozen design
   * - ``wcs_top``
     - +43.6 ps
     - +9.6 ps
     - 331.2 mW
     - 2,691 s
     - frozen design
   * - ``wcs_vrf-eco``
     - +19.0 ps
     - +3.5 ps
     - 62.7 mW
     - 801 s
     - 1.16%
   * - ``wcs_top-eco``
     - +8.9 ps
     - +10.0 ps
     - 335.1 mW
     - 2,772 s
     - 4.76% as sign-off counts it

The top ECO's run passes ``levels``, which its run of 02:08 on the same
database had failed because no run of its own had then judged the
partition ECO's GDS; its power now counts each partition with the 62.74 mW
of the partition ECO's own run. ``--record`` changed one figure in
``runs/signoff.csv``: ``wcs_top-eco`` ``power_mw`` from 84.1 (the earlier
run's, without the partitions) to 335.1. Every other recorded figure of the
four configurations is unchanged.

Own checks
----------

The self-tests of the own checks failed on each of their bad inputs as
expected, and every own check passed::

  PASS  xcheck
  PASS  scan-shift-vrf
  PASS  scan-shift-top
  PASS  scan-inputs-vrf
  PASS  scan-inputs-top
  PASS  flat-timing
  PASS  check-targets-vrf
  PASS  check-targets-top
  PASS  clock-report-vrf
  PASS  clock-report-top
  PASS  eco-check
  PASS  eco-top-check
  PASS  flat-timing-eco
  PASS  clock-report-vrf-eco
  PASS  clock-report-top-eco
  PASS  handoff-check
  PASS  handoff-check-eco

Each ran again in this run; their figures are those of the records above:
flat timing slow ``func`` setup +28.3 ps, hold +2.6 ps at FF, ``shift``
setup +1,087.9 ps (frozen); +3.2 ps, +2.3 ps and +990.8 ps (ECO); hand-off
files 13 and 9 (frozen), 28 and 24 (ECO).

What it does not show
---------------------

A clean ``make signoff`` of this commit, from an empty build folder, has
not run. It lays out the partition, the top and the top's ECO one after
another before the top ECO's sign-off, over ten hours on this machine.
