Mutants after the sharper bench runs
====================================

The first whole lane run caught 23 of 30 mutants (76.7%) and 15 of 20 in control logic.
We sharpened three bench runs and changed no RTL and no draw. Backpressure now holds off an
odd frame so that its slot-full errors land on that frame's flag, BIST runs once with
``test_mode`` high, where the wrappers must keep every SRAM out of the march, and the TAP run
walks the pause and capture-exit states. That left the lane exactly at the bar of 26.

Lanes out of step
-----------------

Six survivors changed the ports only in cases that no run reached. Most of them need a lane
that starts a lenslet row before dispatch can serve it, which happens when the column groups
are more than a lenslet row out of step. The bench now drives the four pixel streams
separately and can hold back some groups' beats, so the others run ahead. We added the run
``skew``, extended ``depths`` and ``bist``, and changed no RTL and no draw. The vectors come
from the generator as before.

Where records come late, the bench expects what the interface note states: the sample rows
that fell due before the records arrived are lost, and from the next sensor row the lane
takes at most two sample rows a sensor row, in order, rendering those that fall due on that
row. The lag is chosen so that the records arrive in the middle of a known sensor row.

- lane 22 and lane 96, ``skew`` segment 1: lane 1 runs a lenslet row and 16 sensor rows
  ahead, so the records of its lenslet row 1 arrive in sensor row 16. Both mutants render
  rows that the catch-up must drop, and the pixels of rows 6 to 17 change.
- top 103, the same frame: it ends after sensor row 23 of lenslet row 1, and that row ends
  after beat 252, which the interface allows. Lane 3's last lenslet has two sample rows
  there at its right edge, so its last group is still in the group builder when the next
  frame starts, and the mutant files it under the new frame. With a full last row the group
  leaves three cycles too early, so the short row is needed.
- top 3, ``skew`` segment 2: lane 3 runs 27 sensor rows past a lenslet row ahead, so its
  lenslet rows 1 and 2 come too late to render anything. Row 1 leaves sample rows untaken,
  which the stuck record bit renders in row 2.
- lane 102, the end of ``skew``: lane 3's stream waits before a lenslet row whose records it
  has not got, and BIST is started. The row's first beat follows one cycle after
  ``param_tready`` falls, so the row must not start and no record-missing error may appear.
- top 7, ``depths``: this mutant keeps an even frame's flag past its drain and clears both
  flags when the next odd frame is done, so it loses the errors of an even frame that come
  while the odd frame before it drains. Lane 1 now runs ahead in the last lenslet row of
  frame 1 and starts frame 2 without its records. That error alone must flag frame 2, which
  is checked in full.

Checking frame 2 of ``depths`` in full takes one more frame of output (131,072 beats), and
the run grows from 684,293 to 846,819 cycles. A first attempt reused frame 2 of
``backpressure`` instead, but that frame must stay clean to catch lane 18 (a flag that is
never freed), so ``backpressure`` is unchanged.

Run ``bist`` also prints ``FIGURE bist_start_ns``, at the rising ``clk`` edge of the cycle in
which ``param_tready`` first falls for the first full run, and ``FIGURE bist_end_ns``, at the
capture of the first scan of BIST_STATUS that reads done. The scans read the done bit alone,
so they come every six ``tck`` cycles.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - all 30
     - control 20
   * - lane
     - first whole run
     - 23
     - 15
   * - lane
     - ``lane-full``
     - 26
     - 16
   * - lane
     - ``bench-lane-3``
     - 27
     - 18
   * - top
     - first whole run
     - 23
     - 16
   * - top
     - ``top-full``
     - 28
     - 16
   * - top
     - ``bench-top-2``
     - 30
     - 17

Both runs cover every RTL line, and 99.7% (lane) and 99.9% (top) of the branches. The nine
bench runs took 36.1 s of simulation in ``bench-lane-3`` and 33.7 s in ``bench-top-2``,
against 35.1 s and 31.5 s for the eight in ``lane-full`` and ``top-full``.

Remaining survivors
-------------------

