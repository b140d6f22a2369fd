Scan wiring, second chain plan
==============================

The first plan (``analysis_scan_share``) cut the lane's flops into 32 equal depth bands,
so every segment ran down the column to the flops south of the banks and back, and the
top spread each chain's flops over all five lane boundaries. It measured 11.0% of routed
wire in the lane and 10.1% at the top.

The second plan differs in kind. In the lane, eight long segments take every flop south of
the banks and the other 24 cross the north band only, so that the column is travelled
eight times instead of 32. Each chain takes one long segment across the four lanes. At the
top each chain's flops form one cluster at one lane boundary. Every piece is a tour from
its input pin to its output pin (nearest neighbour, moves between neighbouring pieces,
2-opt and or-opt), with a change of clock branch priced as 40 um of wire. The lane's scan
pins moved from a 2.88 um to a 0.96 um pitch, and the lane outline grew to count the scan
cells (990.72 x 1,486.08 um).

.. list-table::
   :header-rows: 1

   * - level
     - estimate at the stitched placement
     - routed scan wire
     - all routed signal wire
     - share
     - lockup latches
   * - lane, first plan
     - 163.3 mm
     - 156.7 mm
     - 1,424 mm
     - 11.00%
     - 121
   * - lane, second plan
     - 105.5 mm
     - 96.0 mm
     - 1,495 mm
     - **6.42%**
     - 749
   * - top, first plan
     - 158.7 mm
     - 117.0 mm
     - 1,157 mm
     - 10.12%
     - 266
   * - top, second plan
     - 51.4 mm
     - 54.4 mm
     - 1,127 mm
     - 4.83%
     - 214

Figures come from ``reports/stitch.rpt`` and ``make scan-share`` on the layouts built at
commit d689475. The top now meets 5%, and the lane does not.

The price of a lockup latch decides much of the lane's figure. On the same placement:

.. list-table::
   :header-rows: 1

   * - price of a clock change
     - estimate
     - clock changes
   * - 20 um
     - 94.3 mm
     - 1,161
   * - 40 um (used)
     - 105.5 mm
     - 749
   * - 80 um
     - 119.4 mm
     - 454
   * - 150 um
     - 126.4 mm
     - 383

About 2,180 of the lane's 3,911 flops hang on 49 clock-gate branches, which are interleaved
with the ungated flops, so a tour that keeps to one branch makes long hops.

What limits the lane is its pins. All 32 segments start at the west end of the north edge
and end at its east end, so each crosses the lane (32 x 975 um = 31 mm) and must first fan
out from one corner and gather again at the other, and the eight long segments add a trip
of about 1.8 mm each down the column and back. The mean hop is about 26 um, against a mean
distance of 9.4 um from a flop to its nearest neighbour.
