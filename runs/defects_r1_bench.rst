Bench tests for the five functional defects of release 1.6
===========================================================

Verification of release 1.6 against the interface note found five functional defects: a
malformed or late second block destroys the stored block of its row, a frame longer than
2,048 rows damages the frame two after it, the top's record errors flag the wrong frame after
frames cut short, a row that ends early before beats that the next row reads from the row
buffer damages its frame silently, and the TAP ignores tms at the first two rising edges after
``trst_n``. No bench run reached any of them. We wrote a test for each from the interface note
and the defect's case, and each fails on the RTL of release 1.6 (commit eb4bfce). Four are new
segments of existing sign-off runs, and one is a run of its own.

.. list-table::
   :header-rows: 1

   * - defect
     - test
     - listed in
     - cycles added
   * - 1, second blocks for stored rows
     - run ``packets``, segment 4
     - sign-off bench, both levels
     - 71,000 (265,000 to 336,000)
   * - 2, frame of more than 2,048 rows
     - run ``long_frame``
     - ``make bench-long-frame``, in ``make signoff``'s own checks
     - 832,000 (47 s in the simulator)
   * - 3, record errors after frames cut short
     - run ``skew``, segment 3
     - sign-off bench, both levels
     - 442,000 (89,000 to 531,000)
   * - 4, row ends before beats read from the row buffer
     - run ``short``, segment 5
     - sign-off bench, both levels
     - 160,000 (1,456,000 to 1,616,000)
   * - 5, ``trst_n`` in mid-scan
     - run ``tap``
     - sign-off bench, both levels
     - 600

Sign-off's bench takes twelve runs at most and already had twelve, so the short tests went
into the runs whose subject they share. Three more segments answer the survivors of the
mended RTL's mutant check (below) and add 298,000 cycles to ``ahead`` and 135,000 to
``resets``. In Verilator, four runs at a time, the twelve runs took 206 s together before
and about 240 s after, ``ahead`` the longest at 63 s. ``long_frame`` stays out of CI, as
``full_frame`` does.

Tests
-----

Second blocks for stored rows (run ``packets``). Blocks for frame 0, rows 0 to 3 are
stored before the frame starts. Row 2 then gets a block that ends on payload word 20, and row
3 one whose 64th payload word has no ``param_tlast``, both before dispatch starts those rows.
Row 2 gets its own block again with the header taken 40 cycles before the first beat of
lenslet row 1, which races dispatch's start of that row, and row 3 a block of other records,
half of it 40 cycles before lenslet row 2 and the rest 150 cycles after it, so that it is
late. Output rows 0 to 33 must be exact with the first blocks, and ERR_STATUS must hold packet
and late alone. A new parameter-script line waits for a count of pixel beats, which places
these packets against the pixel stream.

Frame of more than 2,048 rows (run ``long_frame``). Frame 0 runs 40 rows past its row
2047, so its extra rows start two more lenslet rows and take record sets 64 and 65. Frames 1
to 3 have one lenslet row each, and frame 2 holds its first beat until frame 0 has gone out.
Frame 0 must be exact or flagged, frame 1 exact in its ten rows, and frame 2, of frame 0's
parity, exact and unflagged.

Record errors after frames cut short (run ``skew``). Frames of one lenslet row leave
dispatch's frame 0 behind the output frames. The block of frame 1's row is left out, and the
block of frame 2's row has every record of lens type 3. Dispatch starts both rows while frame
0 is being sent. Frame 0 must be unflagged, frames 1 and 2 flagged, and all three exact in
their ten rows.

Row buffer (run ``short``). Two lenslet rows at depth code 32 and dy = 0 put every sample row
on an odd cell row, whose jobs are computed on the even row after it and read the odd row from
the row buffer. Every focus weight is at least 64. Sensor row 41 (lenslet row 1, cell row 9)
delivers 157 beats in every group. The frame must be flagged, with job drop in every lane.

``trst_n`` in mid-scan (run ``tap``). ``trst_n`` is held low for two tck cycles in the middle
of a scan of BYPASS and released between two rising edges, once with tms 1 at the first edge
and 0 at the second and once with tms 0 at once. The scan that follows, with no idle step
beyond what the state machine needs, must read IDCODE 0x0CA8B001.

