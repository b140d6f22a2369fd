Bench, full frame and skipped rows
==================================

Release 1.5's runs ``bound`` and ``short`` cut every frame short, so no run had rows at the
row-length bound right after a frame of 64 lenslet rows, and none reached a lenslet row
skipped whole, a skipped frame start, a zero-focus job whose beat never came, or the patch
generator's job-drop hold register. Four mutants of the new logic survived with no test
(runs/mutants.rst). We added the run ``full_frame`` and a third segment of ``short``, and
changed no RTL.

Full frame, then rows at the bound
----------------------------------

``full_frame`` sends frames 0 and 1 of 64 lenslet rows and frame 2 of two, each straight
after the one before. Every row meets the requirement of the interface note (Pixel streams,
Input requirement):

.. list-table::
   :header-rows: 1

   * - frame
     - records
     - rows
     - outcome
   * - 0
     - B4 (depth code 64)
     - cut rows at 141 cycles, lenslet row 63 at its bound (114 and 140)
     - exact, checked whole
   * - 1
     - B4, lenslet row 63 B6 (depth code 96)
     - lenslet rows 0 and 1 at their bound (114 to 140), 63 at its bound (210 and 234),
       the others at 141
     - exact, checked whole
   * - 2
     - B6, B6
     - every cut row at its bound (210 to 236)
     - exact, checked whole
   * - 3
     - M
     - full, only closes frame 2
     -

Only the end of a frame and the start of the next decide the row slots at a frame start,
so the lenslet rows in between keep one row length of 141 cycles. That is the longest bound
among B4's cut rows, which keeps a lenslet row at 6,007 cycles instead of 8,192. The run
passes on release 1.5's RTL in ``make bench-full-frame`` (36 s) and in Verilator
(927,762 cycles, 10 s):

.. code-block:: text

   segment from frame 0: shortest rows 114 114 114 114 cycles
   FIGURE cycles 927766
   BENCH PASS
   bench-full-frame carabid: PASS

So the row slots suffice at a frame start after a full frame, at both depths. The slot
exhaustion of ``bench-slots`` (signoff/pending, ``row-slots``) needs a frame of two
lenslet rows before the rows at the bound, which leaves 12 rows for the drain instead of 10.

Sign-off takes at most twelve bench runs. Segment 4 of ``bound`` was our first place for
this case, and there it took the runs' time from 119 s to 158 s. ``full_frame`` is a run of
its own with ``make bench-full-frame`` (tests/tests.mk), outside sign-off's list.

Skipped rows in run short
-------------------------

Segment 3 of ``short`` (frames 7 to 11, records FILLER_RECORD but M in frame 8) holds the
survivors' tests of runs/mutants.rst and the hold register. Frames 9 and 10 reach the
register: frame 9 ends on its sensor row 13, cut to one beat, which leaves 192 jobs a lane,
and frame 10's first row of five beats is skipped while they drop. The skip of frame 10 and
the drop of frame 9 meet in one cycle, and the next drop of frame 9 comes while the
register holds frame 10, so both of its branches are taken. A copy of the generator that
prints the register's events (lane frames 2 and 3 are frames 9 and 10 of the run) showed it
in every lane, here lane 0:

.. code-block:: text

   PROBE u_lane0.u_patch_gen t=3210346000 job_left 0 skip_left 1 drop_held 0 held_frame 0 n_frame 2 stream_frame 3 job_lost 1 skipped 1
   PROBE u_lane0.u_patch_gen t=3210355000 job_left 1 skip_left 0 drop_held 1 held_frame 3 n_frame 2 stream_frame 3 job_lost 1 skipped 0

With ``drop_held`` tied low in every lane, the run fails on the flag of frame 10, whose only
job-drop event is the skipped row that meets frame 9's drop:

.. code-block:: text

   ERROR out: frame 10 row 511 beat 255: tuser[1] is 0 on the last beat, expected 1

The model gained one rule for this (``jobs_left``). A frame's first row is skipped for
certain when it ends before the jobs that the frame before left waiting for beats, less the
last two lenslets' 24, have dropped one a cycle, with 8 cycles of margin. Frame 10 is then
flagged with job drop in every lane, and not only "either".

Frame 7 is flagged, and besides job drop and record missing it may set slot full in every
lane, underrun and late. Its five skipped lenslet rows pass in 160 cycles, faster than the
parameter source can send their blocks, and their 40 output rows complete together when the
generator sends the owed marks, so lenslet row 8 runs out of row slots. All of these fall on
frame 7, which the model flags anyway. The read at the end of the segment:

.. code-block:: text

   ERR_STATUS dddd6 after segment from frame 7, expected 88890 with any of 55556

The record-missing bit of lane 0 (frame 8) is the first that a run requires.

.. list-table::
   :header-rows: 1

   * - run
     - cycles before
     - cycles after
   * - ``short``
     - 752,043
     - 1,409,988
   * - ``full_frame``
     -
     - 927,762

Time
----

Sign-off's bench check, ``--only lock,design,bench``, each level in its own folder:

.. list-table::
   :header-rows: 1

   * - bench
     - top, runs together
     - lane, runs together
   * - release 1.5 (18f3fd2), same session
     - 119 s
     -
   * - this bench
     - 134 s
     - 138 s
   * - with the full frame as segment 4 of ``bound``
     - 158 s
     -

Release 1.5 recorded 111 s. The runs share the machine, so a run's time moves by up to a
third between sessions (``ahead`` took 27.7 s here and 46.0 s in release 1.5's sign-off).
The new segment of ``short`` adds about 8 s.

Not checked
-----------

- ``full_frame`` is not in sign-off's runs, so sign-off's gate-level runs and mutants don't
  see it.
- The test for lane 102 hits one cycle, fitted in the simulator, and fails silently (passes
  without reaching the case) if the record path's latency changes.
- The four mutants were applied by hand to a copy of the RTL, not drawn again by sign-off's
  mutants check, and coverage was not measured again.
- Whether frame 7 sets slot full, underrun and late is allowed, not required.
