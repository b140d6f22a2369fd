Top clock skew, inverter pairs in the delay chains
==================================================

Sign-off read the top's clock skew as 0.606 ns on the layouts of c769dbd, against the
specification's 0.6 ns. The figure is the spread of arrivals over the top's own clock pins,
each on the edge that triggers it, and the earliest pin was a lockup latch:

.. code-block:: text

   shift slow_1p08V_125C test_clk  2131 sinks  spread 0.606 ns
     latest   u_config_regs.focus_table[75]$_DFF_PP1_/CLK     4.427 ns
     earliest scan_chain8_part0_lockup0/GATE_N (falling)      3.821 ns

The latches hang on the same leaves as the top's flops, but ``sg13g2_dllrq_1`` opens on
the falling edge. The top's delay chains (``clock_root``, ``clock_top_delay``,
``clock_gates_delay``) were 22 to 24 ``sg13g2_buf_4`` long, and each buffer passes a rising
edge about 33 ps later than a falling one at the slow corner, so the falling edge reached
the latches 0.50 to 0.53 ns ahead of the flops' rising edge. The project's own check had
read only rising edges and reported 0.263 ns.

The chains are now built of pairs of equal ``sg13g2_inv_2``, which pass both edges alike.
The router's buffer insertion takes no inverter, so ``flow/common/clock.tcl`` builds the
pairs in the database, and the routed trim removes or adds whole pairs.

.. list-table::
   :header-rows: 1

   * - layout
     - sign-off clock skew
     - insertion (mean, slow)
   * - c769dbd, buffer chains
     - 0.606 ns
     - 4.218 ns
   * - trial with inverter pairs (run ``b2-top-clocks``)
     - 0.260 ns
     - 4.562 ns
   * - e7b83bb (run ``top-layout3``)
     - 0.189 ns
     - 4.515 ns

The own check ``make clock-tree`` now reads each sink on its own edge and also reports the
timer's skew with derates and common-path credit.
