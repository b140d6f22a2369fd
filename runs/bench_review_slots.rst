Bench, row slots of review items R41 to R43
===========================================

The design review's items R41 to R43 worked the plan's drain model through three cases in
which the row slots could run out with no stall of ``out_tready``. We gave each a bench run
that sends the case with every sensor row meeting the input requirement of the interface
note (Pixel streams) and checks the frames that the note keeps exact whole, pixels and
flags. All three fail on the current RTL, so each finding is confirmed. The checks stay as
the note asks and the runs stand as listed misses. No RTL was changed.

Rows that meet the requirement
------------------------------

The review assumed 114-cycle rows throughout. A row that ends early must also last 32 cycles
past every beat that a sample reads, and lenslet 15 of a lane reads beats up to 255, so any
row on which its samples fall due, and the row before it, comes in full. The new records
(``model/gen_cases.py``, ``REVIEW_KINDS``) therefore put the case's dy on lenslets 0 to 4 of
each lane, whose beats allow 114-cycle rows and which open the lane's rows as early as any
lenslet would. Lenslets 5 to 15 take dy = +63 at depth code 64, so their samples fall due
from cell row 15 on. Every other row is cut to the longest of its bound, the read margin
and the case's row length, and the model judges every checked frame exact before the case
is written.

.. list-table::
   :header-rows: 1

   * - run
     - frames
     - rows
   * - ``in_frame`` (R41)
     - two segments, each a frame of lenslet rows M, U2 (depth code 32, dy = +63) and O4
       (depth code 64, dy = -64 on lenslets 0 to 4), then one of M; the second segment
       has O58 (depth code 58) in place of O4
     - U2 cell rows 0 to 7 and O4 rows 0 to 13 and 27 to 31 at 114 cycles, the others full
   * - ``mid_row`` (R42)
     - frame 0 of M, U2 and O2 (depth code 32, dy = -64 on lenslets 0 to 4) cut after
       cell row 14 of O2, frame 1 of O4 straight after it, then one of M
     - frame 0 as in ``in_frame``, O2 rows 0 to 14 at 114; frame 1 rows 0 to 13 and 25
       to 31 at 176, 14 to 24 full
   * - ``half_frame`` (R43)
     - frame 0 of 32 lenslet rows, frame 1 of 3 straight after it, then one of M, all
       records M
     - full

Results
-------

``make -k bench-review`` runs the three (without ``-k`` make stops at the first failure).
Every checked frame must match the model and end unflagged, and ERR_STATUS must read 0 after
each segment.

.. list-table::
   :header-rows: 1

   * - target
     - result
     - cycles
     - time
   * - ``make bench-in-frame``
     - fail, slot full in lane 3 (depth code 64) and lanes 2 and 3 (58)
     - 325,737
     - 9 s
   * - ``make bench-mid-row``
     - fail, slot full in lanes 1 to 3 in frame 1
     - 304,594
     - 12 s
   * - ``make bench-half-frame``
     - fail, slot full in every lane in frame 1
     - 483,883
     - 21 s

In ``in_frame`` lane 3 drops contributions to row 18, the eighth new row of lenslet row 2,
which opens on its cell row 14, as R41 predicted:

.. code-block:: text

   ERROR out: frame 0 row 18 beat 193: pixels 000 000, expected 7ad 612
   ERROR 1414125000 cycle 162637: ERR_STATUS 40000 after segment from frame 0, expected 00000
   ERROR 2829925000 cycle 325466: ERR_STATUS 44000 after segment from frame 2, expected 00000
   54 errors (bench 2, output 52, parameters 0, tap 0)
   BENCH FAIL

The interface note allows a frame start inside a lenslet row (it sizes a lenslet row cut to
a single sensor row by a frame start), and its 176-cycle rule is stated for every frame that
follows a frame cut short. ``mid_row`` therefore expects both frames exact and unflagged.
Frame 0 is, and frame 1 loses contributions to row 0, its tenth new row:

.. code-block:: text

   ERROR out: frame 1 row 0 beat 65: pixels 000 000, expected b98 8fc
   ERROR 2646085000 cycle 304323: ERR_STATUS 44400 after segment from frame 0, expected 00000
   73 errors (bench 1, output 72, parameters 0, tap 0)

The note keeps every frame at 512 rows and promises the frame after a frame cut short exact
when the rows of its lenslet row 0 last 176 cycles, and full rows meet every rule. In
``half_frame`` frame 0 is exact, but the drain still owes its rows 258 to 511 as zero rows
when frame 1's lenslet row 1 opens its rows, and frame 1 loses its rows from row 10 on:

.. code-block:: text

   ERROR out: frame 1 row 10 beat 0: pixels 000 000, expected c18 6d3
   ERROR 4205005000 cycle 483612: ERR_STATUS 44440 after segment from frame 0, expected 00000
   2818 errors (bench 1, output 2817, parameters 0, tap 0)

This case does not need the cut after lenslet row 31. Any frame cut short that leaves more
zero rows than the drain sends while the next frame opens 15 rows fails it, which is why
the older runs follow a frame cut short only with frames of one lenslet row.

Margin
------

Copies of the cases with longer rows, written in the build folder with the same generator
and run with ``+cases=``, place the threshold. In ``in_frame`` the row length applies to
the cut rows of U2 and O4 (or O58). In ``mid_row`` it applies to the cut rows of frame 1.

.. list-table::
   :header-rows: 1

   * - run
     - fails at
     - passes at
   * - ``in_frame``, both depth codes
     - 114, 116, 118 (lane 3 alone from 116)
     - 120, 122, 130, 140, 160
   * - ``mid_row``
     - 176, 184, 192 (lane 3 alone at 192)
     - 200, 230, 256

R41's figure holds, since rows of 120 cycles pass against the review's 122. R42's case needs
rows of about 200 cycles in frame 1, less than the 230 that the review estimated, because
the read margin makes frame 1's rows 14 and 15 full. ``half_frame`` already fails with full rows, so no row
length helps.

Each run was seen to fail on a bad input, a copy of its case with the first pixel of frame 0
changed (``make test-bench-review``):

.. code-block:: text

   test-bench-in-frame: PASS, the bad input fails with: ERROR out: frame 0 row 0 beat 0: pixels a67 400, expected a66 400
   test-bench-mid-row: PASS, the bad input fails with: ERROR out: frame 0 row 0 beat 0: pixels c6b 78b, expected c6a 78b
   test-bench-half-frame: PASS, the bad input fails with: ERROR out: frame 0 row 0 beat 0: pixels b99 444, expected b98 444

The passing copies at longer rows show that the bench and the model agree on these frames
when the slots suffice. Sign-off's own bench check (``--only lock,design,bench``) still
passes with the bench's new ``+cases=`` option, 17 of 17 items in 102 s.

Not checked
-----------

- The runs are not in sign-off's list of twelve, so gate-level runs and mutants don't see
  them.
- The output checker reports only the first 20 differences, so the second segment of
  ``in_frame`` shows only through ERR_STATUS.
- The full rows for lenslets 5 to 15 make these cases milder than the review's rows of 114
  cycles throughout, so the thresholds hold for the records used here, not for every record
  set that meets the requirement.
- The threshold copies were run once each, at one seed, and are not committed.
- The model's own tests (``model/test_model.py``) were not run, because the checks'
  environment has no pytest. The generator changed only by the new record kinds and
  scenarios, and the other cases were not written again.
