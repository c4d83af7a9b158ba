Flinders-WCS interface
======================

Flinders-WCS holds the vector registers of one GPU compute unit and moves
wave contexts between them and a context store of 16 saved waves. This page
gives everything that can be seen at the ports of the two levels, ``wcs_top``
and its partition ``wcs_vrf``, and at the registers of the control ring. A
testbench and a reference model are written from it. The plan
(``doc/plan.rst``) explains how the design meets it.

Terms
-----

A wave is 32 threads. A row is 256 bits, one 32-bit register of 8 threads.
A wave has 32 registers of 4 quarters, so 128 rows. Each of the four SIMDs has
one partition, which holds 8 resident waves in slots 0 to 7. The context store
holds 16 contexts, numbered 0 to 15, each able to keep the 128 rows of one
wave that is not resident.

Every time below is counted in rising edges of ``clk`` (cycles) unless it
names ``ring_clk``. "Cycle t" is the clock period that begins at edge t. An
input is sampled at the end of its cycle, and a registered output changes at
the start of its cycle.

Register addressing
-------------------

Execution addresses a row by slot (3 bits), register (5 bits) and quarter
(2 bits). The row is kept in bank ``(register + quarter) mod 4`` of the
partition, at bank row ``{slot, register}``. A bank has one access per cycle.

A swap moves the 128 rows of one slot in swap order. Swap row ``k``
(0 to 127) is register ``k[6:2]`` at quarter ``(k - k[6:2]) mod 4``, so
swap row ``k`` always lies in bank ``k mod 4``. For example swap row 5 is
register 1, quarter 0, in bank 1, and swap row 6 is register 1, quarter 1,
in bank 2.

Top ``wcs_top``: ports
----------------------

Per-SIMD fields are packed, SIMD ``p`` in the ``p``-th slice (for example
``issue_slot[3*p+2:3*p]`` and ``op_data0[256*p+255:256*p]``).

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     - north
     - core clock, 909 ps
   * - ``rst_n``
     - in
     - 1
     - north
     - core reset, active low, asynchronous assertion
   * - ``ring_clk``
     - in
     - 1
     - north
     - ring clock, 10 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - north
     - ring reset, active low, asynchronous assertion
   * - ``scan_en``
     - in
     - 1
     - north
     - scan shift enable, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 37
     - north
     - scan chains: bits ``8p+7:8p`` are partition ``p``'s, 35:32 the
       top's core chains, 36 the ring chain
   * - ``issue_valid``
     - in
     - 4
     - west
     - an operand request for SIMD ``p``
   * - ``issue_slot``, ``issue_quarter``
     - in
     - 12, 8
     - west
     - slot and quarter of all three reads
   * - ``issue_reg0``, ``issue_reg1``, ``issue_reg2``
     - in
     - 20 each
     - west
     - register read on operand bus 0, 1, 2
   * - ``issue_read``
     - in
     - 12
     - west
     - bit ``3p+i`` set: bus ``i`` of SIMD ``p`` reads
   * - ``wb_valid``
     - in
     - 4
     - west
     - a write-back for SIMD ``p``
   * - ``wb_slot``, ``wb_reg``, ``wb_quarter``
     - in
     - 12, 20, 8
     - west
     - row written
   * - ``wb_data``
     - in
     - 1024
     - west
     - data written
   * - ``op_valid``
     - out
     - 12
     - east
     - bit ``3p+i``: operand bus ``i`` of SIMD ``p`` carries a read
   * - ``op_data0``, ``op_data1``, ``op_data2``
     - out
     - 1024 each
     - east
     - operand data, 0 while the bus is not valid
   * - ``op_conflict``
     - out
     - 4
     - east
     - a read of this request lost its bank and reads zero
   * - ``swap_cmd_valid``
     - in
     - 1
     - north
     - a swap command in this cycle
   * - ``swap_cmd_simd``, ``swap_cmd_slot``
     - in
     - 2, 3
     - north
     - the resident slot to swap
   * - ``swap_cmd_drain``, ``swap_cmd_drain_wave``
     - in
     - 1, 6
     - north
     - drain the slot and save it as this wave
   * - ``swap_cmd_fill``, ``swap_cmd_fill_wave``
     - in
     - 1, 6
     - north
     - fill the slot from this saved wave
   * - ``swap_st_accept``, ``swap_st_drop``
     - out
     - 1, 1
     - north
     - the command of two cycles earlier was taken, or dropped
   * - ``swap_st_reason``
     - out
     - 3
     - north
     - why it was dropped (table below), else 0
   * - ``swap_st_busy``
     - out
     - 4
     - north
     - a swap is running on SIMD ``p``
   * - ``swap_st_drain_done``, ``swap_st_fill_done``
     - out
     - 4, 4
     - north
     - one-cycle strobes at the end of a drain or a fill
   * - ``ring_in``, ``ring_in_valid``
     - in
     - 8, 1
     - north
     - ring bytes in, on ``ring_clk``
   * - ``ring_out``, ``ring_out_valid``
     - out
     - 8, 1
     - north
     - ring bytes out, on ``ring_clk``

