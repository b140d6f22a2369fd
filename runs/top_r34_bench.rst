Top flags for errors far ahead of the output
============================================

The top keeps its own errors (packet, late, underrun and bad record) as the lanes keep
theirs: an exact flag for the frame being sent and one for the next, and a range for
frames two or more ahead, placed by dispatch's lead L over the output (interface note,
section Errors). The output stream of commit f3fdbf8 kept them in four slots by frame
number and read a frame 128 or more ahead as already sent (review R34). No bench run
reached either case. Run ``ahead`` now does, and a new run ``far`` checks the lead of 128
and more.

Check
-----

Dispatch must start 256 lenslet rows while the output is still in frame 0 before an error
lies four frames ahead. The lanes ask for a row's records when their patch generator
starts it, so dispatch can be driven only as fast as the generator takes lenslet rows.
We keep every sensor row on which a sample falls due at its 256 beats and send the others
with 32 beats. The lead frames carry one record throughout (depth code 96, dy = 0), whose
samples fall due on cell rows 13 to 20. A lenslet row then takes 2,816 cycles instead of
8,192.

Run ``ahead`` keeps its ten frames of one lenslet row in a segment of its own, and in a
second segment sends five such frames and then frames of two lenslet rows each, the second
cut to one sensor row of 160 beats. These end dispatch's
frame 3 and start row 0 of its frame 4, for which no block is sent. The output is held
from row 384 of frame 0 until every pixel has been sent.

.. list-table::
   :header-rows: 1

   * - dispatch frame
     - error
     - raised with
     - flags (output frames)
   * - 4
     - underrun of row 0
     - L = 4, k = 4
     - 2 to 4
   * - 3
     - bad record in the block of row 63, a record block of 63 words, a late block for
       row 8
     - L = 3, k = 3
     - 2 and 3

The bench requires:

- frames 0 and 1 exact in their first ten rows and ``out_tuser[1]`` clear at their ends;
  frame 0 is the clean frame that shares the underrun's old slot;
- frames 2, 3 and 4 flagged (the lanes' range flags them as well, because their
  contributions come two or more frames ahead of the drain);
- ERR_STATUS read before the output resumes equal to the segment's sticky bits, so every
  error came while frame 0 was being sent, and the same again at the end of the run.

Run ``far`` sends two frames of one lenslet row, then frames of 64 lenslet rows of the same
shape until dispatch starts its frame 130. Its row 0 has no block, and the three other
errors come in dispatch frame 129. Frames 0 and 1 must end unflagged. The run takes
23,276,400 cycles, about four minutes, so it is not among the design description's bench
runs and sign-off does not run it.

Short rows that ignore the due rows do not work. With every sensor row at 5 beats (and
records of depth code 64) the
generator falls behind, drops the jobs whose beats never come, and skips rows, the first
of a lenslet row among them. The lanes then leave dispatch behind:

.. code-block:: text

   ERROR param: block 16 still held 512 cycles after lenslet row 11 began
   ERROR 1067342000 cycle 122754: ERR_STATUS baaa0 before the output resumed in frame 0, expected 22222

The sticky bits show job drops in all lanes and a missing record in lane 3, and no
underrun after 266 lenslet rows. A cut row of 32 beats before a frame start gave missing
records too, hence 160 beats. Both failures are caught by the ERR_STATUS read before the
release.

Previous RTL
------------

The top's bench was built with ``rtl/top/out_stream.sv`` and ``rtl/top/carabid.sv`` of
commit f3fdbf8 and the other files of commit 762e984. Both runs fail on frame 0 alone:

.. code-block:: text

   ahead: output held in frame 0 from row 384 until cycle 421891
   ahead: ERROR out: frame 0 row 511 beat 255: tuser[1] is 1 on the last beat, expected 0
   ahead: 1 errors (bench 0, output 1, parameters 0, tap 0)
   ahead: BENCH FAIL
   far:   output held in frame 0 from row 384 until cycle 23096067
   far:   ERROR out: frame 0 row 511 beat 255: tuser[1] is 1 on the last beat, expected 0
   far:   BENCH FAIL

