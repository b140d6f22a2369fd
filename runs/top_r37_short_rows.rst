Bench runs for short sensor rows
================================

The interface note (section Pixel streams, Short rows) says what a lane does with sensor
rows that break the row-length requirement. They give flagged frames, never silent damage,
and the lanes recover at the next frame start. The requirement stays the condition for exact
frames: 210 cycles from one ``pixK_sol`` to the next, 114 while every depth code is at most
64, and for a row that ends before its beat 255 also 32 cycles after the last beat that one
of its samples reads (design review R37). No bench run reached either side of it before.
Two new runs, ``bound`` and ``short``, now do, and both are listed in the design
descriptions.

Expectations
------------

The model gives each frame of a segment with short rows one of three outcomes
(``stream_expectations``), and the sticky bits that the ERR_STATUS read at the end of the
segment must and may show.

.. list-table::
   :header-rows: 1

   * - outcome
     - frame
     - the bench requires
   * - exact
     - no short row, and none in the last lenslet row before its start
     - every pixel bit-exact, ``out_tuser[1]`` clear, no sticky bit
   * - flagged
     - a short row, and some lane must skip a row or meets a job with a non-zero focus
       weight whose beat its row never delivered
     - ``out_tuser[1]`` set, job drop set in that lane, pixels not compared
   * - either
     - any other frame with a short row or after one, and a frame in which a job reads a
       beat that the row before did not deliver
     - every pixel bit-exact if ``out_tuser[1]`` is clear

A row's bound (``row_bounds``) is 210 or 114 cycles by its lenslet row's records, and for a
row that ends early at least the last beat read by a job computed on that row plus 32. We
count every job, whatever its focus weight. Jobs of the next row read this row from the row
buffer and do not count. The bound is taken per group, since each group has its own
``pixK_sol``. A row of 256 beats is never short.

In a flagged or either frame the job-drop and record-missing bits may be set in every lane,
because dispatch serves the lanes together. The generator spends at least one cycle on each
of 16 lenslets, so two consecutive rows that last 14 cycles or less together make it skip the
second. We take that as certain only from row 2 of a frame, because the rows of the frame
before can leave it late.

The bench gained what these runs need:

- The pixel source takes up to eight runs of rows per frame, each with its own length and
  group mask. The stream runs at the pace of the shortest row, and a group that sends the row
  in full falls behind by the beats it owes. The groups are in step again after such a frame.
- An either frame counts its beats that differ from the model. It fails only when its last
  beat comes without ``out_tuser[1]`` and some beat differs.
- The ERR_STATUS checks take a mask of bits that may be set besides the required ones.
- The plain task now plays every segment of a run, each after the first from a core reset,
  and prints the shortest row that each group sent.

The frame table grew to 456 bits. The tables of the other runs hold the same values as
before, apart from the lead frames of ``ahead`` and ``far`` (see Other runs) and the frames
that the mutant tests added to ``backpressure``.

Runs
----

A frame after the first of a segment comes one frame ahead of the drain while the frame before
goes out, so it must fit into the 15 row slots of a bank. Every such frame has one lenslet row.
A frame that only closes the one before is not checked. Every checked frame is checked whole,
all 512 rows and the flag on its last beat.

.. list-table::
   :header-rows: 1

   * - run, segment
     - frames
     - rows
     - outcome
   * - ``bound`` 1
     - 0 (B6, B6), 1 (B6) straight after it
     - every cut row at its bound, depth code 96
     - exact, exact
   * - ``bound`` 2
     - 3 (B4, B4), 4 (B4) straight after it
     - every cut row at its bound, depth codes at most 64
     - exact, exact
   * - ``bound`` 3
     - 6 (B4, B6, M), then 7
     - every cut row of lenslet rows 0 and 1 at its bound less one cycle, frame 7 full
     - either, exact
   * - ``short`` 1
     - 0, two lenslet rows, the second cut to one row
     - rows 28 to 31 at 5 beats and row 32 at 32 beats in every group
     - flagged
   * -
     - 1, straight after frame 0, then 2
     - full
     - either, exact
   * - ``short`` 2
     - 4, three lenslet rows, then 5
     - rows 30 to 33 at 5 beats in group 1 only, so row 32 (a lenslet-row start) is skipped
     - flagged with job drop of lane 1 only, exact

