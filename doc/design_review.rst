Design review
=============

The plan was reviewed before design work by working concrete cases through
it. Each row gives the failing case, its severity, the fix now in the plan
and the specification, and the bench run (``+test=NAME``) or flow run that
shows the fix. Rows R2-1 to R2-5 come from a second review of the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A swap on SIMD 0 ends about 135 cycles after its command, but
       completion showed only in ring registers about 1 us away, and a drop
       showed nowhere in the core clock. A wave issued early read the old
       wave's rows.
     - high
     - Core-clock status outputs ``swap_st_accept``, ``swap_st_drop``,
       ``swap_st_reason``, ``swap_st_busy``, ``swap_st_drain_done``,
       ``swap_st_fill_done``; a filled slot may be issued from the cycle
       after its fill-done strobe. Their 410 ps output budget is the
       specification's own.
     - ``drops`` (issue in the cycle after the strobe, every reason)
   * - DR-2
     - SIMD 0 addresses its row 1 in swap bank 1 in a phase-1 cycle; the data
       returns in phase 2, when the current phase joins SIMD 0 to bank 2, so
       SIMD 0 got SIMD 1's row.
     - high
     - The fill crossbar selects with the read's address phase, delayed by the
       macro latency, and the row index travels with the data.
     - ``workload`` (four SIMDs, a different pattern per SIMD and row)
   * - DR-3
     - With a 5-cycle credit loop and 4 credits, row 4 misses its phase and
       waits to cycle 8, so a context takes about 256 cycles.
     - high
     - The loop is counted register by register in the plan; ``SWAP_DEPTH``
       must be at least 5, and the pipeline model raised that to 6. It is 8
       (see R2-3).
     - ``workload`` (``FIGURE swap_cycles``, goal 144), ``credits``
   * - DR-4
     - A fill alone into an empty slot waited for a drain that never ran, so
       no credit returned and the SIMD stayed busy.
     - high
     - A fill alone writes at once and needs no free context.
     - ``drops`` (fills alone from a full table)
   * - DR-5
     - A core reset in mid-swap left contexts draining or filling for good,
       and after power-up or shift the table was unknown.
     - high
     - A core reset frees every context, idles every SIMD and clears the
       command path; the ring latches that it happened. After shift both
       resets are needed.
     - ``core_reset``, ``both_resets``, the four-state simulation
   * - DR-6
     - With the crossbar east of bank 3, the cut over bank 3 carried all
       1,024 read-data nets plus write data on M6, which has about 1,130
       tracks there.
     - high
     - Operand buses run east through the bank channels, each channel adding
       its bank; at most about 800 nets cross a macro. Swap-out select goes
       north on M5, write data south on M4.
     - global route of the placed partition with no overflow, congestion map
       in ``runs/``
   * - DR-7
     - One-bank execution traffic against a register-major drain collided at
       every register boundary: 4 rows in 5 cycles.
     - medium
     - Swap order puts row k in bank k mod 4, and drain and fill may take row
       k+1 when row k's bank is taken, with entries kept by row index.
     - ``swap_load``
   * - DR-8
     - Nine drains alone fill contexts 0 to 8; a swap that fills wave 18
       (context 8) needs a free context in macro 0, which is full, and was
       dropped with 7 contexts free.
     - medium
     - A drain alone takes the lowest free context in the macro with more
       free contexts; a combined command whose other macro is full runs as a
       drain then a fill.
     - ``drops``
   * - DR-9
     - D to M is a few microns; at FF a scan flop's clock-to-Q is about 10 ps
       short of the macro's hold on each of 1,104 macro inputs.
     - medium
     - The budget gives D to M its hold: about one delay cell per macro input.
     - Shown by the routed partition of the first full pass: the 1,104 macro
       input hold checks pass at FF in both modes, the worst at +4.1 ps
       (``runs/first-pass.rst``).
   * - DR-10
     - The registers on the top's port paths are the partitions' I and O
       registers, so a late partition clock eats the port budgets.
     - medium
     - Each partition clocks its I and O registers from a balanced branch,
       and the top's tree balances each partition's clock pin, with its
       insertion delay, against the top's registers.
     - Shown, not met, by the flat timing of the first full pass
       (``make flat-timing``): the partitions' I and O registers arrive
       -97.1 to +96.9 ps from the mean of all core registers at SS and
       -109.0 to +105.7 ps at FF, against 45.45 ps (``runs/first-pass.rst``);
       on top route 4, -82.2 to +90.7 ps at SS and -80.1 to +89.1 ps at FF
       (``runs/wcs_top-route-4.rst``). The cause inside the partition is in
       ``runs/wcs_vrf-cts-explore-2.rst``. With the partition's own tree
       (top route 6 on clock tree 1) each partition's registers lie within
       56.4 ps of each other and the offsets are -61.5 to +37.6 ps at SS and
       -59.5 to +41.7 ps at FF (``runs/wcs_top-route-6.rst``), because the
       top's tree brought ``u_vrf3`` about 50 ps before the other partitions.
       Closed by the top's own clock structure: in the flat timing of the
       clean ``make signoff`` of commit d81c058 the offsets are -37.1 to
       +18.9 ps at SS and -25.8 to +26.1 ps at FF (``runs/clean-pass-2.rst``),
       and on top route 7 -39.0 to +20.2 ps and -26.0 to +18.4 ps
       (``runs/wcs_top-route-7.rst``). In the flat timing of clean run 5
       (commit dacc672, release 1.1) they are -38.1 to +19.7 ps at SS and
       -21.0 to +16.6 ps at FF, with setup and hold met in both modes
       (``runs/clean-pass-5.rst``).
   * - R2-1
     - A fill alone while execution reads bank 0 for 20 cycles: row 1 is
       written before row 0 and returns a credit, so the top sends row 6,
       which lands in entry 0 while row 0 still waits there.
     - high
     - Credits return in row order: row k+1's credit waits for row k's.
     - ``credits`` (one bank busy for 20 cycles during a fill)
   * - R2-2
     - The reset synchronizer's output falls between ring clock edges, so a
       posted write's request flop can miss the reset while its payload
       flops see it, and a corrupted write reaches the running core.
     - high
     - Two plain flops follow each reset synchronizer and every synchronous
       reset comes from the second; the reset lengths include them.
     - ``ring_reset`` (ring reset in each cycle of a posted write)
   * - R2-3
     - With 6 entries, execution taking all banks 2 cycles in 10 makes each
       late row miss its phase, the buffer fills and reading stops while the
       banks are free: about 171 cycles for 128 free ones.
     - medium
     - ``SWAP_DEPTH`` is 8, covering the 5-cycle loop and 3 cycles of phase
       wait.
     - ``swap_load`` (drain and fill within 180 cycles under that pattern)
   * - R2-4
     - A ring write that initialises context 3 races a command that takes
       context 3 as the lowest free one; no rule chose the winner.
     - medium
     - A MAP_ENTRY write applies only to a free or saved context that no
       command takes in that cycle, and only with state free or saved and a
       wave that no other live context holds; otherwise it is rejected with a
       sticky error.
     - ``ring_regs``
   * - R2-5
     - A fill command while that SIMD's fill is disabled had three possible
       readings, two of which hang the scheduler; a ring reset in mid-fill
       raised the same question.
     - medium
     - Fill and overlap enables live in the core domain with a core reset
       value of all ones and survive a ring reset; a fill command on a
       disabled SIMD is dropped whole with reason 3.
     - ``ring_regs``, ``ring_reset``

