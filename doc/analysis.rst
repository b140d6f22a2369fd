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
on each lane net that feeds only scan inputs, the top's taps bunched at its
west end, and the lane's BIST simulated without its random start state.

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
     - 4.791 ns in ``shift`` and ``capture``, at the row buffer of ``u_lane2``
     - 5.1 ns
     - pass
     - ``lane-full``, ``top-full``
   * - timer's skew, slow
     - 0.490 ns, from a history register of ``u_lane2`` to a lockup latch
     - 0.6 ns
     - pass
     - ``lane-full``, ``top-full``
   * - spread of clock arrivals, slow
     - 0.776 ns flat, 0.669 ns at the top, from the lockup latches' falling edge
     - 0.6 ns
     - fail
     - ``lane-full``, ``top-full``
   * - insertion delay, timer's skew and spread, fast
     - 2.075 ns, 0.232 ns and 0.383 ns
     - 5.1, 0.6 and 0.6 ns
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
     - 0.075% (``VDD`` 0.90 mV), 31.4 mW
     - 0.6%
     - pass
     - ``lane-full``
   * - IR drop, top, BIST at 1.25 times
     - 0.679% (``VSS`` 8.15 mV), 138.4 mW
     - 1.0%
     - pass
     - ``lane-full``, ``top-full``
   * - IR drop, lane and top added, BIST
     - 0.732% (``VSS``)
     - 2%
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

Each flat session also writes the clock sinks and the timer's skew, so the
tree is read in all four modes at the slow and the fast corner, on the same
layouts and parasitics as the flat timing (``build/carabid_lane`` and
``build/carabid``, with the corners of ``lane-full`` and ``top-full``). The
core clock is the one at the lanes' clock pins, ``clk`` in ``func`` and
``bist`` and ``test_clk`` in ``shift`` and ``capture``. Its sinks are every
flop, latch and SRAM clock pin of both levels: 17,509 flops, 18 SRAM clock
pins and 750 lockup latches (266 at the top and 121 in each lane).

A sink is timed at the late arrival of the edge that triggers it. That is the
rising edge at the flops and SRAMs, and the falling edge at the lockup
latches, which are open while ``GATE_N`` is low. The SDC's 5% derates name no
clock or path, so they apply to the clock network as well, and the late
arrival carries 1.05 times every cell and wire delay of the tree. Every
reading below is held to the plan's limits of 5.1 ns for insertion and 0.6 ns
for skew.

- Insertion is the latest sink.
- The spread of arrivals is taken over the top's own sinks, over the sinks of
  the four lanes, and over all sinks (flat).
- The timer's skew is that of ``report_clock_skew -setup`` on the core clock.
  It takes the late launch against the early capture, with the derates and
  CRPR, over every pair of sinks that a timing path joins. The timer adds the
  setup uncertainty, which we take out again. The enable checks of the clock
  gates are cut first, because a gate's clock pin is tapped ahead of its sinks
  on purpose and would otherwise count as a capture.

A failure names the earliest and latest sink, or the launch and capture pins of
the worst pair.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - insertion
     - spread, top
     - spread, lanes
     - spread, flat
     - timer's skew
   * - ``func``, ``bist``
     - slow
     - 4.687
     - 0.668
     - 0.477
     - 0.775
     - 0.490
   * - ``shift``, ``capture``
     - slow
     - 4.791
     - 0.669
     - 0.479
     - 0.776
     - 0.490
   * - ``func``, ``bist``
     - fast
     - 2.032
     - 0.326
     - 0.268
     - 0.382
     - 0.232
   * - ``shift``, ``capture``
     - fast
     - 2.075
     - 0.326
     - 0.269
     - 0.383
     - 0.231

Times are in ns. The latest sink is the row buffer's SRAM in ``u_lane2`` at the
slow corner. The timer's worst pair at the slow corner is the same in every
mode: ``u_lane2/u_history.g_entry[9].data[28]$_DFF_P_`` launches late at 4.652
ns (``func``) into the closing edge of ``scan_chain26_part3_lockup0``, early at
4.064 ns, less 0.098 ns of CRPR. At the fast corner it is the reset
synchronizer into ``u_lane0/u_accum.collar_compare`` in ``func`` and ``bist``,
and a history register of ``u_lane0`` into ``scan_chain31_part1_lockup0`` in
``shift`` and ``capture``.