The survivors are those of the release 1.4 draws ``lane-full`` and ``top-full``. The lane
numbers of the earlier list did not match ``lane-full``, whose mutants.csv numbers the
``lrow_done`` cap 24, the sample-row compare 26, the flush 110 and the port-B march 107. Its
survivors 23 and 104 were missing from that list.

Two survivors now have a test, and each new check was seen to fail on its mutant:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - run
     - failing line on the mutant
   * - top 98
     - ``upd_valid`` of lane 0's sampler is never reset
     - ``resets``
     - ``ERR_STATUS 00020 after a reset with the clocks stopped at cycle 102340, expected 00000``, at three of the six points
   * - lane 104
     - bit 3 of the far-flag offset stuck at 1 where ``far_reach`` loads it
     - ``backpressure``
     - ``frame 9 row 511 beat 255: tuser[1] is 1 on the last beat, expected 0``

- top 98: a reset that meets no clock edge leaves ``upd_valid`` high, and the first edge
  after it sends an update of the frame that lane 0 was rendering. In functional mode the
  synchronizer always gives two edges with the core reset still asserted, which clear the
  flop. In test mode ``rst_n`` reaches the core directly, so ``resets`` now ends with six
  resets taken in test mode with both clocks stopped while lane 0 renders its frame 2. Every
  one must leave ERR_STATUS clear, because the reset clears the core and no error cause
  follows it. The update bursts last about six cycles a lenslet, so the clocks stop at six
  points three cycles apart.
- lane 104: the mutant widens a far-flag range from two frames ahead to ten. The last group
  of ``backpressure`` gains a frame 5 that waits until the output has sent four frames. It
  is then one ahead, has no error of its own, and must be exact and unflagged. Frame 4,
  already sent, is now also checked (all zero and flagged).

