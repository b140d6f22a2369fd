Logic ATPG on both levels
=========================

Both levels now have stuck-at patterns for the full-scan capture cycle of their final
netlists, from the project's own fault simulator and python-sat (``make atpg``). The top was
run flat, with its four lanes' netlists expanded under their instance names, so its patterns
test the whole block (107,365 cells) at once. At both levels the simulator, running a sample
of the patterns through the chains with the kit's cell and SRAM models, captured every bit
that the fault simulator expects.

We ran the target twice: first on the layouts of release 1.0, then on the levels as they
were laid out again after the release, which the make rules picked up by themselves. The
second run is the current one.

.. code-block:: text

   atpg carabid_lane: ATPG PASS, 168,912 faults (119,101 collapsed): 118,265 detected by 585
     patterns, 34,171 by the flush, 15,198 untestable, 0 aborted, 1,278 not modelled; coverage
     99.17%, fault coverage 90.25% (99.03% and 90.41% collapsed), 18 s; the simulator agrees on 64
     patterns, 247154 captured bits compared, 18069 test clock cycles
   atpg carabid: ATPG PASS, 756,220 faults (528,083 collapsed): 529,560 detected by 1,022 patterns,
     152,011 by the flush, 69,232 untestable, 0 aborted, 5,417 not modelled; coverage 99.21%, fault
     coverage 90.13% (99.07% and 90.30% collapsed), 67 s; the simulator agrees on 64 patterns,
     1105271 captured bits compared, 36659 test clock cycles

Model
-----

The test is one scan load, one capture pulse and one unload, in sign-off's capture mode:
``test_mode = 1``, ``scan_en = 0``, the test clock (``test_clk`` at the top, ``clk`` at the
lane) rising once. Every other input is held as the testbenches hold it: ``rst_n = 1``, at the
top ``tms = 1`` and ``trst_n = 0``, everything else low. ``clk`` and ``tck`` are free to run
and count as X wherever they reach logic. The patterns neither drive the primary inputs nor
strobe the primary outputs.

- **Scan flops** are the free inputs (their load) and the observed points (what they
  capture). What a flop captures comes from the ff group of the slow Liberty view, with its
  next state and clear. The chain order and the inversions on the way come from tracing every
  chain in the netlist, which must agree with the flow's chain reports.
- **Clock gates** (``sg13g2_slgcp_1``) have no function in the Liberty view, so their enable
  is read from the statetable rows with ``CLK`` low: ``GATE`` or ``SCE``. A flop behind a gate
  captures when the enable is 1 and keeps its load when it is 0. ``SCE`` of every gate
  follows ``scan_en``, so it is 0 in capture.
- **Lockup latches** (``sg13g2_dllrq_1``) are open, since the capture edge comes after a low
  phase of their clock. The generator checks that every latch feeds the scan path only.
- **SRAMs** are black boxes. Their outputs are X and their inputs are not observed, and their
  pins carry no faults. About 3.5% of the captured bits in the simulator's sample are X and
  are not compared. The SRAM port patterns cover the pins.
- **Asynchronous resets** are held inactive: ``rst_n`` reaches every scan flop through the
  test-mode bypass and is 1 in shift and capture.
- **The TAP** (93 flops on ``tck`` at the top, none in the lane) is not on the chains.
  ``trst_n`` holds its flops in reset, so their outputs are constant 0 and their inputs are
  not observed.
- **The clock tree** is not part of the capture frame. It is traced from every clock pin back
  to its port, through buffers, inverters, clock gates and the root multiplexer with its
  select held by ``test_mode``.
- **Tie cells** are constant gates. **Antenna diodes** have no function and carry no faults.

Faults and classes
------------------

Every pin of every standard cell, antenna diodes aside, carries a stuck-at-0 and a
stuck-at-1 fault. Equivalent faults are collapsed by two rules. An input stuck at a value
that fixes the cell's output is joined to that output fault, which gives the usual rules of
buffers, inverters and the AND, NAND, OR and NOR families. The rule is applied to every
cell's truth table, so it covers the AOI and OAI cells as well. A net with one load joins its
driver's fault to the load's.

