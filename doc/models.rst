Swap protocol models
====================

The swap protocol between the swap controller in ``wcs_top`` and the swap
engine of each ``wcs_vrf`` partition is checked with two Murphi models,
run by rumur. ``model/swap_messages.m`` holds the messages between the
controller and a partition. ``model/swap_pipeline.m`` holds the swap engine
of one partition and the store side of its swaps cycle by cycle, with the
bank arbitration and both register loops. ``make model`` generates, compiles
and runs both under ``build/model/`` and fails when either finds an error or
does not finish within 300 s. It is not part of CI.

The message model
-----------------

The model has two SIMDs and four contexts, two in each store macro. SIMD 0
has its partition in full, with one slot of 4 rows and swap-out and swap-in
buffers of 2 entries. SIMD 1 runs each of its swaps as whole steps (drain
done, last fill row read, fill done), so it only competes with SIMD 0 for
contexts and wave numbers. SIMD ``p`` names waves ``2p`` and ``2p+1``, and
each command has a nondeterministic overlap enable. Four rows put every
phase and bank in use once and wrap each buffer twice.

A step of the model is a message or a clock edge. Drain reads, fill writes,
commands and resets may come at any time between edges. At each edge the
partition presents its oldest row on ``sw_out`` when the phase is the row's,
the controller reads a store row for the fill when the phase is the row's
and it holds a credit, a row read at the previous edge arrives on ``sw_in``,
and at most one credit is returned. A core reset clears the controller at
once and each partition at some later step, and the controller leaves reset
only when both partitions are in it.

Every row carries a tag: the row index and the wave it was drained as (a
ghost label). The model stops with an error on any message that its
receiver does not expect: a ``sw_cmd`` while the partition swaps, a drained
row out of order or outside a drain, a ``sw_in`` row outside a fill, out of
order, or into an entry that still holds a row, a credit with every credit
held, and a fill done before every row was read. Its invariants are:

* a context is owned by at most one swap, and is draining or filling
  exactly when a swap owns it,
* no two contexts that are not free hold one wave,
* an overlapped drain and fill use different macros, and a drain write
  and a fill read never meet in one store macro in one cycle,
* a busy SIMD always has a step left other than the clock.

The data checks sit on each move. A row written to the store must carry
its own index and the drained wave's label, so the fill cannot have
overwritten it first. A row written to the bank must carry its own index
and the label of the wave that the command asked to fill.

The model leaves out the fill enable (reason 3 only drops), the ring and
its MAP_ENTRY writes, execution traffic (the drain and fill may simply wait),
more than one slot per SIMD, and SIMD 1's partition. The store bank rule
``(f + p) mod 4`` keeps SIMDs apart by arithmetic and is not modelled.

The pipeline model
------------------

The model has one partition with 8 rows, 4 banks and ``SWAP_DEPTH`` 6, and
the store side of its swaps in the controller. The command is one of
overlapped drain and fill, drain then fill, drain alone and fill alone, and
reaches the partition in a cycle of any phase. In every cycle execution
holds any subset of the four banks (16 choices). The bank goes to execution,
then to the drain read, then to the fill write.

.. list-table::
   :header-rows: 1

   * - loop
     - cycle n
     - n+1
     - n+2
     - n+3
     - n+4
     - n+5
   * - drain reservation
     - entry reserved, read addressed
     - D register
     - macro output
     - row in its entry
     - row on ``sw_out``, written to the store
     - entry reserved again
   * - fill credit
     - credit spent, store read addressed
     - store macro output
     - top register, row on ``sw_in``
     - row in its entry, written to the bank
     - ``sw_in_credit``
     - credit spent again

The context table holds the two contexts of the command. Status strobes
are registered at the top, busy falls in the cycle of the last strobe, and
a command given in that cycle reaches the partition two cycles later, when
the model checks that the partition and the store side are idle. Idle
fields are undefined.

The model checks that no swap-out or swap-in entry is written while it
holds a row not yet taken, that every drained row reaches the store as the
old row of its own index, that every filled row reaches the bank as the new
row of its own index, that every row of the slot holds the new wave in the
cycle of the fill-done strobe, and that the swap and the next command
always complete (rumur liveness). With no execution traffic since the
command, once the first row has moved, a row must go out on ``sw_out`` and
a row must be read from the store in every cycle until the last one.

The model leaves out resets, the second SIMD and the operand reads
themselves (only the banks they hold).

Decisions
---------

The specification does not settle the points below. The models use them as
rules, and each should be written into the interface specification.