In records B6 (depth code 96) and B4 (64) lenslets 13 to 15 (B6) or 7 to 15 (B4) of every
lane read beats 212 and up, or 116 and up, whatever their dx. They take dy = +63, and the rows
where their samples fall due are sent in full together with the row before each. The other
lenslets share dy = -64, so their busiest rows coincide and lie among the cut rows. Each cut
row lasts the largest bound of the four groups, because the groups come from one sensor
readout. The other groups are then up to 3 cycles above their own bound.

.. list-table::
   :header-rows: 1

   * - records
     - cut rows of a lenslet row
     - cut rows with no read
     - cut rows that samples read
     - busiest cut row
   * - B6
     - 23 of 32
     - 16, at 210 cycles
     - 7 (rows 9 to 15), at 234 to 236 cycles, last read beat 202 to 204
     - 156 jobs, 174 of the generator's 210 cycles
   * - B4
     - 19 of 32
     - 12, at 114 cycles
     - 7 (rows 7 to 13), at 139 to 141 cycles, last read beat 107 to 109
     - 42 jobs, 60 of 114 cycles

The busiest row is a row with reads, so it lasts 234 or 139 cycles and the generator's work
on it stays 60 and 79 cycles under the row. The rows at 210 and 114 cycles carry no job. In
segment 1 the band at the bound runs over rows 25 to 40 of frame 0 (the start of lenslet
row 1) and from row 57 of frame 0 to row 15 of frame 1 (the frame start). Segment 2 does the
same at 114 cycles.

Release 1.4
-----------

Run ``short`` fails on the RTL of release 1.4 (commit 114cb6c, sign-off's bench check, lane
and top alike). It shows what the note's old text described: no job drop for skipped rows, so
the flagged frame goes out clean, missing records, held blocks, and wrong pixels in the clean
frame of the second segment.

.. code-block:: text

   ERROR out: frame 0 row 511 beat 255: tuser[1] is 0 on the last beat, expected 1
   ERROR 3836210000 cycle 441197: ERR_STATUS 11110 after segment from frame 0, expected 88880, and bits of 99990 allowed
   ERROR param: block 6 still held 512 cycles after lenslet row 1 began
   ERROR out: frame 5 row 0 beat 63: pixels c6f adc, expected ba1 7e7

Run ``bound`` fails on release 1.4 in segment 2 only, with the same lines as on the new RTL
(below). Segments 1 and 3 pass on release 1.4. With the 32 cycles after the last read beat,
the rows of the first pass that lost jobs of lenslet 12 at 210 cycles now last 236, and
release 1.4 renders them exactly, so ``bound`` no longer tells the two releases apart.

New lane RTL
------------

With ``lane_patch_gen.sv`` (as of 17:15), ``lane_record_store.sv`` and ``carabid_lane.sv``
of the short-row change in place of those of release 1.4, ``short``, ``ahead`` and the nine
other runs pass in sign-off's bench check of lane and top. Run ``bound`` fails in segment 2:

.. code-block:: text

   segment from frame 0: shortest rows 210 210 210 210 cycles
   ERROR out: frame 4 row 0 beat 132: pixels 985 6a3, expected 7ca 6b7
   ERROR out: frame 4 row 0 beat 193: pixels 000 000, expected 9e5 990
   segment from frame 3: shortest rows 114 114 114 114 cycles
   ERROR 5244685000 cycle 603184: ERR_STATUS 44000 after segment from frame 3, expected 00000
   out: frame 6 not flagged, 0 beats differ from the model
   ERR_STATUS 00000 after segment from frame 6, expected 00000 with any of 99990

The error is slot full in lanes 2 and 3, in row 0 of frame 4, which starts straight after a
frame of two lenslet rows. That frame leaves 12 rows waiting for the drain when it ends, two
more than a frame of 64 lenslet rows, and at 114-cycle rows frame 4 opens its rows before the
drain has freed them. Variants run in the simulator and not kept locate it:

.. list-table::
   :header-rows: 1

   * - variant of segment 2
     - release 1.4
     - new RTL
   * - as kept, cut rows at their bound
     - slot full, 25 errors
     - slot full, 25 errors
   * - every row of 256 beats
     -
     - pass
   * - every cut row at its bound but at least 160 cycles
     - pass
     - pass
   * - frame 3 of one lenslet row (B4)
     -
     - pass
   * - frame 3 of lenslet rows B6 and B4
     -
     - slot full, 33 errors