- **Detected by a pattern.** Random patterns come first, 64 a block, with fault dropping,
  until a block drops fewer than 0.1% of the faults left. The faults left are then tried one
  by one with CaDiCaL, on a copy of the fault's fanout cone against the good machine, with a
  miter on the flops that the cone reaches. The solver's cube keeps only the loaded flops
  that the cone depends on. At the top a cube inside one lane is copied to the other three, cubes
  that agree are merged, and the rest is filled at random. Every new pattern is simulated
  against all faults left. The patterns are then graded in up to four passes, each in the
  reverse order of the last, and those that are last to detect some fault are kept.
- **Detected by the flush.** The scan shift check shifts alternating and random data
  through every chain at both levels with the same held inputs. We simulate the shift cycle
  (``scan_en = 1``) with random chain contents, observing what every flop captures and every
  ``scan_out``, and a fault seen there is counted as found by that check. A stuck clock net
  that reaches a chain flop stops the shift and is counted the same way, as is a select of
  the root multiplexer stuck at ``clk``, since the check keeps ``clk`` running at its own
  rate.
- **Untestable.** No pattern under the test conditions can detect the fault. Most are proved
  by structure in the fault simulator: the site is held constant or is always X, or no gate
  on the way to a flop can pass a difference with both machines known. The rest are proved
  by the solver. Clock pins that reach only the TAP's flops or the SRAMs are untestable too,
  as is the branch of ``clk`` into the root multiplexer.
- **Aborted.** The solver stopped at 20,000 conflicts. None did.
- **Not modelled.** A lockup latch's ``GATE_N`` stuck at 0, on the pin or on a clock buffer
  that serves only lockup latches, leaves the latch open. That matters only with clock skew
  between the branches, so a zero-delay test cannot decide it. These faults count as not
  detected.

Coverage is the faults detected, by a pattern or by the flush, over all faults less the
untestable ones. Fault coverage is the same over all faults.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - lane, release 1.0
     - top, release 1.0
     - lane, current
     - top, current
   * - cells
     - 22,861
     - 104,152
     - 23,628
     - 107,365
   * - scan flops
     - 3,911
     - 17,509
     - 4,000
     - 17,865
   * - faults, uncollapsed
     - 163,460
     - 734,028
     - 168,912
     - 756,220
   * - faults, collapsed
     - 115,223
     - 512,837
     - 119,101
     - 528,083
   * - detected by a pattern
     - 114,744
     - 514,848
     - 118,265
     - 529,560
   * - detected by the flush
     - 33,104
     - 148,288
     - 34,171
     - 152,011
   * - untestable
     - 14,447
     - 65,900
     - 15,198
     - 69,232
   * - aborted
     - 0
     - 0
     - 0
     - 0
   * - not modelled
     - 1,165
     - 4,992
     - 1,278
     - 5,417
   * - coverage
     - 99.22%
     - 99.25%
     - 99.17%
     - 99.21%
   * - fault coverage
     - 90.45%
     - 90.34%
     - 90.25%
     - 90.13%
   * - patterns
     - 555
     - 990
     - 585
     - 1,022
   * - generation
     - 16 s
     - 54 s
     - 18 s
     - 67 s

The counts are uncollapsed. ``summary.txt`` beside each level's patterns gives every class
both ways, with its sources. The untestable faults of the current top are, uncollapsed:

.. list-table::
   :header-rows: 1

   * - reason
     - faults
     - mostly
   * - held constant
     - 36,277
     - ``RESET_B`` stuck at 1 on the chain flops and latches (21,410), the data inputs held
       low, the TAP in reset, tie cells
   * - always X
     - 10,334
     - logic fed only by SRAM read data, the only source of X in the frame
   * - no path to a flop
     - 20,444
     - tie cells and logic into the SRAMs' inputs, the inputs of the TAP's flops, ``SCE`` of
       flops whose data input is X
   * - proved by the solver
     - 1,640
     - redundant logic
   * - clock off the chains
     - 537
     - clock branches of the TAP and the SRAMs