Kit-update ECO review
---------------------

The requirements name the paths that the kit update threatens: each
partition's 768 operand bits from the bank SRAMs through the bank-to-operand
crossbar, the top's two 256-bit swap crossbars that join every partition to
every store bank, and the request fanout to the eight bank SRAMs; the update's
10% more wire capacitance and its banned XOR, XNOR, majority and adder cells
land on them. Flat timing (``make flat-timing``, and ``make flat-timing-eco``
on the ECO) reports the worst path of each of these structures at each corner
and mode: the operand crossbar from the bank SRAMs into the operand
registers, the request fanout from the issue registers into the bank
channels' registers and the bank SRAMs' address, enable and write pins, the
drain crossbar from the partitions into the store SRAMs' inputs, and the fill
crossbar from the store SRAMs. The table gives them for release 1.0
(``runs/clean-pass-3.rst``), the frozen design with the installed kit and its
ECO with the updated kit, both levels' netlists and SPEF, read with the
flat-timing script of commit 740d862 on that run's results (output in
``build/review/flat-frozen`` and ``build/review/flat-eco``); setup at SS and
hold at FF, in ``func``, in ps.

.. list-table::
   :header-rows: 1

   * - structure
     - frozen setup
     - ECO setup
     - frozen hold
     - ECO hold
   * - bank-to-operand crossbar
     - +101.3
     - +62.6
     - +169.5
     - +169.7
   * - request fanout to the bank channels and SRAMs
     - +25.6
     - -7.4
     - +9.5
     - +9.3
   * - drain crossbar (partitions into the store)
     - -38.0
     - -140.4
     - +48.7
     - +58.9
   * - fill crossbar (store out to the fill engines)
     - +110.1
     - +112.9
     - +200.6
     - +201.3

The update costs the operand crossbar 38.7 ps and leaves it 62.6 ps of
setup. The request fanout loses 33.0 ps and misses by 7.4 ps, on the write
path from ``u_issue.wb_valid_q`` into a bank channel's write-data register:
the partition's ECO replaced 61 banned cells in place and its repair did not
recover those 7.4 ps (``wcs_vrf-eco`` sign-off: 2 endpoints). The drain
crossbar, which already missed by 38.0 ps in the frozen top because its
crossing nets run round the partitions on M2 to M5
(``runs/wcs_top-route-10.rst``), loses a further 102.4 ps with the 10% of
wire capacitance. Whether the ECO's route sent those nets round the
partitions again, and which share of the loss falls on the top's 448
replaced cells, was not measured.
The fill crossbar keeps its margin. Hold holds on all four at FF.

The flow after the release changes three things on these paths: the top's
global route takes no share of M7 over the partitions, the top's repair
round repairs setup to 15 ps, and each ECO repairs once more on its routed,
extracted result. On the trials of that flow, frozen top route 11 and its ECO
(``runs/wcs_top-route-11.rst``, ``runs/wcs_top-eco-3.rst``, flat timing in
``build/wcs_top12/flat`` and ``build/eco-top12/flat``), the same table reads:

.. list-table::
   :header-rows: 1

   * - structure
     - frozen setup
     - ECO setup
     - frozen hold
     - ECO hold
   * - bank-to-operand crossbar
     - +101.3
     - +59.8
     - +169.5
     - +168.7
   * - request fanout to the bank channels and SRAMs
     - +25.6
     - +4.2
     - +9.5
     - +9.2
   * - drain crossbar (partitions into the store)
     - +2.7
     - -35.7
     - +51.2
     - +57.8
   * - fill crossbar (store out to the fill engines)
     - +145.1
     - +109.7
     - +201.4
     - +203.3

The request fanout now meets setup after the update, and the drain crossbar
is the one structure left short, by 35.7 ps on one drain bit of ``u_vrf0``
whose partition pin drives 27.2 fF of wire to its first buffer. These are
trials, not a clean run.
