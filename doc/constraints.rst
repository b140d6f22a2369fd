Timing constraints
==================

Each level has one SDC file, ``constraints/carabid.sdc`` for the top and
``constraints/carabid_lane.sdc`` for the lane. The same file serves the flow and
every sign-off mode. Sign-off names the mode in ``SIGNOFF_MODE``. The file holds
``test_mode`` by case analysis in every mode, and ``scan_en`` at 0 in func and bist.
In shift and capture ``scan_en`` is timed from its port. The flow names no mode and
leaves ``scan_en`` free as well, so the scan shift paths are repaired for hold together
with the functional paths, and the scan enable's own paths are repaired for setup.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - core clock at the top
     - lane ``clk``
     - ``tck``
   * - ``func``
     - 0
     - 0
     - ``clk``, 8.695 ns
     - 8.695 ns
     - 40 ns
   * - ``bist``
     - 0
     - 0
     - ``clk``, 8.695 ns
     - 8.695 ns
     - 40 ns
   * - ``shift``
     - 1
     - timed
     - ``test_clk``, 20 ns
     - 20 ns
     - 40 ns
   * - ``capture``
     - 1
     - timed
     - ``test_clk``, 20 ns
     - 20 ns
     - 40 ns
   * - flow
     - 0
     - timed
     - ``clk``, 8.695 ns
     - 8.695 ns
     - 40 ns

At the top, ``clk`` and ``test_clk`` meet at the root clock multiplexer, so each mode
creates only the clock that the multiplexer passes. In the flow we time the ``clk``
input alone. It is the tighter clock, and both clocks share the tree behind the
multiplexer, so hold repair done on ``clk`` also holds for ``test_clk``. The lane has
one clock port, which carries ``test_clk`` in shift and capture.

Setup uncertainty is 3% of each period, rounded up to the picosecond (0.261 ns,
0.6 ns and 1.2 ns), and hold uncertainty is 50 ps. On-chip variation is a 5% derate,
early and late, on cells and nets. Every input is driven by ``sg13g2_buf_4`` and
every output carries 10 fF.

Port budgets count from the mean clock arrival at the level's registers, through
``at_mean_arrival`` from the sign-off command's Tcl library (``/opt/signoff/sdc.tcl``). Before
the clock tree is built this is the plain clock. The flow must source the SDC again
after clock tree synthesis with ``::clock_tree_built`` set to 1, ahead of timing
repair, so that the budgets take a reference pin on the built tree. Synthesis reads
the SDC in a confined interpreter and must be allowed to read that library's folder.

The lane's timing views are written with the environment variable
``PORT_DRIVERS`` set to 0. The SDC then leaves out the driving cells, because a
driving cell on ``clk`` would be counted into every arc of the view.

Top port budgets
----------------

The budgets are the specification's. Minimum delays are 0 at every port.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input
     - output
   * - ``pix0_*`` to ``pix3_*``
     - core
     - 3.5 ns
     -
   * - ``param_tdata``, ``param_tvalid``, ``param_tlast``, ``param_tready``
     - core
     - 4.7 ns
     - 4.3 ns
   * - ``out_tdata``, ``out_tvalid``, ``out_tlast``, ``out_tuser``, ``out_tready``
     - core
     - 4.7 ns
     - 4.3 ns
   * - ``tms``, ``tdi``, ``trst_n``, ``tdo``
     - ``tck``
     - 16 ns (40%)
     - 16 ns (40%)
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - core
     - 40%
     - 40%
   * - ``rst_n``
     - none
     - bound, see below
     -

``tdo`` is launched on the falling edge of ``tck`` and captured outside on the
rising edge, so the top keeps the low phase less the 16 ns budget, which is 4 ns.
The scan and test pins carry 40% of the core period in every mode, which is 8 ns in
shift and capture and 3.48 ns in the other modes and in the flow, apart from
``scan_en`` in the flow.

Scan enable
-----------

``scan_en`` rises before the first shift pulse and falls before the capture pulse,
both on ``test_clk``. Shift and capture time it from its port at 8 ns of the 20 ns
period to every load: the scan flops' ``SCE`` pins, the clock gates' test enables,
the SRAM enables that it gates, and the lanes' ``scan_en`` pins, where the lane takes
12 ns (60%). That leaves 20 - 8 - 0.6 = 11.4 ns at the top and 7.4 ns inside a lane,
each less the load's setup time.

The flow times only ``clk``. In a lane, ``scan_en`` there gets the input delay that
leaves its paths the same 7.4 ns against the 8.695 ns period and its 0.261 ns of
uncertainty, 8.695 - 0.261 - 7.4 = 1.034 ns. At the top the same rule would give
-2.966 ns, and the timer then takes the minimum delay down with it, so hold repair
pads the tree. The top's flow takes 0 ns instead, which leaves 8.434 ns, less than
shift and capture leave. The paths are repaired for setup and hold at every stage
with the rest, and no stage takes them out.

