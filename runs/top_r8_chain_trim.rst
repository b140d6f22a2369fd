Top clock, delay chains trimmed once legal
==========================================

On the layouts of release 1.0 (commit 848efd9) ``make clock-check`` failed the plan's budget
for the top's own sinks, 4.40 +- 0.15 ns at the slow corner:

.. code-block:: text

   own          2089    4.552    4.470    4.685    0.214   4.40 +- 0.15, spread 0.30
   FAIL own: mean insertion 4.552 ns, wanted 4.40 +- 0.15

The clock tree stage sets the top's delay chains (``clock_root``, ``clock_top_delay``,
``clock_gates_delay``) one inverter pair at a time on global routes. Every new cell is placed
on its driver, so while the chain is built its wires are short. Legalization then spreads
the 64 cells of ``clock_top_delay`` over a box of about 40 x 15 um in no particular order,
and the hops between pairs add about 0.25 ns. The stage's own report already read the plain
sinks at 4.649 ns. The routed trim could remove at most two pairs, about 0.16 ns, and
extracted wires read the plain sinks at 4.776 ns (middle of their window) before it and
4.622 ns after it.

We first suspected the extraction in the trim's session and ran each trim in a session of
its own: the database came out byte for byte the same. Extraction in the same session after
``detailed_route`` read 4.615 ns against 4.622 ns in a new session, so the session was not
the cause.

Two changes followed:

- The clock tree stage trims every chain again once the placement is legal, on its global
  routes, before any repair. A trim prices, in rounds, the removal of up to four stages or
  pairs, another size of the last buffer and one more fine buffer, and stops after a resized
  or added buffer or when nothing brings the measure nearer.
- The routed trim uses the same rounds, and is a stage of its own (``trim``) ahead of fill.

.. list-table::
   :header-rows: 1

   * - layout
     - own sinks after the clock tree (mean)
     - own sinks in make clock-check
     - lanes' clock pins
   * - 848efd9 (release 1.0)
     - 4.655 ns
     - 4.552 ns (4.470 to 4.685), FAIL
     - 2.249 ns
   * - trial on 848efd9's placement
     - 4.403 ns
     - 4.362 ns (4.345 to 4.471), PASS
     - 2.158 ns
   * - this session's layouts (lane frame counts widened)
     - 4.426 ns
     - 4.377 ns (4.331 to 4.464), PASS
     - 2.207 ns

In the trial the flow's worst setup path at the top moved from an SRAM read (+0.501 ns) to
the input ``out_tready`` into the output stream's beat registers (+0.175 ns). That path's
repair differs from run to run, and on this session's layouts the flow read +0.569 ns at
the slow corner. The lane's clock needed no change at the clock tree and its trim left it
as it was.
