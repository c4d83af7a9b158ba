wcs_top route 2: the top to GDS on the views of partition route 4
==================================================================

The top was taken from synthesis to GDS on the views of partition route 4
(variant ``final``), in a work folder of its own (``build/wcs_top_r6``, later
made ``build/wcs_top``)::

  make finish-top TOP_WORK=build/wcs_top_r6 VRF_ABSTRACT_ODB=.../final/6_final.odb \
    VRF_ABSTRACT_SPEF=.../final/6_final.spef

The run used the top's clock tree, route and report scripts as they stood at
each stage; the balancing of the partitions' clock pins was the one in
``flow/wcs_top/cts_finish.tcl``, and ``clock_retrim.tcl`` came after it and was
not used here.

Views of the partition
----------------------

Each corner's view was written in a session of its own from the routed
partition and its SPEF, with the SDC's port drivers left out. The views carry
the partition's insertion delay as its clock tree path, 312.5 to 583.0 ps at
SS.

Clock tree
----------

The tree builder took the top's registers and clock gates. The eight store
SRAMs got leaf buffers of their own on the register tree, and the four
partition clock pins a branch of their own, delayed so that each pin plus the
view's insertion meets the top's registers::

  cts_prepare: 8 SRAM and 4 partition clock pins taken off clk
  cts_finish: partition gaps before balancing (ps, slow) u_vrf0/clk -426.5 u_vrf1/clk -396.4 u_vrf2/clk -240.3 u_vrf3/clk -170.7
  cts_finish: partition gaps after balancing (ps, slow) u_vrf0/clk 1.8 u_vrf1/clk 10.5 u_vrf2/clk -11.0 u_vrf3/clk -7.9

Global and detailed route
-------------------------

Global route was clean (13.5% usage, overflow 0). Its setup repair found 241
endpoints and stopped at -178.8 ps on ``u_vrf0/scan_in[7]``; its hold repair
added 107 buffers and stopped at -28.6 ps (RSZ-0064). The detailed route ran
all 64 iterations in 36 minutes (13,277, 3,169, 2,952, 171, 36, then 1) and
left one short on M6 against the obstruction of ``u_vrf2``::

  violation type: Short
    srcs: inst:u_vrf2 net:net25162
    bbox = (282.0370, 578.6240) - (282.0660, 578.6560) on Layer M6

The final report (one SPEF for both corners) reads setup -108.49 ps (TNS
-9,582.7 ps, 340 endpoints), 209 hold violations and 157 pins over the slew
limit. The top holds 44,808 instances of its own without fill (17,716 taps,
27,092 cells), 1,009 mm of wire, and 68% utilization with the partitions
counted as macros. Place took 4 min 50 s, the tree 4 min 25 s, global route
15 min 11 s and detailed route 37 min 46 s.

Sign-off and flat timing of this run are in ``first-pass.rst``.

Not done or not checked
-----------------------

* The M6 short and the timing misses were not repaired; the top has no repair
  round after its detailed route yet.
* The detailed route did not converge below one violation.