The spreads fail at the slow corner. The earliest sink of the top and of the
flat design is a lockup latch in front of lane 0, ``scan_chain8_part0_lockup0``,
at 3.912 ns in ``func``, against 4.424 to 4.579 ns for the top's flops and
SRAMs. The top's lockup latches hang on the same leaves of the tree as its
flops, but the falling edge reaches them 0.50 to 0.53 ns ahead of the rising
one at the slow corner, and 0.19 to 0.20 ns ahead at the fast corner. The
edges part in the delay chains. From the multiplexer to a top sink there are
24 ``sg13g2_buf_4`` (5 in the root chain and 19 in ``clock_top_delay``), or 22
behind the clock gates (17 in ``clock_gates_delay``), and each passes a rising
edge about 33 ps slower than a falling one (0.128 against 0.095 ns, late, at the
slow corner). The tree's own balancing times every sink on its rising edge, so
it does not see the gap. Sign-off's skew for the top in ``top-full``, 0.606 ns,
is the same pair of edges (``scan_chain8_part0_lockup0`` against
``u_config_regs.focus_table[75]``). In
the lanes the falling edge leads the rising one by 0.18 to 0.27 ns at the lockup
latches for the same reason, 0.084 ns of it from the top's root chain.

A delay chain built of pairs of equal inverters passes both edges alike. On a
copy of the top's ``final.odb``, with the 41 chain buffers swapped for pairs of
``sg13g2_inv_4`` and placement parasitics, the latches' falling edge came
within -0.04 to +0.02 ns of their rising edge at both corners, and the hold
slack into the latches did not change.

