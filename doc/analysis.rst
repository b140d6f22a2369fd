Own analysis of the routed levels
=================================

Sign-off times each level on its own, with the lane as a Liberty view at the
top. It also checks IR drop in the bench's workload alone. We cover the rest
of the targets with five checks in ``tests/analysis.mk``. Each check prints one
line with its verdict, and its results go to ``build/analysis``.

.. code-block:: sh

   make flat-timing clock-tree hold-share scan-share ir-workloads
   make test-analysis

``make analysis`` runs all five checks. ``make test-analysis`` runs each check
on a copy of its input that has a planted fault, and passes only when the
check fails for that fault. The faults are lane 2's clock branch built of delay
cells, three more delay cells beside each hold cell of the lane, a 200 um spur
on each lane net that feeds only scan inputs, and the top's taps bunched at its
west end.

Every check reads the layouts in ``build/carabid_lane`` and ``build/carabid``.
The flow writes one nominal SPEF, so the corners come from the sign-off run
whose exported DEF matches the level's own DEF. For the results below, that
was ``lane-full`` for the lane and ``top-full`` for the top, both in
``build/signoff-runs``.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 18 40 14 8 20

   * - check
     - figure
     - limit
     - verdict
     - source run
   * - flat timing, setup
     - 0.153 ns, at ``func`` and ``bist`` slow (``u_outbuf`` to its collar)
     - 0 ns
     - pass
     - ``lane-full``, ``top-full``
   * - flat timing, hold
     - 0.111 ns, at ``func``, ``capture`` and ``bist`` fast
     - 0 ns
     - pass
     - ``lane-full``, ``top-full``
   * - insertion delay, slow
     - 4.687 ns, at the row buffer of ``u_lane2``
     - 5.1 ns
     - pass
     - ``lane-full``, ``top-full``
   * - skew, slow
     - 0.263 ns over 17,509 flops and 18 SRAM clock pins
     - 0.6 ns
     - pass
     - ``lane-full``, ``top-full``
   * - insertion delay and skew, fast
     - 2.032 ns and 0.192 ns
     - 5.1 and 0.6 ns
     - pass
     - ``lane-full``, ``top-full``
   * - hold cells, lane
     - 3.22% of cell area (13,329 of 413,571 um2, 1,265 cells)
     - 8%
     - pass
     - layout only
   * - hold cells, top
     - 5.07% of cell area (11,369 of 224,403 um2, 1,038 cells)
     - 10%
     - pass
     - layout only
   * - scan wiring, lane
     - 11.00% of routed wire (156.7 of 1,423.8 mm)
     - 5%
     - fail
     - layout only
   * - scan wiring, top
     - 10.12% of routed wire (117.0 of 1,156.7 mm)
     - 5%
     - fail
     - layout only
   * - IR drop, lane, BIST at 1.25 times
     - 0.075% (``VDD`` 0.90 mV), 30.3 mW
     - 0.6%
     - pass
     - ``lane-full``
   * - IR drop, top, BIST at 1.25 times
     - 0.715% (``VSS`` 8.58 mV), 140.1 mW
     - 1.0%
     - pass
     - ``lane-full``, ``top-full``

Flat timing
-----------

The top's netlist is linked with the lane's netlist, and each lane's SPEF is
read under its instance. Every mode is timed at the slow corner with max RC and
at the fast corner with min RC, one corner a session, with the kit's Liberty
for the cells and the SRAMs. The fast SRAM views are characterized at -55 C,
the cells at -40 C. The top's SDC is read as sign-off reads it, with
``SIGNOFF_MODE`` set, propagated clocks and its 5% derates. Every driver in the
flat design has parasitics.

.. list-table::
   :header-rows: 1

   * - mode
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - ``func``
     - 0.153
     - 0.240
     - 2.408
     - 0.111
   * - ``shift``
     - 2.273
     - 0.240
     - 2.554
     - 0.125
   * - ``capture``
     - 2.273
     - 0.240
     - 2.554
     - 0.111
   * - ``bist``
     - 0.153
     - 0.240
     - 2.408
     - 0.111

Slack is in ns. The worst setup path runs from the output buffer's SRAM to
its collar's fail register, inside the top. The worst hold path lies inside a
lane, with the same slack as in the lane's own sign-off.

Clock tree
----------

Insertion delay is the late arrival, with the derate, from the top's ``clk``
pin to every flop and SRAM clock pin of the core clock in ``func``. The
lockup latches are left out. The figures that the plan budgets are reported
and not judged.

