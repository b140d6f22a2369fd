Top, second whole sign-off
==========================

The second whole run of the top, with the east keep-out to the core's edge,
the renamed crossing and the lanes' scan inputs named in ``[[inserted]]``,
passed design rules, levels and crossings. Equivalence and the RTL check
stopped at once:

.. code-block:: text

   ERROR rtl          error run: [[inserted]] ports: u_lane*/scan_in* matches no port of the final netlist
   ERROR equiv        error run: [[inserted]] ports: u_lane*/scan_in* matches no port of the final netlist
   PASS  drc          3 of 3 items passed, 767 s
   PASS  levels       1 of 1 items passed

The entry's ports are the design's own ports only. A block's pins go under
``hold`` instead, so the lanes' scan inputs are held at 0 in the comparison,
as scan_en is. A run of equiv and rtl alone then passed:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
         note: compared only with scan_en = 0, u_lane*/scan_in* = 0
   PASS  rtl          6 of 6 items passed

.. list-table::
   :header-rows: 1

   * - figure
     - top_r4_first_signoff
     - this run
   * - setup slack (slow)
     - 0.238 ns
     - 0.153 ns
   * - hold slack (fast)
     - 0.128 ns
     - 0.140 ns
   * - design rule markers
     - 1
     - 0
   * - own sinks (own check)
     - 4.289 to 4.444 ns
     - 4.366 to 4.471 ns
   * - cell area
     - 226,800 um2
     - 224,400 um2