In ``ahead`` frame 0 is flagged by the underrun of dispatch frame 4, which shares its slot.
In ``far`` no error comes in a frame of frame 0's slot (129 and 130 are in slots 1 and 2,
and frame 1 stays clear), so frame 0 is flagged because the errors were read as already
sent.

Current RTL
-----------

Both runs pass on the RTL of commit ae61c9c and on that of commit 762e984, in which the
lead takes a frame end one cycle late. The model's flag rule (``top_flags`` and the lead
kept by ``ParameterPath``) follows the interface note, and the generator checks every
expected flag against it. The vectors of the other nine runs are the same as before but
for the wider frame table.

.. list-table::
   :header-rows: 1

   * - run
     - cycles before
     - cycles after
   * - ``ahead``
     - 585,653
     - 1,033,841 in one segment, 729,528 in two (below)
   * - ``far``
     -
     - 23,276,400 (not in sign-off)

The ten runs take 4,237,728 cycles together against 3,789,540 before, 12% more. Sign-off
times them in seconds, which depend on the machine's load. On a quiet machine ``ahead``
took 12.2 s against 6.8 s. A layout check of the top ran beside the last pair of runs.

.. list-table::
   :header-rows: 1

   * - sign-off bench run
     - top, runs together
     - lane, runs together
   * - before, quiet machine
     - 46 s (check 49 s)
     - 47 s (check 48 s)
   * - after, quiet machine, before the three errors of frame 3 were added
     - 51 s (check 48 s)
     - 51 s (check 49 s)
   * - before, loaded machine
     - 61 s (check 61 s)
     - 72 s (check 67 s)
   * - after, loaded machine (``bench-r34-top``, ``bench-r34-lane``)
     - 63 s (check 61 s)
     - 73 s (check 69 s)

All ten runs pass in both final runs. The three errors of frame 3 add no cycles.

Mutants and coverage of the top (``bench-r34-mut``) are as before: 30 of 30 mutants and
17 of 20 in control logic caught, with survivors 98, 100 and 102 as listed in the mutant
record, and 99.9% of lines and 99.7% of branches covered. With the underrun alone the
branches were at 99.4%, because no packet or late error came two or more frames ahead;
the three errors of frame 3 reach them.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 73 s
   PASS  mutants      2 of 2 items passed, 481 s
   lines pass 99.864 % (at least 90), 1471 of 1473 covered
   branches pass 99.725 % (at least 90), 724 of 726 covered
   all pass 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
   control pass 85 % (at least 70), 17 of 20 caught (2 others proved equivalent, 1 set aside)

Not checked
-----------

- The flag of the frame with the error is also set by the lanes, whose frame-ahead errors
  flag frames 2 and more, so the bench can not tell whether the top sets it. Only the
  clean frames 0 and 1 check the top's flags.
- A frame end in the same cycle as an error (k of 0 or less then flags the next frame) is
  not reached, nor a negative lead behind frames cut short.
- The lead of 128 and more is checked only by ``far``, which sign-off does not run;
  ``make bench-far`` runs it in the simulator (13 min, PASS on commit 54ae8d8).
- Short sensor rows that ignore the rows where samples fall due make the lanes' patch
  generator drop jobs and skip rows, and the lanes then fall out of step with dispatch (see
  above). The interface note does not say how short a row may be for the lanes to stay in
  step, and no run checks it.

Lane mutant of the range
------------------------

The first whole sign-off of the lane with this bench (clean clone of 8e4bc9f) caught 25 of
30 mutants, one fewer than before: mutant 27, bit 3 of the lanes' far-flag offset stuck at 0
in its decrement, survived. It needs a lead of eight or more and no later error, and the old
``ahead`` gave that with its ten one-row frames. In the new ``ahead`` the lead frames that
follow bring new frame-ahead errors, and the top's own errors flag frames 2 to 4, so the
decrement was never seen. ``ahead`` now runs in two segments: the ten one-row frames with
frames 0 to 4 checked as before, then, after a restart, five one-row frames and the lead
frames with the top's errors. The run takes 729,528 cycles.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 860 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   27,all,survived,,"rtl/lane/lane_control.sv:159: u_control.far_reach[3] stuck at 0 in 'far_reach - 8'd1' ..."