.. list-table::
   :header-rows: 1

   * - figure, slow corner
     - measured
     - plan
   * - ``clk`` pin to each lane's ``clk`` pin
     - 2.220 to 2.256 ns, matched within 0.036 ns
     - 2.2 ns, within 0.05 ns
   * - lane pin to its flops and SRAMs
     - mean 2.298 to 2.300 ns, spread 0.217 ns, in each lane
     - 2.2 ns within 0.1 ns, spread 0.3 ns
   * - ``clk`` pin to the top's own sinks
     - mean 4.493 ns, from 4.424 to 4.579 ns
     - 4.4 ns within 0.15 ns

A lane's pin is timed at its first loads inside the lane, because the timer
gives a hierarchical pin the arrival of its driver.

Hold cells and scan wiring
--------------------------

Cell area leaves out fill, decap and macros, and matches sign-off's
``cell_area_um2``. A hold cell is one that the repair named ``hold*``, or any
delay cell. Port buffers that the repair swapped for delay cells count too.

A net is scan wiring when every load it has is a scan input (``SCD``, a
lockup latch, a lane's ``scan_in`` or a ``scan_out`` port), or a buffer whose
own net is scan wiring. Such a net counts whole. On a net that also feeds
logic, only the branches of the routed tree that reach scan loads and no other
load count, since the rest would be routed without the chains. The
total is the routed length of all signal and clock nets, which is 0.5% above
sign-off's ``wire_length_um`` for the lane.

.. list-table::
   :header-rows: 1

   * - level
     - scan nets
     - scan branches of mixed nets
     - routed wire
     - share
   * - lane
     - 64.3 mm, 483 nets
     - 92.4 mm, 3,911 nets
     - 1,423.8 mm
     - 11.00%
   * - top
     - 59.4 mm, 656 nets
     - 57.6 mm, 2,121 nets
     - 1,156.7 mm
     - 10.12%

The routed figures agree with the stitching estimates in ``reports/stitch.rpt``
(163 mm in the lane, 158 mm at the top). Both levels miss the 5% limit by about
a factor of two. The lane's miss is the one that the design review expected
for a lane whose flops lie far from its north edge. The top's miss follows
from each chain visiting top flops along the whole strip.

IR drop by workload
-------------------

Power is taken at the typical corner, as sign-off takes it. Each workload is
scaled by 1.25, and the static drop is computed on each rail. A lane is fed
over its TopMetal1 supply pins. The top is fed at the five taps a rail that
``signoff/carabid.toml`` lists under ``[power.sources]``, each a 6 um square,
and each lane instance draws the lane's own power in the same workload. The
limits are those of ``signoff/*.limits.toml``, 0.6% in a lane and 1.0% at the
top. The plan splits the drop at the workload itself that way, so holding the
scaled drop to them is the stricter reading. We fail on any workload that
misses, not only on the heaviest.

- Rendering takes sign-off's power of the bench's workload run at depth 6,
  instance by instance (``power/instances.tsv``).
- Shift sets every register output and every free input to 0.5 transitions a
  cycle of the 20 ns test clock, and the timer carries that through the logic.
  Ports held by case analysis are still.
- BIST runs every SRAM at one access a cycle at 115 MHz, half reads and half
  writes, with the energy of its BIST clock pin in the typical Liberty. The
  engines' and collars' registers switch at 0.5, and all other registers and
  the read data are still.

.. list-table::
   :header-rows: 1

   * - level
     - workload
     - power
     - ``VDD`` drop at 1.25 times
     - ``VSS`` drop at 1.25 times
   * - lane
     - rendering
     - 22.80 mW
     - 0.084%
     - 0.058%
   * - lane
     - shift
     - 25.87 mW
     - 0.074%
     - 0.079%
   * - lane
     - BIST
     - 30.34 mW, 20.5 mW of it SRAMs
     - 0.075%
     - 0.058%
   * - top
     - rendering
     - 102.90 mW, 91.2 mW of it lanes
     - 0.451%
     - 0.539%
   * - top
     - shift
     - 118.05 mW, 103.5 mW of it lanes
     - 0.498%
     - 0.570%
   * - top
     - BIST
     - 140.08 mW, 121.4 mW of it lanes
     - 0.584%
     - 0.715%

BIST is the heaviest workload at both levels, so sign-off's power check,
which runs the bench's rendering workload, sees the lightest of the three at
the lane and at the top.

Not measured
------------

- The shift and BIST powers are estimates. They rest on the activities above,
  with no glitches, and the SRAM figures rest on the typical Liberty alone.
- The top's drop treats each lane as one current drawn at its supply pins.
  The drop inside the lane is the lane's own figure, and the two add.
- The top's sign-off run had not finished when these figures were taken, so
  they use its parasitics and power files but not its report.