#. A command given in cycle t and accepted gives ``sw_cmd_valid`` in cycle
   t+2, with the status. The controller may address the first fill read in
   t+2, and the partition starts its drain and fill in t+3.
#. The drain reservation loop is 5 cycles as in the table above. The entry
   stays reserved until the end of the cycle in which its row is on
   ``sw_out``.
#. The partition presents row k in the first cycle of phase ``k mod 4`` in
   which the row is in its entry. The controller reads fill row r in the
   first cycle of phase ``r mod 4`` in which it holds a credit.
#. The drain reads row k+1 ahead only when execution holds row k's bank.
   When row k's entry is not free, the drain waits. The fill writes row k+1
   ahead when row k cannot be written in that cycle (its bank is held by
   execution or the drain read, or the drain has not read it yet).
#. The credit of row k is registered at the end of the cycle in which row k
   and every row before it have been written, one credit a cycle, and
   ``sw_fill_done`` comes with the credit of row 127.
#. In a drain followed by a fill, the controller gives the fill's
   ``sw_cmd`` and its first store read only after the last drained row has
   been written to the store. The partition is idle from the cycle after
   its last ``sw_out`` row.
#. While in reset the controller ignores ``sw_out``, ``sw_in_credit`` and
   the done signals. A partition enters the core reset two cycles after the
   controller and leaves it two cycles later, so the minimum core reset of
   16 cycles puts every partition in reset before the controller leaves it.
#. ``swap_st_busy[p]`` falls in the cycle of the later of the two strobes
   when a command both drains and fills (counterexample 1).
#. ``SWAP_DEPTH`` is at least 6 (counterexample 2).

Results
-------

Both models pass at the sizes above in the run of ``make model`` with 2
threads.

.. list-table::
   :header-rows: 1

   * - model
     - size
     - states
     - rules fired
     - time
   * - ``swap_messages``
     - 2 SIMDs, 4 contexts, 4 rows, depth 2
     - 2,396,898
     - 11,764,740
     - 82 s
   * - ``swap_pipeline``
     - 1 partition, 8 rows, 4 banks, depth 6
     - 42,196
     - 674,864
     - 5 s

The pipeline model was also run by hand at 16 rows with 2 threads, with no
error (314,138 states, 40 s). A message model with four waves for SIMD 1 or
with execution writes to the slot did not finish in 300 s and was cut down
to the size above.

Counterexamples
---------------

**1. Busy falls before the drain ends.** The interface specification says
that ``swap_st_busy[p]`` falls "in the cycle of the last strobe of the
command (the drain's for a drain alone, otherwise the fill's)". In an
overlapped swap the fill can end first. In the pipeline model, execution
holds bank 3 (``busy_banks`` 8) in the cycles in which the drain would read
row 7, so row 7 misses its phase 3 and waits four cycles in the swap-out
buffer. The fill writes row 7 right after the drain has read it,
``sw_fill_done`` follows, busy falls, and the next command reaches the
partition while row 7 is still waiting::

    Rule "cycle", busy_banks: 8 fired.   (three times)
    ...
    st_fill_done:true
    busy:false
    next command finds the swap still running