Model
-----

The model needed five changes, each following the interface note:

- A block that ends early or late, or is completed after dispatch has passed its row, leaves
  the block stored for that row in place. The model gave up the slot at the first payload
  word, as release 1.6 does.
- Every top error flags the output frame that renders its row (underrun and bad record the
  row dispatched, packet the last row started, late the block's row), as the interface note
  now states (commit e8949e2). The model placed them by dispatch's lead.
- While all four ring slots hold blocks, a record block waits on its first payload word
  until dispatch has read one of them (commit f21da05), so a replacement of the next row
  comes too late.
- A job whose row before never delivered one of its beats requires job drop in its lane. The
  model took such a frame only as exact or flagged.
- A frame of more than 2,048 rows renders its first 64 lenslet rows alone and is exact or
  flagged.

No committed case changed its expected output, and every segment that existed before generates
byte for byte as before. The lead frames of runs ``ahead`` and ``far`` have rows of 32 beats
before their due rows, so the model now calls for job drops there. They stay allowed, not
required, because every contribution of those frames is dropped as frames ahead and none of
them is checked.

Release 1.6
-----------

Sign-off's bench on release 1.6 with the new tests (runs ``bench-r16-top`` and
``bench-r16-lane``) fails ``tap``, ``packets``, ``skew`` and ``short`` at both levels, and the
eight other runs pass:

.. code-block:: text

   fail run/test=tap: ERROR 25170000 cycle 2895: IDCODE reads 00000000 in the scan right after trst_n, tms 1 at the first edge
   fail run/test=packets: ERROR out: frame 6 row 14 beat 0: pixels 658 55a, expected 6d6 39d
   fail run/test=skew: ERROR out: frame 4 row 511 beat 255: tuser[1] is 1 on the last beat, expected 0
   fail run/test=short: ERROR out: frame 14 row 511 beat 255: tuser[1] is 0 on the last beat, expected 1

The runs' own lines:

.. code-block:: text

   tap      ERROR ... IDCODE reads 00000000 in the scan right after trst_n, tms 0 at the first edge
   packets  5120 beats of rows 14 to 33 differ
            ERROR ... ERR_STATUS 0000e after segment from frame 6, expected 0000c
   skew     ERROR out: frame 5 row 511 beat 255: tuser[1] is 0 on the last beat, expected 1
            ERROR out: frame 6 row 511 beat 255: tuser[1] is 0 on the last beat, expected 1
   short    ERROR ... ERR_STATUS 00000 after segment from frame 14, expected 88880, and bits of 11110 allowed

Each of the four second blocks of ``packets`` also fails alone, in copies of the case that keep
one of them. Each sets underrun and renders its row from nominal records. In the race the header was
taken at cycle 274,677 and the last word at 274,745, 40 cycles before and 28 cycles after the
first beat of lenslet row 1.

``make bench-long-frame`` on release 1.6:

.. code-block:: text

   bench-long-frame carabid: FAIL
     ERROR out: frame 2 row 5 beat 127: pixels 7b1 994, expected 83c 64e
   ERR_STATUS 22220 after segment from frame 0, expected 00000 with any of 99990

Frame 0 was exact and unflagged, 288 beats of frame 2's rows 5 to 9 differed with frame 2
unflagged, and every lane set frame ahead.

Mended RTL
----------

We merged the top's mends (commits 2af7479 to f21da05) and the lane's (8fc02f9 to 122079d)
on a branch of their own and added the top's new unit ``error_frames.sv`` to the lane
design's bench files. Sign-off's bench then passes all twelve runs at both levels (runs
``bench-top``, 17 of 17 items, and ``bench-lane``, 15 of 15), also with the three segments
for the mutants, and ``make bench-long-frame`` passes in 47 s:

.. code-block:: text

   ERR_STATUS 88880 after segment from frame 14, expected 88880 with any of 11110
   out: frame 0 flagged, 0 beats differ from the model
   ERR_STATUS 88880 after segment from frame 0, expected 00000 with any of 99990
   bench-long-frame carabid: PASS

