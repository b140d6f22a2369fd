Top, signed off
===============

The top's layout of top_r5_inserted_pins ran whole once more, against the lane's run in
``build/signoff-runs/lane-full``, with the lanes' scan inputs held at 0 for
the comparisons. Every check passed.

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS carabid: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow (func and bist / shift and capture)
     - 0.153 ns / 2.331 ns
   * - hold slack, fast (all modes)
     - 0.140 ns
   * - lane clock pins, slow (own check)
     - 2.159 ns mean, matched within 0.021 ns
   * - own sinks, slow (own check)
     - 4.366 to 4.471 ns
   * - IR drop, worst rail
     - 0.38 % (4.6 mV)
   * - power (workload)
     - 102.9 mW
   * - cells at both levels
     - 67,387
   * - hold cells
     - 5.5 % of the top's cell area

Flat timing across the levels was not run: sign-off times the top by the
lane's views. Density rules were not run, as the layout has no metal fill.
