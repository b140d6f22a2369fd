Lane, first routed layout
=========================

The lane went from placement through the new clock tree, global route,
detailed route and fill with the repairs at their default limits. The tree
was balanced on the placement's wire estimate, with eight buffers between
the clock pin and its root. Sign-off ran slack, electrical and clocks only.

.. code-block:: text

   PASS  slack        84 of 84 items passed
   FAIL  electrical   33 of 37 items passed
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst load_slew4485/X 305.1 fF (at most 300)
   PASS  clocks       20 of 20 items passed

Sign-off extracts the slow corner with 12 % more capacitance than the
router's own extraction, so a net the router left just under its limit came
out 2 % over. We now repair slew and capacitance with a 15 % margin
(``DESIGN_MARGIN``) at every stage from the clock tree on, and in the routed
repair.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after (lane_r2)
   * - pins over their capacitance limit
     - 1
     - 0
   * - setup slack, slow
     - 0.050 ns
     - 0.683 ns
   * - hold slack, fast
     - 0.071 ns
     - 0.063 ns

Design rules, LVS, antennas and IR drop were not run on this layout.