The figures that the plan budgets are taken over flops and SRAMs alone, at the
slow corner in ``func``, and are reported and not judged.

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
   * - ``clk`` pin to the top's own flops and SRAMs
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
limits of ``signoff/*.limits.toml`` hold for each level alone, 0.6% in a lane
and 1.0% at the top. The plan splits the drop at the workload itself that way,
so holding the scaled drop to them is the stricter reading. The top's analysis
treats each lane as one current drawn at its supply pins, so the drop inside a
lane adds to the top's. The two added are held to the specification's 2% a
rail (section Targets). We fail on any workload that misses, not only on the
heaviest.

- Rendering takes sign-off's power of the bench's workload run at depth 6,
  instance by instance (``power/instances.tsv``).
- Shift and BIST take their activity from simulations of each level's final
  netlist with the kit's cell and SRAM models, the top's with its four lane
  netlists. The benches are in ``tests/power`` and write to
  ``build/tests/power``.

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - run
     - stimulus
     - recorded window
   * - shift, lane
     - the lane alone with ``clk`` at 20 ns, as the top passes ``test_clk``
       to it, ``test_mode`` and ``scan_en`` high, random bits into all 32
       chain segments
     - 600 cycles (12 us), after 124 cycles that fill the longest segment
   * - shift, top
     - ``test_clk`` at 20 ns through the root multiplexer with ``clk``
       running, ``test_mode`` and ``scan_en`` high, the TAP held in reset,
       random bits into all 32 chains
     - 600 cycles (12 us), after 549 cycles that fill the longest chain
   * - BIST, lane
     - the lane alone at 8.695 ns, after reset and the zero sweep, with a
       one-cycle ``bist_start`` as the top's start register drives it
     - from ``bist_start`` to ``bist_done``, 5,130 cycles
   * - BIST, top
     - 8.695 ns, both resets and the lanes' zero sweep, then BIST_CTRL
       written 0 and then 1 through the TAP at 25 MHz
     - from the lanes' ``bist_start`` to ``bist_done`` of all four, 5,129
       cycles

Random fill draws more power in shift than the adjacent fill of a pattern
generator (Thermal Characterization of Test Methods, section 2.2), so it
stands for the heavier kind of production pattern. The chain lengths come from
the flow's chain reports, as in the scan shift check. Each bench also checks
its own run. In shift every scan output must change in at least a quarter of
the recorded cycles and never be unknown. BIST must end with done and no fail
bit, at the lane's ports or in BIST_STATUS read through the TAP after the
window.

Before BIST, random bits are shifted through every chain and the core is then
reset, so that registers without a reset hold a random value as they do in
silicon. The idle datapath would otherwise stay unknown, and the timer reads
an unknown net as still.

Each bench dumps the nets of its level's netlist as VCD over the window. The
top dumps its own nets only, since the lanes are hardened blocks whose power
comes from the lane's session. The IR session reads the dump with
``read_vcd`` at the bench's ``dut`` scope over the window, and every pin of the
level takes its activity from it. The check fails where a pin has no recorded
activity, or where more than 5% of the recorded nets are still unknown at the
end of the window. What is left unknown is SRAM read data that holds no
written value, and the logic that it feeds. That is 2.1% of the lane's nets in
shift, and 2.9% and 2.3% of the top's in shift and BIST.

The Liberty views give an SRAM clock pin one energy for each state of its
port's MEN, WEN and REN. The timer weighs these energies by the duty cycles of
the three enables as if they were independent, and it counts both BIST ports
of the row buffer at every edge, although BIST_EN selects one port at a time.
The benches therefore count the edges of every SRAM clock pin by the state of
its enables, leaving out edges on the clock that BIST_EN does not select, and
the session adds the Liberty energy of each counted edge. The data and address
pins and the leakage stay the timer's. In the lane's BIST this counts 5,120
accesses to each bank and 2,560 to each port of the row buffer, 20.6 mW of the
SRAMs' 23.0 mW.

.. list-table::
   :header-rows: 1

   * - level
     - workload
     - power
     - ``VDD`` drop at 1.25 times
     - ``VSS`` drop at 1.25 times
   * - lane
     - rendering
     - 22.80 mW, 7.6 mW of it SRAMs
     - 0.084% (1.01 mV)
     - 0.058% (0.70 mV)
   * - lane
     - shift
     - 20.68 mW, 1.2 mW of it SRAMs
     - 0.053% (0.63 mV)
     - 0.040% (0.48 mV)
   * - lane
     - BIST
     - 31.44 mW, 23.0 mW of it SRAMs
     - 0.075% (0.90 mV)
     - 0.053% (0.64 mV)
   * - top
     - rendering
     - 102.90 mW, 91.2 mW of it lanes
     - 0.451% (5.41 mV)
     - 0.539% (6.47 mV)
   * - top
     - shift
     - 94.37 mW, 82.7 mW of it lanes
     - 0.400% (4.80 mV)
     - 0.462% (5.54 mV)
   * - top
     - BIST
     - 138.41 mW, 125.7 mW of it lanes and 4.6 mW SRAMs
     - 0.588% (7.05 mV)
     - 0.679% (8.15 mV)

.. list-table:: Lane and top added, at 1.25 times, against 2% a rail
   :header-rows: 1

   * - workload
     - ``VDD``
     - ``VSS``
   * - rendering
     - 0.535%
     - 0.597%
   * - shift
     - 0.452%
     - 0.502%
   * - BIST
     - 0.663%
     - 0.732%

These figures come from the present layouts in ``build/carabid_lane`` and
``build/carabid``, whose DEFs are those of the sign-off runs ``lane-full`` and
``top-full`` in ``build/signoff-runs``. The runs also give the typical
parasitics and the rendering power.

BIST is the heaviest workload at both levels and gives the largest drop on
each rail, 0.732% on ``VSS`` with both levels added. Shift is the lightest,
since the test clock runs at 50 MHz against the core clock's 115 MHz.
Sign-off's power check runs the bench's rendering workload, which lies between
the two.

The top's two SRAMs have 256 words against the banks' 512, so their march
ends after 2,560 accesses, half way through the window. Over that first half
the top's SRAMs draw twice their mean of 4.2 mW, so the top draws at least
4.2 mW more than the figure above.

Not measured
------------

- The shift and BIST simulations run without delays, so their activity holds
  no glitches. Every SRAM figure rests on the typical Liberty alone and is an
  estimate.
- Shift is simulated with random fill, not with ATPG patterns, and capture
  cycles are not simulated.
- The BIST window is the whole march, so the first half, in which all 14
  SRAMs run at once, is taken at the window's mean.
- The top's drop treats each lane as one current drawn at its supply pins.
  The drop inside the lane is the lane's own figure, and the two add.
- The top's sign-off run had not finished when these figures were taken, so
  they use its parasitics and power files but not its report.