Lane port budgets
-----------------

The lane budgets are split from the top's. Both levels count their budgets from
their own mean register arrival. The plan puts the lane's clock pins 2.2 ns after
the top's ``clk`` pin, matched within 0.05 ns, and the lane's mean insertion at
2.2 ns within 0.1 ns. The lane's registers therefore sit at 4.4 ns from the top's
pin, where the top balances its own registers within 0.15 ns. The two means can
differ by 0.025 + 0.1 + 0.15 = 0.275 ns, and we allow 0.3 ns of clock alignment on
every path between the levels.

.. list-table::
   :header-rows: 1

   * - lane ports
     - input
     - output
     - derivation
   * - ``pix_*``
     - 4.1 ns
     -
     - top budget 3.5 ns, top port buffer and wire 0.3 ns, alignment 0.3 ns
   * - ``rec_*``, ``drain_*``, ``bist_*``, ``stat_*``
     - 50%
     - 50%
     - register to register through the top, split in halves
   * - ``rst_n``
     - 40%
     -
     - the lane keeps 60% for its reset tree
   * - ``test_mode``
     - 40%
     -
     - held in every mode
   * - ``scan_en``
     - 60%
     -
     - the top keeps 20% for its own tree to the lanes (Scan enable)
   * - ``scan_in``
     - 60%
     -
     - a lockup latch at the top launches on the falling edge
   * - ``scan_out``
     -
     - 50%
     - the last cell of a segment is a flop

The pixel pins face the top's pixel ports across the south edge, with only the
top's port buffer and a short wire between them, so 0.3 ns covers the top's part at
the slow corner. The lane keeps 8.695 - 4.1 - 0.261 = 4.33 ns to its pixel
registers.

The north-edge interfaces have no budget in the specification. Their longest top
wires are the record bus from dispatch on the west side to lane 3, and the drain
from lane 0 to the seam merger on the east side, about 3.5 mm each. With half the
period the lane keeps about 4.1 ns from its pins to its first registers, and the
top keeps 4.35 - 0.3 - 0.261 = 3.8 ns for the launching flop and 3.5 mm of
buffered wire.

In shift the lane sees 20 ns. A lockup latch at the top in front of a lane segment
is open in the low phase, so its data leaves at 10 ns plus the latch and about 1 ns
of wire. The 12 ns input budget covers that and leaves the lane 7.4 ns.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - level
     - exception
     - modes
     - reason
   * - both
     - ``set_case_analysis`` on ``test_mode``, and on ``scan_en`` at 0
     - all four, and func and bist for ``scan_en``
     - the pins are static in those modes, where the integrator ties ``scan_en`` low
   * - top
     - ``set_max_delay`` of one core period from ``rst_n``, with
       ``-ignore_clock_latency``, and ``set_false_path -hold``
     - all
     - asserted asynchronously and released through the two-stage
       synchronizer on the core clock, or directly by the tester in test mode
   * - top
     - ``set_max_delay`` of one core period from ``tck`` to the core clock, and
       ``set_false_path -hold``
     - all
     - every path ends on a two-stage synchronizer (BIST run and error clear)
   * - top
     - ``set_max_delay`` of one core period from the core clock to ``tck``, and
       ``set_false_path -hold``
     - all
     - done, busy and the sticky errors pass two-stage synchronizers, and the BIST
       fail bits are gated by the synchronized done, while they are static

The lane's ``rst_n`` is released synchronously by the top, so the lane times it as an
ordinary input with recovery and removal checks. It needs no exception and no
crossing entry at the lane. The top's ``trst_n`` is timed the same way against ``tck``,
because it resets the TAP flops with no synchronizer, so that the first rising edge
after its release moves the controller. Its 16 ns budget leaves 4 ns to the falling
edge that clocks the ``tdo`` flop.

We use no multicycle path. The banks' read data is registered at the macro pins,
and the BIST collars compare that register, so the SRAM read path is a plain
single-cycle path of about 7.1 ns at the slow corner with derates.

Crossings and sign-off modes
----------------------------

The sign-off configurations in ``signoff/`` run the four modes on the same SDC. At the
top, every asynchronous input and crossing has an entry:

- ``rst_n`` is a reset crossing in func and bist. In shift and capture the synchronizer
  is bypassed and the entry is of scheme other, because the tester changes ``rst_n``
  only while ``test_clk`` is stopped.
- The BIST run and error-clear bits, and BIST done, busy and the sticky errors, pass
  two-stage synchronizers.
- The fail bits of the 14 SRAMs are qualified by the synchronized done.

The lane needs no entry. Its only asynchronous behaviour is the assertion of
``rst_n``, which the lane times as a synchronous input.

The top reads the lane through its layout views (``signoff/lane_views.toml``). Before
those views exist, ``-D lane_macro=lane_rtl`` reads the lane as a black box with its RTL
ports, which the early run accepts.

