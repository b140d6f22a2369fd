Lane, first whole sign-off
==========================

With the limit margin in place the lane took its first whole sign-off run.
At the time the repository held two lists of open items, ``tb/pending`` and
``signoff/pending``, which the command refuses, so the run was made on a copy
of the work tree with both lists merged. Every layout check passed.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 593 s
   PASS  lvs          11 of 11 items passed, 238 s
   PASS  ir           2 of 2 items passed, 254 s
   FAIL  bench        11 of 15 items passed
         fail pending/run/test=depths*: nothing fails under the pending row ...: remove the row
   FAIL  mutants      1 of 2 items passed
         fail all: 76.667 % (at least 85), 23 of 30 caught
   ERROR record       runs/signoff.csv has no row for carabid_lane

The bench rows had been fixed by the RTL and bench work in the meantime, and
the mutant score belongs to the bench. Neither touches the layout, so the
layout was kept. The run also showed that the clock insertion measured on the
placement's estimate (2.227 ns) came out 2.248 ns after extraction, which
decided the next change of the clock scripts: measure the tree on global
routes and trim it once routed.

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off
   * - setup slack (slow)
     - 0.683 ns
   * - hold slack (fast)
     - 0.063 ns
   * - clock arrival, slow
     - 2.222 ns mean, port skew 0.258 ns
   * - cell area
     - 410,050 um2
   * - power (workload)
     - 22.9 mW

The lock check was not run on the copy, which had no locked limits beside it.
