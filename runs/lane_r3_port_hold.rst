Lane, hold at the scan ports
============================

The tree was now measured on global routes and its delay chain trimmed after
detailed routing. The whole sign-off run failed hold at the fast corner on two
scan ports.

.. code-block:: text

   FAIL  slack        80 of 84 items passed
         fail hold/func/fast_1p32V_m40C: -0.016457 ns (at least 0), scan_in[17] to
              u_accum.u_pipe1.write_data[10]$_DFFE_PN0P_/SCD; 2 of 8424 endpoints miss

The port's delay counts from the mean clock arrival (0.87 ns at the fast
corner), while the flop it feeds hangs on a late leaf at 1.15 ns behind a
buffer that drove 316 fF. The router's own extraction read the same path at
+0.067 ns, so 0.08 ns went between the two extractions. We cut the tree's
skew limit from 0.15 to 0.08 ns and keep 0.15 ns of hold in hand in the
routed repair (``ROUTED_REPAIR``), 0.1 ns before it.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after (lane_r4)
   * - hold slack, fast
     - -0.016 ns
     - 0.111 ns
   * - clock spread, slow (own check)
     - 0.276 ns
     - 0.144 ns
   * - setup slack, slow
     - 0.827 ns
     - 0.789 ns
   * - cell area
     - 408,550 um2
     - 413,570 um2

Mutants still scored 76.7 % in this run, a matter of the bench.
