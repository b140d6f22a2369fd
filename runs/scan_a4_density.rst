Scan wiring, denser global placement
====================================

The fourth attempt kept the second chain plan and raised the lane's global placement
density from 0.60 to 0.75, so that the flops would lie closer together. The stitched
estimate fell from 105.5 to 102.1 mm and the lockup latches from 749 to 648. After routing,
though, the lane's other wiring shrank more than its scan wiring:

.. list-table::
   :header-rows: 1

   * - placement density
     - routed scan wire
     - all routed signal wire
     - share
     - setup slack after routing
   * - 0.60
     - 96.0 mm
     - 1,495 mm
     - 6.42%
     - +0.85 ns
   * - 0.75
     - 101.5 mm
     - 1,334 mm
     - 7.61%
     - +0.95 ns

The share rose, so the density stayed at 0.60.