Every row meets the requirement and ``out_tready`` is never held low, while the note's output
stream section lets slots run out only behind a held ``out_tready``. By the note frame 4 must
be exact and unflagged, so the bench keeps the check. The fault is not part of the short-row
change, since release 1.4 fails identically. The plan's row-slot margin at a frame start
(section Row slots, 3,072 cycles to the sixth new row) assumes rows of 256 cycles. Run
``bound`` stays in as a listed miss until the design or the note changes.

Run ``far`` (``make bench-far``) passes on the new RTL, 23,276,403 cycles:

.. code-block:: text

   ERR_STATUS 2222f after segment from frame 0, expected 2222f with any of 99990
   BENCH PASS

Time
----

.. list-table::
   :header-rows: 1

   * - bench, cycles (simulator)
     - release 1.4 bench
     - this bench, new RTL
   * - ``ahead``
     - 729,528 (first segment played alone)
     - 1,728,001
   * - ``backpressure``
     - 1,107,971
     - 1,395,865
   * - ``resets``
     - 97,347
     - 134,661
   * - ``bound``
     -
     - 910,304
   * - ``short``
     -
     - 752,043 (753,768 on release 1.4)
   * - all twelve runs
     -
     - 6,919,443

Sign-off's bench check, run with three cores while ``make bench-far`` took the fourth:

.. list-table::
   :header-rows: 1

   * - ``--only lock,design,bench``
     - lane, check
     - lane, runs together
     - top, check
     - top, runs together
   * - twelve runs, new lane RTL
     - 108 s
     - 110 s
     - 108 s
     - 124 s
   * - twelve runs, release 1.4
     - 110 s
     - 126 s
     - 108 s
     - 127 s

Sign-off notes that more than 40 s of runs slows the gate-level runs and the mutants. The
runs together take about twice the 67 s of release 1.4. ``ahead`` now plays its second
segment and is the longest run, at about 34 s.

Other runs
----------

- ``ahead`` played its first segment only, because the plain task played one segment and
  ended. The lead segment of run top_r34_bench (dispatch four frames ahead, the underrun
  that must flag frames 2 to 4) was never sent. The plain task now plays every segment, and
  ``ahead`` passes on release 1.4 and on the new RTL. Its watchdog rose from 1,600,000 to
  2,000,000 cycles, because the second segment sends five whole frames after the held output.
- The lead frames of ``ahead`` and ``far`` send rows of 32 beats where no sample falls due,
  and cut rows of 160 cycles. By the model every lead frame is now "either" with no lane
  bit required (``lead_errors``), so the ERR_STATUS checks of those segments, at the end and
  before the output resumes, accept job drop and record missing in every lane (99990)
  besides the required 2222f. Frames 0 to 4 come before the first short row, and their
  flags are checked as before. No run set one of the new bits.
- The mutant tests add a reset with the clocks stopped to ``resets`` and a frame 5 to
  ``backpressure``, whose watchdog rose to 1,500,000 cycles. Their model tests follow.

Not checked
-----------

- Run ``bound`` fails on both RTLs (see New lane RTL).
- ``bound`` no longer fails on release 1.4 for a short-row reason, so only ``short`` shows
  the old handling of short rows.
- Each cut row lies at the bound of the latest-reading group. The other groups are 1 to 3
  cycles above their own bound, and the run one cycle under it is short in that group only.
- A frame before a frame with short rows is not checked whole. Each segment begins with its
  short rows, or has none, because a frame of more than one lenslet row cannot come one frame
  ahead of the drain.
- A skipped frame start, a lenslet row skipped whole (its record set discarded), and frames
  of 2048 rows with short rows are not reached. Every frame of the runs is cut short.
- Whether an either frame is flagged is not checked, nor the record-missing bit, which is
  allowed in every damaged frame and required in none.
- A job with focus weight 0 whose beat its row never delivered is not reached, nor a row cut
  between 210 and the last read beat + 32 in which a job waits into the next row.
- The wider ERR_STATUS checks of ``ahead`` and ``far`` were not seen to fail on a bad input.
  The check of ``short`` was (first pass).
