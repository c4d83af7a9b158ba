wcs_vrf ECO 2: the kit update on clock tree 5 (variant treefinal9)
==================================================================

The partition's kit-update ECO (``runs/wcs_vrf-eco-1.rst``) ran again, on the
best routed partition of the day: clock tree 5's first route taken through
the mended repair round, variant ``treefinal9`` (``runs/wcs_vrf-clock-tree-1.rst``,
last section), whose sign-off passes slack and clocks and misses 7 slew pins.
The stages and scripts are those of commit 1dd5b00, with the frozen database
pointed at the variant and a work folder of its own::

  make eco-vrf-views ECO_WORK=build/eco9/wcs_vrf \
    ECO_VRF_FROZEN=build/wcs_vrf/results/asap7/wcs_vrf/treefinal9/6_final.odb ECO_THREADS=4
  make eco-check ECO_WORK=build/eco9/wcs_vrf \
    ECO_VRF_FROZEN=build/wcs_vrf/results/asap7/wcs_vrf/treefinal9/6_final.odb

The whole ECO with its views took about 40 minutes at 4 threads. Sign-off
ran on a copy of ``signoff/wcs_vrf_eco.toml`` whose ``[frozen]`` start and
``eco`` folder point at these databases, timing, layout and frozen groups,
``-j 3``, out folder ``build/signoff/wcs_vrf_eco9``.

Replacement and size of the change
----------------------------------

::

  eco replace: 61 banned cells replaced by 61 gates, complements found on 20 nets and made by 51 new inverters
  eco replace: 112 new cells, 5 gates moved off the banned cell's place by legalisation, 193 nets on them to be routed again
  eco_check: banned cells left 0
  eco_check: 27313 instances frozen without fill, decap and taps, 27416 after
  eco_check: 168 added, 65 removed, 30 resized, 0 moved only
  eco_check: 263 changed, 0.96% of the frozen instances (limit 5%)

Timing with the updated rules
-----------------------------

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - ``treefinal9`` (frozen, installed rules)
     - ECO (updated rules)
   * - setup WNS at SS (ps)
     - +2.8
     - +17.9
   * - hold WNS (ps)
     - +2.2 at FF
     - +2.6 at FF
   * - pins over the 320 ps slew limit at SS
     - 7 (372.9 ps)
     - 8 (348.9 ps)
   * - worst register clock pin at TT (ps, limit 60)
     - 59.2
     - 62.8
   * - port registers from their mean at SS (ps)
     - 31.2
     - 34.6
   * - static IR drop, worst rail
     - 0.89%
     - 0.91%
   * - frozen ports, pins, pin order, outline, clock tree
     - 
     - no change

With the updated rules the replaced netlist read setup -17.2 ps, hold
-8.2 ps at FF and 19 slew misses (the hold cells that drive a long wire among
them, ``hold10586/Y`` at 405.3 ps); the ECO repair, with its 30 ps setup
margin, resized 25 cells and put in 51 hold buffers and left 5 slew misses on
its own estimate. The raised capacitance takes the one
register clock pin that ``treefinal9`` had brought to 59.2 ps (behind the gate
copy ``u_swap_out.u_out_gate.u_icg_copy20``, now an ``ICGx5``) to 62.8 ps,
and leaves 8 slew pins at SS, of which 3 are the bank channels' write-data
selects (``_24023_/B1`` and its copies, 348.9 ps) and the rest port buffers
and one hold cell. The ECO repair keeps the frozen clock tree, so the clock
pin stays open; the slew pins need the same extracted-slew buffering as the
frozen repair round.

Not run on this result: DRC, LVS, equivalence, the bench and the other
groups of sign-off.
