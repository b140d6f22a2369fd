Lane, signed off
================

The lane's last layout has the tree's skew limit at 0.08 ns, 0.15 ns of hold
margin after routing, the clock trim and fill as a stage of their own, and
antenna diodes repaired after the routed repair. The whole sign-off run, with
``--record``, passed.

.. code-block:: text

   PASS  slack        84 of 84 items passed
   PASS  clocks       20 of 20 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS carabid_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

A second run on the same layout, in the folder that the top's levels check
reads (``build/signoff-runs/lane-full``), passed 30 checks, the record among
them. A rebuild from synthesis in an empty build folder gave the same
final DEF and netlist, byte for byte.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack (slow, all modes)
     - 0.789 ns
   * - hold slack (fast, all modes)
     - 0.111 ns
   * - clock insertion, slow (own check)
     - 2.207 ns mean, 2.150 to 2.293 ns
   * - macro clock pins, slow
     - 2.261 ns mean
   * - router markers, antenna faults
     - 0, 0
   * - hold cells
     - 3.2 % of cell area
   * - cell area
     - 413,570 um2
   * - wire length
     - 1.416 m
   * - power (workload)
     - 22.8 mW

A run on the same layout an hour earlier failed gatesim's backpressure test
on the synthesized and the final netlist alike, and passed once the bench and
RTL fixes of that hour were in. Design rules ran without the density rules,
which need metal fill.
