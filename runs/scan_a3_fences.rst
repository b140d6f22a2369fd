Scan wiring, fenced flop-dense units
====================================

The third attempt kept the second chain plan and changed the placement: the record store
(1,454 flops) was fenced into a band along the north edge under the scan pins, and the
pixel history (768 flops) into a box under the column, each at 70% of its cells' area, so
that their flops would sit close together where the segments pass.

The global placer did not keep the units inside their fences. With exclusive regions the
record store's flops were placed between y = 450 and 1,332 um, all outside their band
(1,338 to 1,478 um), and the stitched estimate rose to 185.1 mm. With inclusive regions
they lay between 1,029 and 1,335 um, again below the band, and the estimate was 109.5 mm
against 105.5 mm without fences. The attempt was not routed, and the fences were taken out
of the floorplan script.

.. list-table::
   :header-rows: 1

   * - lane placement
     - record store flops, y range
     - estimate
   * - no fences (second plan)
     - 1,144 to 1,476 um
     - 105.5 mm
   * - exclusive fences
     - 451 to 1,332 um
     - 185.1 mm
   * - inclusive fences
     - 1,029 to 1,335 um
     - 109.5 mm

Not tried: placing the units by hand, or a second global placement after the units' flops
are fixed.
