Top, pixel ports without buffers
================================

The first sign-off of the top's slack, limits and clocks passed timing and
failed on the pixel ports.

.. code-block:: text

   FAIL  electrical   36 of 37 items passed
         fail port_buffers: 108 ports meet logic with no buffer or pad between: pix0_data[0], ...
   PASS  slack        96 of 96 items passed
   PASS  clocks       32 of 32 items passed

The floorplan set the pixel nets as fixed wires from each port straight up to
its lane's pin, since the lanes stood on the core's south edge and the only
rows were in the strip 1,400 um away. Sign-off wants a buffer at every port
that switches. The lanes now stand four rows higher, 22.7 um from the die's
edge, and the two rows under each lane that the lane's halo leaves hold the
108 port buffers right under the pins. cut_rows removes that band as well, so
the floorplan creates its rows again.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after (top_r4_first_signoff)
   * - ports without a buffer
     - 108
     - 0
   * - die height
     - 1,648.1 um
     - 1,663.2 um
   * - setup slack, slow
     - 0.025 ns
     - 0.238 ns
   * - hold slack, fast
     - 0.137 ns
     - 0.128 ns
