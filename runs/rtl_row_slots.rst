Row slots at a frame start
==========================

The bench's run ``slots`` sends a frame of two lenslet rows and then a frame of one lenslet
row whose sensor rows are cut to their bound, depth code 64, with no stall of
``out_tready``. Lanes 2 and 3 run out of row slots in frame 1 (slot full), and frame 1 row 0
loses contributions. The plan had derived the frame-start margin only for rows of 256
cycles and only for the ten rows that a full frame leaves waiting. We traced the run with
probes on the slot table, the drain and the merger, derived the margin again for the rows
that the interface note allows (plan, Row slots) and tried three local changes. None closes
the case, so the interface note now states which frames can be flagged slot full, and
``slots`` stays in with its check as it was, as a listed miss (``row-slots``).

Cause
-----

Frame 0 is cut after lenslet row 1, so at the frame start its rows 6 to 17 hold slots in
every lane: rows 6 to 13 complete when lenslet row 1 ends (cycle 12,304) and rows 14 to 17,
the ky = 8 to 11 rows of lenslet row 1, complete only when frame 1 starts (``pixK_sof`` at
cycle 12,392, lanes' frame mark at 12,402). A full frame leaves ten rows, because rows 510
to 513 of lenslet row 63 stop at 511. Twelve rows leave three free slots, and frame 1's
lenslet row 0 opens ten rows, one per sensor row at v = 4, from sensor row 7 on, so the
drain must free seven rows before the tenth opens.

The merger drains one lane at a time. Lane 3, the last, frees its first waiting row 205
cycles after the frame start, and the drain then frees a row every 296 cycles while no
update takes a bank cycle and every 374 to 416 cycles once frame 1's jobs start (42 jobs on
each 141-cycle row). All cycles below count from frame 1's first beat.

.. list-table::
   :header-rows: 1

   * - frame 0 row
     - lane 0 frees
     - lane 3 frees
     - frame 1 row that needs the slot
     - opens
   * - 6
     - -17
     - 205
     - 6
     - 1,235
   * - 9
     - 907
     - 1,213
     - 3
     - 1,657
   * - 11
     - 1,733
     - 2,003
     - 1
     - 2,055
   * - 12
     - 2,089
     - 2,385
     - 0
     - 2,311

Row 0 of frame 1 looks for a slot from cycle 2,311 (14,703), lane 2 frees row 12 at 2,311
and lane 3 at 2,385, so lane 2 drops one cycle of updates and lane 3 drops 30 cycles'
worth until it allocates row 0 at 2,389. The bench log:

.. code-block:: text

   ERROR out: frame 1 row 0 beat 193: pixels 000 000, expected 648 6c2
   segment from frame 0: shortest rows 114 114 114 114 cycles
   ERROR 2608845000 cycle 300040: ERR_STATUS 44000 after segment from frame 0, expected 00000
   25 errors (bench 1, output 24, parameters 0, tap 0)
   BENCH FAIL

ERR_STATUS 0x44000 is slot full in lanes 2 and 3.

The plan's margin model reproduces these periods. With it, 114-cycle rows after a frame cut
short fail at every v up to 4, by 84 cycles at v = 2 and 755 at v = 4, and the margin turns
positive only from about 154 cycles at v = 4. After a full frame the smallest margin is
about 80 cycles (114-cycle rows, v = 4). No drain order can reach the 114-cycle case: the
merger passes one lane word a cycle, so seven rows take at least 1,848 cycles against the
1,838 in which the tenth row opens.

Attempts
--------

Each attempt was built on a copy of the RTL in the build folder and run on ``slots`` with the
probes. None was committed.

1. Top's drain requests. The merger asks the next lane from the lane's registered
   ``drain_last`` instead of from its own input register, and moves to the next row's half
   in the cycle that the row's last word arrives. This takes one cycle off each lane
   switch and one off each row end (two registers, the lane of the word in the input
   register). Lane 3 freed row 12 at 2,341 instead of 2,385, and lane 2 in time, but lane 3
   still dropped 15 cycles of updates.
2. Order and time of the drain's frees. The lane's drain answers straight from idle when
   the row is complete, without its wait cycle, and releases the slot when the last read is
   taken rather than when the last word leaves the bank pipeline. Lane 3 freed row 12 at
   2,338, and with attempt 1 at 2,336. Once frame 1's jobs start, both gains vanish into
   the banks' free cycles: the drain's row period stays at about 392 cycles, set by the
   updates.
3. Slot allocation. A new row may take the slot that the drain is reading once the drain
   has passed the words that the row's updates reach. A new row's updates move through the
   lane at four words per 16 beats, slower than the drain reads, so the drain stays ahead
   once it has started. We worked this through the traces rather than building it. On the
   current RTL lane 3 asks for row 12 at cycle 2,314, three cycles after row 0's first
   update to word 5, so those updates still find no slot. With attempts 1 and 2 the request
   comes at 2,245 and the drain has passed word 40 by 2,311, so ``slots`` would pass. Even
   then the margin after a frame cut short at 114-cycle rows stays negative by more than a
   lane answer at every v above 2, and the hand-over breaks the rule that no update reaches
   a slot under drain, on which the bank pipeline's forward path and the assertion
   ``update_outside_drain`` rest. We did not take it into the hardened lane.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
   * - sign-off's twelve bench runs
     - all pass, 149 s of runs (93 s wall)
     - all pass, 117 s of runs (82 s wall), RTL unchanged
   * - ``make bench-slots``
     - fail, slot full in lanes 2 and 3, 24 output errors, 7 s
     - unchanged; frame 1 is now allowed to be flagged
   * - ``make bench-far``
     - pass, 11 min 29 s
     - unchanged RTL, not rerun
   * - ``slots`` with attempt 1
     -
     - fail, slot full in lane 3, 14 output errors
   * - ``slots`` with attempt 2, and with 1 and 2
     -
     - fail, slot full in lane 3, 11 output errors
   * - full frame then rows at the bound, v = 4 and v = 6
     -
     - pass, smallest margin 670 and 2,016 cycles

The last row is a run of cases written in the build folder with the case generator, a full
frame of 64 lenslet rows whose last two are at the bound and then one lenslet row at the
bound. The bench's new run ``full_frame``, two such frames followed by rows at the bound at
depth codes 64 and 96, passes on this RTL in 927,766 cycles, and there lane 3 frees its fifth
waiting row at cycle 1,621 while the tenth new row opens at 2,289.

Open
----

- ``slots`` still expects frame 1 exact, as the interface note did before this change. The
  note now allows that frame to be flagged, because its rows are shorter than 176 cycles
  after a frame cut short. The check is kept as it was, so the design's miss of the earlier
  note stays visible, and ``slots`` stays on the pending list.
- The margins come from the measured drain periods and a model of the bank load. Only
  the bench's record patterns were simulated, not the worst case of every lenslet at
  dy = -4 on 114-cycle rows, where a full frame keeps about 80 cycles.
- The new 176-cycle rule has no run at or just under it.