At the top 1,164 faults lie in the TAP, of which 783 are untestable. The generator's own
checks passed at both levels: every solver pattern detects its target in the fault
simulator, 17 detections in the lane and 20 at the top were confirmed by evaluating the
faulty machine again from the cells' truth tables, and 16 structural proofs a level were
confirmed by the solver.

Run time
--------

``make atpg`` took 1 min 32 s for both levels on the release layouts and 1 min 45 s on the
current ones, with four threads on a machine running other jobs. The fault simulator
is C++ built by make with ``g++ -O2``, and the solver calls run in four worker processes.
The phases of the current top:

.. code-block:: text

   [   1.3 s] 107365 cells, 756220 faults in 528083 classes, 476083 of them in the capture frame
   [   2.9 s] random: 23 blocks of 64, 1131 patterns kept, 350279 classes detected, 125804 left
   [   3.7 s] structure: 105187 untestable, 20617 left for the solver
   [  49.3 s] solver: 1552 detected, 1013 untestable, 0 aborted, 1864 patterns in all
   [  49.7 s] shift: 59765 classes seen by the chain flush
   [  53.5 s] compaction: 1864 patterns to 1022
   [  54.6 s] spot checks: 20 detections confirmed from truth tables, 16 structural proofs confirmed by the solver

The rest of the 67 s goes to reading the netlists and writing the patterns and reports. The
simulator runs 64 patterns in about 12 s at the top and 3 s in the lane.

Checks on bad inputs
--------------------

``make test-atpg`` runs the lane's sampled patterns on three bad inputs, and each must fail:

.. code-block:: text

   test-atpg changed gate: PASS, the bad input fails with: FAIL pattern 0 chain 3 bit 16
     u_accum.u_pipe1.op_sum1[19]$_DFFE_PP_: expected 0, unloaded 1 (row 294)
   test-atpg flipped bit: PASS, the bad input fails with: FAIL pattern 0 chain 0 bit 0
     u_control.lrow_done[3]$_DFFE_PN0P_: expected 1, unloaded 0 (row 278)
   test-atpg cut pattern file: PASS, the bad input fails with: ATPG-CHECK FAIL,
     build/tests/atpg/bad/short/patterns.txt: no end line, the file is cut short

The changed gate is the first NAND in the netlist whose output faults a sampled pattern
detects, made an AND. The flipped bit is the first known expected bit of the first sampled
pattern.

No coverage floor
-----------------

The specification sets no figure for logic coverage, and the figures above depend on the
test conditions as much as on the design: the held inputs and reset, the TAP in reset and
the black-box SRAMs account for most of the 9% of faults that are untestable. ``make atpg``
therefore fails only on a run that cannot complete, on a disagreement among the generator's
own checks, or on a capture that the simulator does not confirm.

Not covered
-----------

- Transition and other at-speed faults. The patterns are stuck-at only, and the capture is
  checked without delays.
- The SRAMs' cells and their functional pins, which BIST and the SRAM port patterns test.
- The TAP and the rest of the ``tck`` domain, held in reset here. The bench's BIST run
  exercises them through the TAP.
- Logic reached only from the primary inputs or seen only at the primary outputs, since the
  patterns hold the one and do not strobe the other. At the top the pixel, parameter and
  output ports are the chip's and could be driven and strobed by a tester.
- Bridges, opens and faults inside cells.
- Lockup latches held open, as above.

The simulator checks only the good machine, on a sample of 64 patterns a level. That a
pattern detects a fault rests on the fault simulator, the solver and the truth-table spot
checks, and on the changed gate above. The flush class rests on a simulation of single shift
cycles with random data, not of the shift check's own sequence.