The first line is run ``short``'s new segment, the others ``long_frame``, whose frame 0 the
lanes now flag by job drop with every pixel exact. With the top's mends alone, ``short``
still failed in its new segment, as it must. The race block of ``packets`` is now held until
dispatch has read a slot, since all four slots hold blocks, and its last word is taken at
cycle 274,786, 69 cycles after the beat, so it is late and the first block renders the row.
The model holds it the same way.

.. list-table::
   :header-rows: 1

   * - test
     - release 1.6
     - mended RTL
   * - ``packets``, segment 4
     - FAIL, rows 14 to 33 nominal, underrun set
     - PASS
   * - ``long_frame``
     - FAIL, frame 2 rows 5 to 9 damaged, unflagged
     - PASS, frame 0 flagged by job drop and exact
   * - ``skew``, segment 3
     - FAIL, frame 4 flagged, frames 5 and 6 not
     - PASS
   * - ``short``, segment 5
     - FAIL, frame 14 unflagged, no job drop
     - PASS, job drop in every lane
   * - ``tap``, ``trst_n`` in mid-scan
     - FAIL, IDCODE reads 0
     - PASS

Mutants of the mended RTL
-------------------------

Sign-off's mutant check on the merged branch passed at both levels, with new survivors in
the mended logic:

.. list-table::
   :header-rows: 1

   * - level
     - caught
     - survivors
   * - top
     - 28 of 30, 18 of 20 in control logic
     - 4 and 93 in ``error_frames.sv``, 8 in ``param_ring.sv``, 104 (the bank march's phase
       compare, as in release 1.6)
   * - lane
     - 27 of 30, 20 of 20
     - 19 and 23 (as in release 1.6), 26 in ``lane_drain.sv``

Each top survivor now has a test, and each test fails on its mutant, which we ran alone
through the run concerned:

- Top 8 (slot 3's tag compare in ``replaced`` stuck at 0) leaves a replaced block valid in
  slot 3, and dispatch reads the highest matching slot. Segment 4 of ``packets`` now has
  eight lenslet rows, and once dispatch has started row 4, row 7 gets a block of other
  records while its first block lies in slot 3 (``ERROR out: frame 6 row 54 beat 0: pixels
  9e2 910, expected 9dd 97c``).
- Top 4 (the third-newest frame's test in ``late_where`` inverted) places a late block two
  frames behind the newest one frame further back. Segment 3 of ``ahead`` sends four frames
  of one lenslet row and a late block for frame 1's row once frame 3 has started, so frame
  1 must be flagged and frame 0 not (``ERROR out: frame 141 row 511 beat 255: tuser[1] is 1
  on the last beat, expected 0``). Release 1.6 fails it the same way.
- Top 93 (``running`` stuck at 1) follows pixel stream 0 before lane 0 runs. Segment 2 of
  ``resets`` now sends a second stray frame start in the lanes' zero sweep, after the core
  has left reset, and leaves out the block of frame 0's lenslet row 1, whose underrun must
  flag frame 0 (``ERROR out: frame 1 row 511 beat 255: tuser[1] is 0 on the last beat,
  expected 1``).

Lane 26 (``frame_begun`` stuck at 0 in ``update_passed``) turns off the slot table's refusal
of a contribution to a row that the drain has answered. The generator no longer makes such
contributions, since rows past a frame's 2,048th add nothing, and we found no stream within
the interface note that reaches the refusal, so it has no test. The mutant check was not run
again with the three new segments.

Not checked
-----------

- The lane alone, drained at the top's pace, was not run with a long frame. The lane's
  sign-off bench is the top's bench with the lane as ``dut.u_lane0``.
- The race of defect 1 is checked with a second block equal to the first, because either
  block may render the row, so a mixture of the two would not show there. The late block of
  row 3 differs from the first and would show one.
- The short row of defect 4 lasts 157 cycles, not 256, because the pixel source sends the
  next row at once. No job is computed on that row, so its length does not matter to the
  case.
