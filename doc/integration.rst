Carabid-PR integration notes
============================

Carabid-PR is delivered as one hard block, ``carabid``, that contains four copies of the
hardened lane ``carabid_lane``. The chip sees only the top's ports. This note lists what the
chip integrator needs beyond the port specification in the interface note.

Views
-----

``make handoff`` builds the hand-off views of both levels under ``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - view
     - files, for LEVEL = ``carabid_lane`` and ``carabid``
   * - GDS, with the kit's cells and SRAMs merged in
     - ``LEVEL.gds``
   * - routed database and DEF
     - ``LEVEL.odb``, ``LEVEL.def``
   * - LEF abstract
     - ``LEVEL.lef``
   * - Liberty, slow, typical and fast
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
   * - netlist, without supply pins
     - ``LEVEL.v``
   * - parasitics of the routed layout
     - ``LEVEL.spef``
   * - constraints
     - ``LEVEL.sdc``

The Liberty views are written one corner per session from the constraints without port
driving cells, so that the clock port's driver is not counted into every arc.

Placement and pins
------------------

Pins follow the edges of the interface note. The north edge holds ``clk``, ``test_clk`` and
``rst_n`` near its centre, where the root clock multiplexer and the reset synchronizer are
placed. The four pixel groups enter on the south edge, each under its own lane, and the
deserializers should sit directly below them, because the pixel inputs have only 3.5 ns of
input delay budget left for the chip. The parameter stream, the TAP and the scan inputs are on
the west edge; the output stream and the scan outputs are on the east edge. The pin order of
each edge is written by the floorplan scripts and can be read from the DEF of either level.

The block routes signals up to TopMetal1. TopMetal2 carries power only and runs east to
west, with five supply taps per rail along the north and south edges: three VDD taps on the
north edge and two on the south, and two VSS taps on the north edge and three on the south.
The static IR drop is budgeted at 1.0% at the top and 0.6% in the lanes at the heaviest
workload, so the chip's own grid must feed the taps with its drop counted separately.

Clocks and resets
-----------------

``clk`` must arrive as a 115 MHz clock with the block's insertion delay budget of 5.1 ns in
mind: the top's tree takes 2.2 ns to the lanes' clock pins and balances the top's own
registers to 4.4 ns. The neighbouring depth estimator and frame writer should be balanced to
the same insertion. ``test_clk`` (50 MHz) replaces ``clk`` through the root multiplexer while
``test_mode`` is 1. ``tck`` is asynchronous to both.

``rst_n`` is synchronized inside the block; it may be asserted at any time and must be held
for at least four ``clk`` cycles. ``trst_n`` must be held for at least two ``tck`` cycles.
After a core reset the block discards parameter words up to the first ``param_tlast``, so the
parameter source restarts with a filler word that has ``param_tlast`` set, then frame 0.

Production test
---------------

Scan: 32 chains, ``scan_in[k]`` to ``scan_out[k]``, each running west to east through the top
and all four lanes. Shift with ``test_mode = 1`` and ``scan_en = 1`` on ``test_clk``; capture
with ``scan_en = 0``. The chains contain lockup latches where they cross clock branches, and
the last cell before each ``scan_out`` is a flop, so ``scan_out`` changes after the rising edge
of ``test_clk``. The SRAMs' functional ports are disabled only while ``scan_en`` is 1, and
BIST is held off in test mode.

Memory test: March C- on all 14 SRAMs through the TAP, at 115 MHz on ``clk`` with
``test_mode = 0``:

1. Shift IR with BIST_CTRL (0010) and write 0 to the run bit, then write 1.
2. Poll BIST_STATUS (0011) until done is 1 and busy is 0, about 5,300 ``clk`` cycles later.
3. Read the 14 fail bits, which are valid while done is 1.

A run overwrites the parameter ring, the output buffer and the lanes' row slots. The block
restarts as after a core reset, so the parameter source starts again at frame 0.
