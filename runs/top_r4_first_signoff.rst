Top, first whole sign-off
=========================

With the pixel port buffers in, the top took its first whole run, reading the
lane as a hardened block by its views and by the lane's passing run. Timing,
limits, clocks, LVS, IR drop and the bench passed. Six checks failed.

.. code-block:: text

   FAIL  crossings    9 of 13 items passed
         fail unlisted/func: 1 crossings with no [[crossing]] entry: u_test.u_top_bist.status_busy (clk)
              to u_test.u_tap_registers.u_busy_sync.stage1 (tck)
   FAIL  equiv        5 of 6 items passed
         fail macros: 128 of 828 macro inputs differ from the synthesised netlist: u_lane3/scan_in[0], ...
   FAIL  drc          3 of 4 items passed
         fail rule/pSD.k: 1 of 'Min. pSD area (µm²) = 0.25' at (3884.88, 1459.08) in carabid
   FAIL  levels       fail pending/*: nothing fails under the pending row carabid:levels: remove the row

- The BIST busy level that the TAP synchronizes is now ``status_busy``, not
  ``bist_active``: the crossing entry takes the new name.
- The RTL chains the lanes' scan ports lane to lane, and the layout rewires
  each lane's scan inputs to the top's chain pieces. With scan_en held at 0
  they are don't-care inputs, so they join the ports of the ``[[inserted]]``
  entry.
- Lane 3 ends one site short of the core's east edge. The rows above it lie
  in the lane's pin keep-out but for that site, which took a lone
  sg13g2_fill_1 whose pSD is under the minimum area. The keep-out now runs
  to the core's edge.
- The lane now has a routed layout and a passing whole run, so the levels row
  left the pending list.

.. list-table::
   :header-rows: 1

   * - figure
     - this run
   * - setup slack (slow)
     - 0.238 ns
   * - hold slack (fast)
     - 0.128 ns
   * - lane clock pins (own check)
     - 2.163 ns, matched within 0.012 ns
   * - own sinks (own check)
     - 4.289 to 4.444 ns
   * - power (workload)
     - 103.0 mW
   * - cell area
     - 226,800 um2
   * - design rule markers
     - 1

Density rules were not run: the layout has no metal fill.
