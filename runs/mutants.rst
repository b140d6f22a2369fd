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

These change nothing at the ports:

- lane 19, ``item_lenslet`` after a row's last item, which the next row start reloads
- lane 23, the cap of ``lrow_done`` moved from 64 to 68, only compared with values up to 63
- lane 24, bit 0 of the sample-row counter, which never changes the compare with 11
- lane 108, the bank pipeline flush, which is always empty when the sweep starts
- top 100, a one-cycle detour of the BIST start, top 98, a reset lost only without clock
  edges, and top 102, a new sensor row before the generator ends the last one

Lane 105 skips the row buffer's port-B march. It shows only with a faulty port B, and the
bench can't make one, because it may not reach inside the design.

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
