Bench, group skew and half-rate ready
=====================================

The interface note states two rules that no bench run checked. In Pixel streams, the row
and frame starts of the four groups come within 8 cycles of each other, and the row-length
bounds keep their margins at that skew. In Output stream, frames of full rows stay exact
while ``out_tready`` is high in at least one cycle of every two, unless they follow a frame
cut short. We added a bench run for each, with its own make target and a bad input that it
must fail on. Both stay out of sign-off's list, which holds its twelve runs, and out of CI.
No RTL was changed.

Bench hooks
-----------

The pixel source gained a skew. A group in ``skew_groups`` falls back by ``skew_cycles``
whenever it is in step with the stream, so it sends every beat, and with it every
``pixK_sol`` and ``pixK_sof``, that many cycles after the other groups. The output checker
gained ``ready_half``, which toggles ``out_tready`` at every falling clock edge, so it is
high in exactly one cycle of every two. Both are set by the testbench at time 0 and are off
in every other run. A run reads the case of its own name, ``group_skew`` reads that of
``bound``, and ``+case=`` can name another.

.. list-table::
   :header-rows: 1

   * - run
     - make target
     - case
     - stimulus
   * - ``group_skew``
     - ``bench-group-skew`` (``-ahead`` and ``-behind``)
     - ``bound``
     - with ``+skew=8`` groups 1 to 3 are 8 cycles late, so group 0 leads by 8, and with
       ``+skew=-8`` group 0 is 8 cycles late
   * - ``ready_half``
     - ``bench-ready-half``
     - ``ready_half`` (new)
     - ``out_tready`` high in every second cycle from power-up

``group_skew`` sends the three segments of run ``bound``, whose rows lie at the row-length
bound (210 cycles at depth code 96, 114 at depth codes of at most 64, and one cycle under
each bound in the third segment, whose frame is either exact or flagged). At the end it
compares the last frame start of every group with group 0's and fails unless the skew is
exactly as asked.

The new case ``ready_half`` (``model/gen_cases.py``) holds two frames of 64 lenslet rows of
full rows, checked whole and judged exact by the model, and a frame of one lenslet row that
closes them. Frame 0 has records of every depth bin (M). Frame 1 opens at depth code 96 (W)
and then repeats the row slot case of run ``in_frame`` (U2 followed by O4). The other cases
still generate byte for byte.

Results
-------

Both runs pass on this branch's RTL (4a68225). Times are those of the make target,
build included, with two runs sharing the machine.

.. list-table::
   :header-rows: 1

   * - target
     - cycles
     - time
     - result
   * - ``bench-group-skew-ahead``
     - 905,933
     - 47 s
     - PASS
   * - ``bench-group-skew-behind``
     - 905,947
     - 49 s
     - PASS
   * - ``bench-ready-half``
     - 1,054,998
     - 77 s
     - PASS

From the logs of ``group_skew``:

.. code-block:: text

   segment from frame 6: shortest rows 113 113 113 113 cycles
   ERR_STATUS 00000 after segment from frame 6, expected 00000 with any of 99990
   last frame start of groups 1 to 3 came 8 8 8 cycles after group 0's
   BENCH PASS

   last frame start of groups 1 to 3 came -8 -8 -8 cycles after group 0's
   BENCH PASS

The first version of the skew hook was reset by the pixel source's initial block after the
testbench had set it, and the skew check caught it with "group 1 started its last frame 0
cycles after group 0, not 8". The hooks now take their start values in their declarations.

``ready_half`` takes about 1,060,000 cycles, because two frames of full rows need 1,048,576
cycles of pixel stream, so it runs over the 60 s that we aim for in a run of its own.

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - target
     - bad input
     - result
   * - ``test-bench-ready-half``
     - run ``full_frame``'s case (rows at the bound) under the half-rate ready pattern
     - BENCH FAIL, slot full in lanes 2 and 3 (82 s)
   * - ``test-bench-group-skew``
     - copy of ``bound`` with the first pixel of frame 0 changed, at ``+skew=8``
     - BENCH FAIL on that pixel (47 s)

The note keeps frames at the row-length bound exact only while ``out_tready`` is high
whenever ``out_tvalid`` is, so the full-frame case is a fair bad input for the ready
pattern. Its log:

.. code-block:: text

   ERROR out: frame 0 row 18 beat 127: pixels 898 d0e, expected ab9 ab6
   ERROR 9078805000 cycle 1044141: ERR_STATUS 44000 after segment from frame 0, expected 00000
   4839 errors (bench 1, output 4838, parameters 0, tap 0)
   BENCH FAIL

The line of ``test-bench-group-skew``:

.. code-block:: text

   test-bench-group-skew: PASS, the bad input fails with: ERROR out: frame 0 row 0 beat 0: pixels 75e 871, expected 75f 871

Sign-off's bench
----------------

The hooks are off in every existing run. Sign-off's ``--only design,bench`` on this branch
passes, 17 of 17 bench items in 172 s, with the runs on four CPUs taking 232 s in all. The
figures match those recorded for sign-off (``bench_cycles`` 106,550, ``bench_bist_cycles``
5,668), and the cycles of the twelve runs range from 65,441 to 1,728,001.

Not checked
-----------

- Neither run is in sign-off's list, so sign-off's gate-level runs, coverage and mutants
  don't see them.
- ``group_skew`` skews one group against the other three, at 8 cycles either way. Other
  groups and spreads under 8 cycles were not run.
- ``ready_half`` holds one phase of the pattern. A pattern that is high in one cycle of two
  on average but with longer gaps is outside the note's rule and was not run.