The two checks lengthen two runs, and the other eight are unchanged. In ``so_bench`` the
ten runs took 65 s together (the lane's ``so_bench_lane``, run at the same time, 87 s).

.. list-table::
   :header-rows: 1

   * - run
     - cycles before
     - cycles after
     - seconds in ``so_bench``
   * - ``resets``
     - 97,347
     - 134,661
     - 3.6
   * - ``backpressure``
     - 1,107,971
     - 1,395,865
     - 18.2

These change nothing at the ports:

- lane 19: ``item_lenslet`` is read only through ``read_index`` into the lenslet stage,
  whose registers are used only while ``p1_valid`` is high. After a row's last item
  ``row_active`` falls, so ``p1_valid`` is low until the next row start, which reloads
  ``item_lenslet`` with 0.
- lane 24: ``lrow_done`` is read only in ``lrow_done > lenslet_row``, with ``lenslet_row``
  clamped to 63. Every value from 64 to 68 gives the same result.
- lane 26: inverting bit 0 of ``p1_ky`` maps 2k and 2k + 1 onto each other, and 11 is odd,
  so ``p1_ky <= 11`` is unchanged for every 4-bit value.
- lane 110: ``flush`` is ``sweep_start``, which comes only after a reset, where the bank
  pipeline is already clear, or after a BIST run. During a run ``run`` is low, no update
  enters the pipeline and a drain answer in progress ends within about 140 cycles, so the
  pipeline has been empty for thousands of cycles when the sweep starts.
- top 100: the compare is shared by every register of lane 3's bank march, so a start
  outside the march first goes to DRAIN with ``restart`` set and reaches OPEN a cycle late.
  That cycle holds ``BIST_EN`` high with no access. The bank march then ends after 5,125
  cycles instead of 5,124, still before the same lane's row-buffer march (5,126), so the
  lane's done, busy and zero sweep keep their cycles. Two tests that ran a second full BIST
  over banks holding rows (in ``skew``, then in ``bist``) passed on the mutant and were
  removed.
- lane 107 skips the row buffer's port-B march. With a sound port B the march passes either
  way and leaves the array at 0. The only other effect is that lane 0 ends its run two
  cycles early (5,124 cycles, the length of the bank march, instead of 5,126). BIST_STATUS
  combines all lanes, whose unchanged engines hide this, and the interface note gives the
  time at which a lane takes its first frame start after a run only as about 5,650 cycles.
  A faulty port B would need a model inside the design, which the bench may not reach.

Two survivors need rows shorter than the requirement of the interface note (sensor row
length), which the short-row runs of release 1.5 provide:

- lane 23, bit 2 of the job-drop error's frame tag: the tag is read only together with
  ``err_job_drop``. With rows that meet the requirement the generator never falls behind
  the pixel history, so no job is dropped. A drop in a frame whose number has bit 2 clear
  then flags the wrong frames.
- top 102, lane 2's ``gen_row`` loaded in every cycle except a row start: it then follows
  the stream's row number one cycle late. This is harmless while the generator finishes a
  row before the next one begins, which every run of the requirement ensures. A row that
  starts while lenslets of the last row are still in the lenslet stage changes their cell
  row, and with it the sample rows they emit and the lenslet-row mark.

Both come from ``lane_patch_gen.sv``, which release 1.5 changes, so the new draw must be read
again for them.

Frames run ahead of the drain
-----------------------------

While the late-record checks were written, cases outside the bench showed two places where
the RTL of 556558e did not do what the interface note says. With four or more
one-lenslet-row frames back to back the lanes ran three frames ahead of the drain, which the
2-bit frame offset read as one frame behind, so the output stopped inside frame 0. With
three such frames, frame 2's frame-ahead error set frame 0's ``out_tuser[1]``, because the
flags were kept by frame parity. The note now states the lead allowed (up to 254 frames,
counts modulo 256) and how frames two or more ahead are flagged, and the lane RTL follows
it (commit cf46f19).

The bench checks both cases. ``backpressure`` ends with four such frames, checks frames 0
and 1 exact and unflagged and frames 2 and 3 all zero and flagged, and holds frame 4 until
the output has finished two frames, so that frame 3 is flagged by the range alone. The new
run ``ahead`` sends ten such frames while frame 0 drains and checks frames 0 to 3. On the
RTL of 556558e ``backpressure`` fails:

.. code-block:: text

   ERROR watchdog: backpressure still running after 1400001 cycles, output at frame 4 row 58
   BENCH FAIL

The new logic brought three new survivors into the lane's draw of 30: a job-drop error's
frame tag (no legal input makes the patch generator drop a job at ``SAMPLERS`` = 2), the
low bit of the far-flag offset, and bit 3 of the same offset in its decrement. The last two
need a lead of exactly three frames and of eight or more, which the frame-4 hold in
``backpressure`` and the run ``ahead`` give. The ten runs take about 55 s together, over the
40 s that sign-off advises, because each checked frame costs 131,072 output beats.

.. list-table::
   :header-rows: 1

   * - lane run
     - bench
     - all 30
     - control 20
   * - ``rtl-drain-mut``
     - nine runs, four-frame check only
     - 24
     - 20
   * - ``bench5-mut``
     - ten runs, as committed
     - 26
     - 17 (2 proved equivalent)

Release 1.5 draw
----------------

The RTL of release 1.5 moved the draw in the lane's patch generator and record store. The
clean run of release 1.5 (run record Release 1.5) caught, in the lane, 28 of 30 (93.3%) and
17 of 20 in control logic, and at the top 29 of 30 (96.7%) and 18 of 20. Its survivors:

- lane 19 and 23, as in release 1.4 (``item_lenslet`` after a row's last item, the cap of
  ``lrow_done``);
- lane 110, the row buffer's port-B march skipped, as release 1.4's 107;
- lane 95, bit 1 of ``pend_marks`` stuck at 0, which needs two owed lenslet-row marks, that
  is a lenslet row skipped whole inside a frame, and no run sends one;
- lane 102, ``!waiting`` inverted in the record store's transfer, which shows only when a
  lenslet row starts while the lane still waits for the records of the one before, and no
  run holds records back that long;
- top 6, bit 2 of the record store's stale count, which needs four or more sets to discard;
- top 103, the bank march's phase compare stuck at 1, a one-cycle detour like release 1.4's
  top 100;
- top 105, ``row_begin`` inverted as the enable of ``gen_row``, so that ``gen_row`` follows
  the stream's row while the generator works a row. It shows only where a row starts before
  the generator ends the last, the case of release 1.4's top 102. The runs ``bound`` and
  ``short`` reach that case only in frames that they allow to be flagged, whose pixels
  they do not compare.

Lane 95, lane 102, top 6 and top 105 are in the new logic and have no test yet. They are
listed as open in the README.

Tests for the survivors of release 1.5
--------------------------------------

Run ``short`` gained a third segment that reaches all four survivors of the new logic. We
applied each mutant's change by hand to a copy of the RTL, in the lane instance that the
draw names (lane 0 for the lane's draw), and ran the bench on it. Every one failed, and
the RTL of release 1.5 passed. Sign-off's next mutant runs caught lane 95, top 6 and top 105
in ``short``, but lane 102 survived. The lane's draw mutates the module, so all four lanes
carry the change, which the hand copy did not reproduce (see Lane 102 in every lane below).

- Frame 7 has 64 lenslet rows. Its sensor row 13 of lenslet row 2 is cut to one beat, which
  leaves the generator with 192 jobs a lane while rows of one beat pass up to sensor row 4
  of lenslet row 8. Lenslet rows 3 to 7 are skipped whole, so the generator owes six
  lenslet-row marks and each lane discards five record sets. In lenslet row 62 lenslets 13
  and 14 of every lane have a focus weight of 0 and samples on a sensor row that ends
  before their beats, so lenslet 15 reaches the lenslet stage only after the next lenslet
  row has begun. Frame 8 starts only once frame 7 has gone out, which needs every mark.
- In frame 8 lane 0 runs two lenslet rows ahead of the other lanes less 40 cycles, so that
  the last record of its set for lenslet row 1 is stored in the cycle in which it starts
  lenslet row 2. That set must be discarded, and frame 8 is compared with the model over its
  26 rows.
- Frames 9 and 10 reach the job-drop hold register (see run record Bench, full frame and
  skipped rows).

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - run
     - failing line on the mutant
   * - lane 95
     - bit 1 of ``pend_marks`` stuck at 0
     - ``short``
     - ``ERROR watchdog: short still running after 1700001 cycles, output at frame 7 row 462``
   * - lane 102, lane 0 only
     - ``!waiting`` inverted in the record store's transfer
     - ``short``
     - ``frame 8 row 20 beat 0: pixels d34 736, expected 000 000``
   * - top 6
     - bit 2 of ``stale - discard`` stuck at 0 in lane 3's record store
     - ``short``
     - ``frame 8 row 0 beat 0: pixels 000 000, expected 925 d5f``
   * - top 105
     - ``row_begin`` inverted as the enable of ``gen_row`` in lane 2
     - ``short``
     - ``ERROR watchdog: short still running after 1700001 cycles, output at frame 7 row 494``

- lane 95: the six owed marks of lenslet rows 2 to 7 read as none, so the drain's count of
  ended lenslet rows stays six behind. Output rows from 462 on then wait for a frame start,
  which waits for them.
- lane 102, in lane 0 only: the late set is moved into lenslet row 2, which renders with the
  records of lenslet row 1, and lane 0 stays one set behind dispatch.
- top 6: stale 5 less the first discard reads as 0 instead of 4, so lane 3 takes the set of
  lenslet row 4 for row 8 and stays four sets off. Frame 8 is wrong in lane 3's columns, and
  the parameter source sees held blocks that dispatch never reaches.
- top 105: ``gen_row`` follows the stream's row while lenslet 15 waits, so the lenslet is
  read on cell row 0 of the next lenslet row, ends the row's items and drops the mark of
  lenslet row 62. Rows 494 to 511 then wait for the next frame start.

The lag of frame 8 is fitted to the cycle in the simulator (``LATE_SET_SHIFT`` in the case
generator). A change in the latency of dispatch or of the record bus moves the arrival off
that cycle. The run then still passes but no longer reaches lane 102's case, so the lag must
be fitted again after any change of the record path.

Lane 102 in every lane
----------------------

Sign-off's lane run reported lane 102 as a survivor (28 of 30, 18 of 20 in control logic,
with lane 19, 23, 102 and 110 left). Its bench run ``short`` passes on the mutant in about
70 s. The mutated transfer reads ``waiting`` where the RTL reads ``!waiting`` on a lenslet-row
start, so the transfer condition becomes::

  next_full && stale == 0 && (swap ? waiting && swap_skip == 0 : waiting)

The mutant changes two things at the ports:

- On every ordinary row start (set complete, nothing stale, no skip) the set is not moved.
  The lane sets ``waiting`` instead and moves the set one cycle later through the late path,
  so ``rec_req`` rises one cycle late. Pixels do not change. With all four lanes mutated,
  the last lane's request comes a cycle late at every lenslet row, and dispatch sends every
  set one cycle later.
- A set that completes in the very cycle of the next row start, while the lane still waits
  for it, is moved into the new row instead of being discarded. The row then renders with
  the records of the row before.

Frame 8 places the last record of lane 0's late set in the cycle of its row start on the
RTL. On the mutant the whole dispatch is one cycle later, so the set completes a cycle
after the row start and is discarded, as on the RTL. The hand copy mutated lane 0 alone, so
dispatch kept its timing and the late set met the row start.

Run ``short`` now has a fourth segment, which repeats frame 8 with the lag one cycle
shorter (``LATE_SET_SHIFT - 1``), then closes with a frame of one lenslet row. On the RTL the
set of lenslet row 1 completes in the cycle before lane 0 starts lenslet row 2. It is used
for what is left of lenslet row 1, which is nothing, and lenslet row 2 waits for its own
set, so lane 0 renders nothing in either row, as in frame 8. On the mutant the set
completes in the cycle of the row start and is moved into lenslet row 2. Frame 8 and the
new frame together cover both sides of that cycle, so a record store that is one cycle
late or early at the row start is caught by one of them.

We built the bench in Verilator with sign-off's options, once on the RTL and once with the
mutant's change in a copy of the record store, so that all four lanes carry it, and ran
``short`` as sign-off does.

.. list-table::
   :header-rows: 1

   * - build
     - cases
     - result
   * - RTL
     - three segments
     - ``BENCH PASS``, 1,409,988 cycles
   * - mutant in all lanes
     - three segments
     - ``BENCH PASS``
   * - RTL
     - four segments
     - ``BENCH PASS``, 1,455,997 cycles
   * - mutant in all lanes
     - four segments
     - ``BENCH FAIL``, 22 errors, the first two below

.. code-block:: text

   ERROR param: block 7 still held 512 cycles after lenslet row 2 began
   ERROR out: frame 12 row 20 beat 0: pixels b46 b2f, expected 000 000

A copy of the record store that prints its row starts and transfers confirmed the cycles.
In frame 8 on the RTL, lane 0's set is complete in the cycle in which lenslet row 2 starts,
and it is discarded. In the new frame on the RTL it is complete and moved one cycle before
that row start, and on the mutant it is complete in the cycle of the row start and moved
into lenslet row 2.

The segment adds 46,009 cycles, about one second of the run. The new frame's lag is
fitted to the cycle like frame 8's and must be fitted again with it. The first effect of
the mutant, ``rec_req`` one cycle late, stays unchecked, because the interface note gives
the round trip of the records only as about 70 cycles, so no check may hold the lane to
that cycle. The mutant was not rerun through sign-off's mutant check. Sign-off's bench check passes
with the new segment (17 of 17 items, 140 s for the twelve runs on a loaded machine).

Release 1.6 draw
----------------

Release 1.6 has release 1.5's RTL, so the draw is the same. Sign-off's mutant check on
commit bd6e068 (CI, and the clean run of the release) caught, in the lane, 28 of 30 (93.3%)
and 19 of 20 in control logic, and at the top 30 of 30 and 19 of 20 (95%). Lane 95 and 102
and top 6 and 105 are caught. The survivors are those with the reasons above: lane 19 and 23
(``item_lenslet`` after a row's last item, the cap of ``lrow_done``), lane 110 (the row
buffer's port-B march skipped) and top 103 (the bank march's phase compare stuck at 1, a
one-cycle detour).