Every output is registered. Every input other than the clocks, the resets and
the ring is synchronous to ``clk``; the ring ports are synchronous to
``ring_clk``. Every field of a request, write-back, swap command, swap-in row
or ring byte is ignored in a cycle in which its valid is low.

Operand reads and write-back
----------------------------

Normal operation
~~~~~~~~~~~~~~~~

A request for SIMD ``p`` in cycle t (``issue_valid[p]`` high) reads, on each
bus ``i`` whose ``issue_read[3p+i]`` is set, the row
``(issue_slot, issue_reg{i}, issue_quarter)``. The operands appear in cycle
t+5: ``op_valid[3p+i]`` is high for exactly the buses that read, and
``op_data{i}`` carries the row. This latency is fixed and never changes with
traffic, conflicts or swaps. A request with no read bit set gives nothing.
``issue_read`` bits are ignored while ``issue_valid`` is low.

A write-back for SIMD ``p`` in cycle t (``wb_valid[p]`` high) writes
``wb_data`` to the row ``(wb_slot, wb_reg, wb_quarter)``. A read issued in
cycle t+1 or later returns the new data. A read issued in cycle t or earlier
returns the old data (or reads zero if it conflicts, below).

Whenever ``op_valid[3p+i]`` is low, ``op_data{i}`` of SIMD ``p`` is zero.
``op_conflict[p]`` is low in every cycle that has no request result.

Requests that meet on one bank
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The write-back and the three reads of one cycle on one SIMD each use the bank
of their row. A bank serves one row a cycle. Claims are taken in the order
write-back, bus 0, bus 1, bus 2, and the first claim on a bank owns it:

* A read whose bank is owned by an earlier read of the same row is served
  (reads of one row share one access).
* A read whose bank is owned by the write-back, or by a read of another row,
  loses. It still gives ``op_valid`` high, its ``op_data`` is zero, and
  ``op_conflict[p]`` is high in the cycle of the operands.
* The write-back always takes place.

The three reads share one slot and one quarter, so two of them meet in a bank
exactly when their register numbers agree in the low two bits. Example: at
quarter 0, bus 0 reads register 4 (bank 0), bus 1 reads register 0 (bank 0,
another row) and bus 2 reads register 4 again. Bus 0 and bus 2 return the
row, bus 1 returns zero, and ``op_conflict`` is high.
A read of the very row that the write-back of the same cycle writes loses too.

Swap accesses never delay or change execution. A drain or fill takes a bank
only in a cycle in which no execution access of that SIMD uses it.

Execution on a slot that is swapping
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The wave scheduler must not issue to a slot from the cycle after its swap
command until the end of the swap (the cycle after the fill-done strobe, or
after the drain-done strobe of a drain alone). If it does, a read of that
slot returns either the old or the new row and a write-back to it may or may
not reach the saved context. The order is free. A write-back in the cycle of
the command is saved by its drain. Every other slot and every other SIMD is
unaffected, and the swap completes normally.

Swap commands
-------------

A command in cycle t (``swap_cmd_valid`` high) names a SIMD, a slot of it
and one or both of: a drain, which saves the slot's 128 rows as wave
``swap_cmd_drain_wave`` in a free context, and a fill, which loads the slot
from the context that holds wave ``swap_cmd_fill_wave``. One command can be
given every cycle.

The command is judged in cycle t+1 against the state that the status ports
show in cycle t+1, and its result appears in cycle t+2: either
``swap_st_accept`` or ``swap_st_drop`` is high for that one cycle, with
``swap_st_reason``. If accepted, ``swap_st_busy[simd]`` is high from cycle
t+2. Judging uses, in this order, the first reason that applies:

.. list-table::
   :header-rows: 1

   * - reason
     - name
     - the command is dropped when
   * - 1
     - busy
     - ``swap_st_busy[simd]`` is high in cycle t+1
   * - 2
     - empty
     - neither drain nor fill is set
   * - 3
     - fill disabled
     - a fill is asked for and the SIMD's fill enable (PREFETCH) is 0
   * - 4
     - not saved
     - a fill is asked for and no context is saved with that wave and this
       SIMD as its home
   * - 5
     - wave held
     - a drain is asked for and a context not free already holds that wave
   * - 6
     - no context
     - a drain is asked for and no context is free
   * - 0
     - (none)
     - accepted

A dropped command changes nothing but the status: ``swap_st_drop`` for one
cycle, the reason, the sticky dropped-command error and the last-drop reason
in the ring registers.

The context table
~~~~~~~~~~~~~~~~~

Each of the 16 contexts has a state (0 free, 1 draining, 2 saved, 3 filling),
a wave number, a home SIMD and a layout. Contexts 0 to 7 lie in store macro 0
and contexts 8 to 15 in store macro 1. Drain and fill of one swap can overlap
only when their contexts are in different macros. The home is the SIMD whose
fills may take the context. The layout is the SIMD whose drain wrote its
rows: row r lies in swap bank (r + layout) mod 4, and a fill on any SIMD
reads each row from there. The layout cannot be read.

On acceptance:

* The fill context is the saved context with the fill wave and this SIMD as
  home (the lowest-numbered one, should there be two). It becomes filling.
* For a drain with a fill, when the SIMD's overlap enable (PREFETCH) is 1 and
  the macro other than the fill context's has a free context, the drain takes
  the lowest-numbered free context in that macro, and the two run together.
* Otherwise a drain takes the lowest-numbered free context in the macro with
  more free contexts (macro 0 on a tie). With a fill as well, the drain runs
  first and the fill starts when the drain is done.
* The drain context becomes draining, with the drain wave and this SIMD as
  home and layout.

A draining context becomes saved in the cycle of its drain-done strobe. A
filling context becomes free once its last row has been read from the store,
which is never later than the cycle of the fill-done strobe. A freed context
keeps its wave, home and layout, and only its state changes. A command in
cycle t sees every change shown on the status ports up to cycle t+1, and
the PREFETCH value in force before any posted write that lands in cycle
t+1.

Example: the table is empty and SIMD 2 drains slot 5 as wave 9, alone.
Both macros have 8 free contexts, so context 0 is taken. A later drain alone
of wave 10 takes context 8 (macro 1 now has more free contexts), and one of
wave 11 takes context 1.

Progress and completion
~~~~~~~~~~~~~~~~~~~~~~~

``swap_st_drain_done[p]`` is high for one cycle when the last row of a drain
is in the store. ``swap_st_fill_done[p]`` is high for one cycle when the last
row of a fill is in the partition's bank; the slot may be issued to from the
next cycle. ``swap_st_busy[p]`` is low from the cycle of the last strobe of the
command: the drain's for a drain alone, the fill's for a fill alone, and the
later of the two for a drain with a fill (in an overlapped swap either can
end first, and both may fall in one cycle). So a command to the same SIMD
given in the cycle before that one or later is not dropped as busy.

Throughput: with execution idle, when four commands that each drain and fill
one slot, one per SIMD, each with its overlap enabled and a free context in
the other macro, are given in four consecutive cycles, the last of the eight
strobes comes at most 144 cycles after the first command. Under execution
traffic a SIMD's swap moves one row in each direction for each cycle in
which execution leaves all four banks of that SIMD free, less at most a
fixed start-up of 16 cycles. A cycle counts as free for SIMD p when no
request with a read bit set and no write-back for p is given in it, counting
from the command's cycle. For example, if execution uses all four banks of
a SIMD for 2 cycles in every 10, a drain with a fill on that SIMD ends
within ``(128 + 16) * 10 / 8`` = 180 cycles. In a drain then fill, the fill
is bounded as a fill alone given in the cycle of the drain-done strobe.

When execution takes one bank in every cycle, and never the same bank in two
cycles running, a drain alone, a fill alone and the drain of a drain with a
fill end within 144 cycles of the command, because the two-row window steps
round the busy bank. A bank that stays taken for two cycles or more can hold
the window, and no bound is given then. The fill of a drain with a fill has
no such bound: it waits for the drain row by row and competes with it for
the three free banks.