The message model finds the same fault on the controller side: SIMD 1 saves
wave 2, takes an overlapped drain of wave 3 with a fill of wave 2, the fill
ends, and a new drain of wave 2 is accepted while wave 3 is still draining,
so context 2 is left draining with no owner (invariant "context state
matches its owner"). Fix: busy falls with the later of the two strobes
(decision 8). The slot may still be issued from the cycle after fill done,
since the drain has read every row by then.

**2. Five entries lose the phase.** The plan states that ``SWAP_DEPTH``
must be at least 5 because the credit loop is 5 cycles. That holds only
when every row is written to the bank in the cycle in which it lands. With
``SWAP_DEPTH`` 5, no execution traffic and an overlapped command whose
``sw_cmd`` comes in a phase 2 cycle, the drain read of row 4 takes bank 0
in the cycle in which fill row 0 lands in its entry. Row 0 is written a cycle late,
its credit comes back in cycle n+6, and the store read of row 5 misses its
phase and waits four cycles::

    fill reads stalled with execution idle

Fix: ``SWAP_DEPTH`` at least 6, which the model uses. The interface
specification gives 8 and meets this.

**3. Faults of the model.** Two early errors were the model's own and were
fixed in it: a core reset did not clear the record of store accesses in the
current cycle, and a check read the fill context after the table had freed
it.

As a check that the properties bite, two changes were made to copies of the
models and each was caught: credits returned when any entry is freed
rather than in row order ("sw_in row overwrites a waiting row" in the
pipeline model, "sw_in_credit with every credit already held" in the
message model). A third copy of the pipeline model that writes fill rows
without waiting for the drain read passed at 8 and 16 rows. In this model the drain read's priority
on the bank and its head start already keep the fill behind the drain, so
the rule is never what stops a write. It is kept, as it is the rule that
protects the live rows.

Context rules of the testbench model
------------------------------------

The testbench checks ``wcs_top`` against its own reference model
(``tb/wcs_ref_model.sv``), written from the interface specification. For
each context the model keeps a state, a wave, a home and a layout. A drain
sets the layout to its SIMD, a MAP_ENTRY write to a saved context keeps it,
and one to a free context takes it from MAP_STAGE.

The model holds the store by place. Row r of context c with layout L lies
in swap bank ``(r + L) mod 4`` of store macro ``c[3]``, at the context's
address for register ``r / 4``. A drain writes every row to its place and a
fill reads every row from the place that the context's layout gives, so the
fill of a context given a new home, or restored after a core reset, is
checked row by row. A MAP_ENTRY write leaves the store as it is, and a
drain cut by a core reset leaves its context unknown.

For the 4,095-cycle settle time the model records when each context last
changed by a command, drain or fill. The cycle is exact for a command and a
drain. For a fill it is a range, because the last store read is not seen at
the ports: from the first cycle in which the context may show free to the
cycle before the fill-done strobe. A posted write lands at some cycle
between its frame and 16 ``ring_clk`` cycles later, about 176 cycles at the
nominal clocks, and the model judges it over that whole range. When every
landing cycle lies inside the settle time the write is rejected, when none
does it is applied, and otherwise the testbench stops with an error, so
the tests keep clear of that band. A write to a draining or filling context
is always rejected, because the context either keeps that state until the
write lands or changed just before.

A core reset ends every settle time, so the model clears the change
records with the rest of the table.

Directed tests
--------------

The testbench should include these cases.

.. list-table::
   :header-rows: 1

   * - test
     - stimulus
     - expected
   * - busy after an overlapped swap
     - one SIMD, overlapped drain and fill, execution holds the bank of row
       127 in the two cycles before the drain reads it, and a command to the
       same SIMD in every cycle from the fill-done strobe on
     - busy stays high until the drain-done strobe. Commands given two or
       more cycles before the drain-done strobe drop with reason 1, the
       first one given in the cycle before it or later is accepted, and the
       saved context holds the drained rows
   * - swap rate at every start phase
     - four overlapped swaps, one per SIMD, execution idle, repeated with the
       first command in each of the four phases
     - ``sw_out`` and ``sw_in`` carry one row a cycle after the first row,
       and the last strobe comes at most 144 cycles after the first command
   * - credits in row order
     - a fill with execution holding the bank of row 8 for 12 cycles while
       rows 9 onwards arrive
     - no ``sw_in_credit`` for row 9 or later before row 8 is written, no
       entry is overwritten, and every row of the slot holds the filled wave
   * - drain then fill
     - a drain with a fill whose other macro is full
     - the fill's first store read comes after the last drained row is
       written, and the strobes come in the order drain, fill
   * - reset in mid-swap
     - a core reset of minimum length during an overlapped swap, then a
       command in the first accepted cycle
     - no strobe from the stopped swap, every context free, and the new
       swap completes with the right rows
   * - context given a new home (``rehome``)
     - SIMD p drains slot 1 as wave 10 + p, and after the settle time each
       context is given home p + d (d = 1, 2, 3 and 1) and filled there.
       After a core reset the contexts are restored with MAP_STAGE set to
       the draining SIMD and, for three of them, then to a new home, and
       filled again
     - every MAP_ENTRY write is applied without ERRORS bit 2, and every
       fill returns all 128 rows in place
   * - MAP_ENTRY write from a stale read (``map_race``)
     - a drain alone of wave 12 into context 0, a read of MAP_ENTRY 0 a few
       cycles after the command, and a write of saved wave 42 one to three
       ring cycles after the read, over 24 trials of read time and clock
       phase. The same write after a fill and a drain of the context that
       follow the read, and after a fill alone. Writes 3,850 and 4,100
       cycles after a drain, and writes to both contexts of a drain-then-fill
       swap whose drain execution holds back for 1,000 cycles
     - every write but the one 4,100 cycles after the drain is rejected
       with ERRORS bit 2, the context keeps its wave, and every fill
       returns the drained rows

The last two run together as one bench run (``+test=rehome,map_race``),
with a core reset between them, because the sign-off allows twelve runs.
