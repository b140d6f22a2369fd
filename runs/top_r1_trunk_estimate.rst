Top, first routed layout
========================

The top's tree is an H-tree of seventeen sg13g2_buf_8 repeaters from the root
mux under the clock pins to the middle of each lane's north edge, four to each
half of the trunk and two to each lane's branch. The top's own sinks hang on
two branches of their own, one for the clock gates and one for the rest, each
with its delay chain. All chains were set on the placement's wire estimate.

.. code-block:: text

   group       sinks     mean      min      max   spread   target
   lanes           4    1.979    1.974    1.985    0.011   2.20 +- 0.10, spread 0.05
   FAIL lanes: mean insertion 1.979 ns, wanted 2.20 +- 0.10
   own          2130    4.439    4.376    4.573    0.196   4.40 +- 0.15, spread 0.30
   FAIL own: sinks from 4.376 to 4.573 ns, wanted 4.40 +- 0.15 each

The placement's estimate gives every clock wire the same resistance, while
the router lays the 250 um trunk segments on Metal5 and TopMetal1. The lane
pins came 0.18 ns earlier than estimated. The clock scripts now route the
tree globally before the delay chains are set, and a trim after routing
resizes, adds or removes the last buffers of each chain on extracted wires.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after (top_r2)
   * - lane clock pins, mean
     - 1.979 ns
     - 2.149 ns
   * - match between lanes
     - 0.011 ns
     - 0.011 ns

Sign-off was not run on this layout.