Top ring interface and registers
--------------------------------

The ring carries bytes on ``ring_in[7:0]`` with ``ring_in_valid``, one per
``ring_clk`` cycle. The block is one stop: every byte comes out on
``ring_out`` one ``ring_clk`` cycle after it came in, and ``ring_out`` is
zero while ``ring_out_valid`` is low.

A frame is three bytes in consecutive valid cycles: a hop count, a command
byte ``{write, address[6:0]}`` and a data byte. A run of valid bytes holds
whole frames back to back; a cycle with ``ring_in_valid`` low ends a frame,
and an unfinished frame is passed on but not served. Every stop passes every
byte on and lowers the hop count by one (modulo 256) as it passes. A stop
serves a frame whose hop count is 0 when it arrives: a read frame leaves with
the register's value in place of its data byte, and a write frame applies its
data and leaves unchanged but for the hop count. Frames to other stops pass
with only their hop count lowered. Example: the controller sends
``{0x00, 0x22, 0x00}`` to the first stop. It leaves as
``{0xff, 0x22, STATUS}``.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - content
   * - 0x00 + c
     - MAP_ENTRY c
     - read, posted write
     - ``{state[1:0], wave[5:0]}`` of context c (c = 0 to 15)
   * - 0x10 + c
     - MAP_HOME c
     - read
     - ``{6'b0, home[1:0]}`` of context c
   * - 0x20
     - MAP_STAGE
     - read, write
     - ``{6'b0, home[1:0]}`` given to the next MAP_ENTRY write
   * - 0x21
     - PREFETCH
     - read, posted write
     - bits 3:0 fill enable of SIMD 3:0, bits 7:4 overlap enable; 0xff after
       a core reset
   * - 0x22
     - STATUS
     - read, bits 6:5 write 1 to clear
     - bits 3:0 busy of SIMD 3:0, bit 4 core in reset, bit 5 a core reset has
       happened, bit 6 a posted write was dropped, bit 7 zero
   * - 0x23
     - ERRORS
     - read, posted write 1 to clear
     - bit 0 a command was dropped, bit 1 a bank conflict was seen on any
       SIMD, bit 2 a MAP_ENTRY write was rejected, bits 7:3 zero
   * - 0x24
     - LAST_DROP
     - read
     - ``{5'b0, reason[2:0]}`` of the last dropped command
   * - 0x30 + p
     - DRAIN_COUNT p
     - read
     - drains completed on SIMD p, modulo 256
   * - 0x34 + p
     - FILL_COUNT p
     - read
     - fills completed on SIMD p, modulo 256

Other addresses read zero and ignore writes. Writes to read-only registers
and bits are ignored, and they are not posted writes. Where a sticky bit is
set and cleared in the same cycle, the set wins. MAP_STAGE and STATUS bits
6:4 live in the ring domain. All other registers live in the core domain and
the ring reads shadow copies of them, refreshed by a handshake at least
every 8 ``ring_clk`` cycles, so a read returns a value that the core held at
most 8 ``ring_clk`` cycles before the read's data byte arrived, except in
the 8 ``ring_clk`` cycles that follow the first accepted cycle after a ring
reset. A posted write is carried into the core by the same
handshake and shows in the shadows within 16 ``ring_clk`` cycles of its
frame. Writes to posted registers must be at least 8 ``ring_clk`` cycles
apart (frame start to frame start); a posted write that arrives while the one
before is still on its way is dropped and sets STATUS bit 6.

A MAP_ENTRY write sets the context's state, wave and home (from MAP_STAGE)
at once. A write to a saved context keeps its layout, so a context given a
new home still fills with every row in place. A write to a free context also
sets the layout to MAP_STAGE, because the block cannot know which SIMD
drained the rows that the store holds there. The written home must then be
that SIMD. For example, to restore after a core reset a context that SIMD 0
drained and that was later given home 1, software writes it saved with
MAP_STAGE 0 and then writes it again with MAP_STAGE 1.

A MAP_ENTRY write is applied in the cycle in which it reaches the core, and
only when all of the following hold:

* the written state is free or saved;
* the context is free or saved, and no command takes it in that cycle;
* no drain or fill of the context ended at the end of any of the 4,095
  cycles before that cycle;
* no other context that is not free holds the written wave;
* the command accepted in that cycle does not drain that wave.

Otherwise the write is rejected and sets ERRORS bit 2. A drain ends at the
end of the cycle before its drain-done strobe, and a fill at the end of the
cycle in which it reads its last row from the store.

This settles the race between software and the swap controller. A read's
value is at most 8 ``ring_clk`` cycles old and a posted write reaches the
core within 16 ``ring_clk`` cycles of its frame (above), and at the nominal
clocks 4,095 cycles are 3.72 us, or 372 ``ring_clk`` cycles. So a MAP_ENTRY
write whose frame reaches the stop at most 320 ``ring_clk`` cycles after the
data byte of the read that it rests on is rejected whenever a command took
the context, or its drain or fill ended, after the value that the read
showed, because the context is then draining, filling, or within 4,095
cycles of the end of its swap. This holds for every read outside the 8
``ring_clk`` cycles after a ring reset named above. Software that writes
later must read again first.

The fill and overlap enables live in the core domain, keep their values
through a ring reset, and are sampled when a command is judged. A command
with a fill on a SIMD whose fill enable is 0 is dropped with reason 3.

Resets
------

Both resets are asserted asynchronously and released through a synchronizer
in their own clock domain. A reset must stay low for at least its minimum
length, with both clocks running:

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - the block accepts transfers again from
   * - ``rst_n``
     - 16 ``clk`` cycles and 8 ``ring_clk`` cycles (80 ns at the nominal
       clocks)
     - the cycle that begins at the sixth rising edge of ``clk`` at or after
       the rise of ``rst_n``
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles and 16 ``clk`` cycles
     - the ``ring_clk`` cycle that begins at the fourth rising edge of
       ``ring_clk`` at or after the rise of ``ring_rst_n``

Here "at or after the rise" counts the first edge that samples the reset
high as edge 1; a reset that rises within the setup window of an edge may be
seen one edge later. Transfers in the four cycles after a reset falls may be
lost. From the fifth rising edge after the fall until the block accepts
transfers again, every output of that domain is zero and every input of it is
ignored.

A core reset alone ends all resident and saved waves: every context becomes
free with wave 0, home 0 and layout 0, and with no swap end counted against
MAP_ENTRY writes, every SIMD becomes idle (busy low), running swaps stop
without strobes, PREFETCH returns to 0xff, the completion counts, ERRORS and
LAST_DROP clear and the operand pipeline empties. Bank and store contents
are not cleared, so a read after a reset returns whatever the bank holds.
While the core is in reset, the ring stop keeps running: reads of core
registers return their reset values (0, and 0xff for PREFETCH), STATUS bit 4
is 1, STATUS bit 5 is set and stays set until cleared, and posted writes are
dropped (STATUS bit 6).

A ring reset alone clears the ring stop: MAP_STAGE and STATUS bits 6:5
clear, and a posted write that the reset drops does not set bit 6. A frame in
the stop is lost and ``ring_out_valid`` is low. A posted write on
its way is either applied whole or dropped whole; it is applied only if the
core side had taken it before the reset reached it. The core keeps running:
swaps, the context table and PREFETCH are untouched. The shadows keep their
values through a ring reset and are refreshed within 8 ``ring_clk`` cycles
of the first accepted cycle after it.

STATUS bit 4 is 1 from at most 4 ``ring_clk`` cycles after ``rst_n`` falls
until at most 4 ``ring_clk`` cycles after the core's first accepted cycle
begins, and bit 5 is set while the running ring
stop sees bit 4 high. After both resets together, bit 5 is therefore set
when the core reset ends at least 4 ``ring_clk`` cycles after the ring
reset, and its value is free otherwise. A posted write on its way when a
core reset starts is dropped and sets STATUS bit 6.

With both resets, both of the above apply. After scan shift (``scan_en``
high), both resets must be given before functional use.

Partition ``wcs_vrf``
---------------------

The partition is hardened and placed four times. Its ports:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - north
     - core clock; core reset, synchronous, active low
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - north
     - scan shift enable and 8 chains
   * - ``issue_valid``, ``issue_slot``, ``issue_quarter``
     - in
     - 1, 3, 2
     - west
     - operand request, as at the top
   * - ``issue_reg0``, ``issue_reg1``, ``issue_reg2``, ``issue_read``
     - in
     - 5, 5, 5, 3
     - west
     - registers and read enables of buses 0 to 2
   * - ``wb_valid``, ``wb_slot``, ``wb_reg``, ``wb_quarter``, ``wb_data``
     - in
     - 1, 3, 5, 2, 256
     - west
     - write-back, as at the top
   * - ``op_valid``, ``op_data0``, ``op_data1``, ``op_data2``, ``op_conflict``
     - out
     - 3, 256 x 3, 1
     - east
     - operands, as at the top
   * - ``sw_cmd_valid``, ``sw_cmd_slot``, ``sw_cmd_drain``, ``sw_cmd_fill``
     - in
     - 1, 3, 1, 1
     - north
     - start a drain, a fill, or both overlapped, of one slot
   * - ``sw_phase``
     - in
     - 2
     - north
     - the phase of the current cycle; it advances by one every cycle
   * - ``sw_out_valid``, ``sw_out_row``, ``sw_out_data``
     - out
     - 1, 7, 256
     - north
     - a drained row
   * - ``sw_drain_done``
     - out
     - 1
     - north
     - the last drained row is on ``sw_out`` in this cycle
   * - ``sw_in_valid``, ``sw_in_row``, ``sw_in_data``
     - in
     - 1, 7, 256
     - north
     - a row to fill
   * - ``sw_in_credit``
     - out
     - 1
     - north
     - one swap-in buffer entry has been freed
   * - ``sw_fill_done``
     - out
     - 1
     - north
     - the last filled row is in the bank

Operand reads and write-back behave exactly as at the top. ``rst_n`` is
synchronous: if it is sampled low at an edge, the partition is in reset from
the next edge on; the first cycle whose transfers are accepted after a reset
is the one that begins at the first edge at which ``rst_n`` is sampled high.
All outputs are zero while the partition is in reset. A write-back given in
the cycle in which ``rst_n`` is first sampled low may be lost. Earlier ones
reach the bank.

The swap engine
~~~~~~~~~~~~~~~

``SWAP_DEPTH`` (8) is the number of entries in the swap-out and the swap-in
buffer. Swap row ``k`` uses entry ``k mod SWAP_DEPTH`` of each. The
throughput figures are those of ``SWAP_DEPTH`` 8. At 6 a swap meets them
with execution idle but not under execution traffic.

A command (``sw_cmd_valid``) is taken only while no swap runs; the top never
sends one at another time, and one with neither drain nor fill does nothing.
A drain reads the slot's rows in swap order into the swap-out buffer. It may
read row k+1 before row k when row k's bank is taken by execution, but never
further ahead, and it reads a row only when the row's buffer entry is free.
Rows leave the buffer strictly in order on ``sw_out``. Row k is presented
(``sw_out_valid`` high) only in a cycle in which ``sw_phase`` equals
``k mod 4``; the top takes every row presented. ``sw_drain_done`` is high in
the cycle in which row 127 is presented. ``sw_out_row`` and ``sw_out_data``
keep their last values while ``sw_out_valid`` is low.

The top sends a fill's rows in order, 0 to 127, from the cycle after the
command at the earliest. A fill takes each row from ``sw_in`` into its
swap-in entry at the end of the cycle in which ``sw_in_valid`` is high, and writes it to the bank when the
bank is free, with the same two-row window. When the command also drains, row
k is written only after the drain has read row k, so no live row is
overwritten. A fill alone writes as soon as it can. Each freed entry returns
one credit on ``sw_in_credit`` (a one-cycle pulse, at most one a cycle), and
credits return in row order: the credit for row k+1 waits for row k's. The
top starts with ``SWAP_DEPTH`` credits and sends a row only while it holds
one, so an entry is never overwritten while it waits. ``sw_fill_done`` is
high in the cycle in which the credit of row 127 is returned, when the row is
already in the bank for any read issued from the next cycle.

Reset lengths derived
~~~~~~~~~~~~~~~~~~~~~

The top's core reset passes two synchronizer flops and two plain flops, then
one register per partition at the top and one in the partition. The ring
reset passes the two synchronizer flops and two plain flops. The extra plain
flops make every synchronous reset change on a clock edge, so that no
transfer sees some of its flops cleared and others not. The ring and the core
each see the other's reset through a two-flop synchronizer, which with the
plain flops takes at most 6 cycles of the receiving clock; the minimum
lengths above cover that and the handshake's own two stages.
