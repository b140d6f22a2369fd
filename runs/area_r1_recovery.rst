Area recovery, first trial
==========================

Release 1.3 places 100,730 cells in the block against the specification's estimate of about
80,000. The breakdown in the analysis notes (section Cells added by the layout) traces the
added cells of the clean run of 4802580 to their causes. This trial went after the causes
that it names first, at both levels, and kept every margin of release 1.3 as the bar:
setup +0.537 / +0.405 ns and hold +0.142 / +0.135 ns at sign-off (lane / top), every
electrical limit, and every own check. No run met that bar at both levels, so release 1.3
stands and the flow's defaults are those of release 1.3. ``make final AREA_TRIAL=1`` builds
the trial's main run (A9 below), and it rebuilt A9's cell counts exactly. With
``AREA_TRIAL`` unset, clean checkouts of 6557791 and of e613d9a rebuilt the synthesis and the
DEF of both levels and the lane's views of release 1.3 byte for byte.

Changes tried
-------------

- Planned constant nets. Global placement's timing-driven repair built a tree of 656 buffers
  (26 deep) behind the one synthesized tie cell that holds the 3,588 flop ``RESET_B`` pins of
  the lane, and the placement stage then gave each of 432 constant SRAM pins a tie cell of
  its own. With ``PLANNED_NETS`` global placement leaves the tie nets alone, and the
  placement stage gives each constant tie cells shared by at most eight neighbouring loads
  (``flow/common/planned_nets.tcl``), which repair then leaves as they are.
- Planned scan enable. The same repair built 730 buffers on ``scan_en`` for 4,049 loads,
  where a tree of at most eight loads a driver needs about 579. The placement stage now builds
  that tree by cutting the loads' box in halves. During global placement the enable is held
  at 0, as in ``func``. Unbuffered and free it made every scan input the worst path, and the
  placer then weighted the wrong nets (run A2).
- Held SRAM outputs. The platform's views of the 512x64 and 256x48 SRAMs give their data
  outputs a capacitance limit of 6.4e-14 pF, which no load meets, so repair put a buffer on
  each (128 in the lane, 48 at the top) that still misses the limit. These nets are left out
  of repair (``SRAM_HELD_OUTPUTS``).
- Port hold target. Sign-off's extraction reads hold from the ports up to 0.04 ns below the
  router's reading. Raising the routed hold margin as a whole from 0.15 to 0.18 ns cost 932
  hold buffers in the lane (run A5). The routed repair instead reads the inputs' least delay
  0.05 ns lower (``PORT_HOLD_EXTRA``, 0 unless set, so sign-off reads the SDC's 0).
- Routed limits. A round of the routed repair that mends only a limit was taken back for the
  slack it cost, and sign-off then read two ``sg13g2_buf_1`` cells on BIST address nets at
  311 and 303 fF against 300 fF. The limits are now mended once more after that repair
  (``ROUTED_LIMITS``).

Runs
----

Figures are the lane's unless the run names the top. Setup and hold are sign-off's
(``signoff run --only timing``) on the run's layout, and cells are the placed standard cells
as the cell counts count them. Release 1.3 has 22,132 cells in the lane, 429,561 um2, scan
wiring 4.04% and hold cells 3.50%, and 12,202 cells at the top, 229,714 um2, 4.77% and
6.74%.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 14 36

   * - run
     - change
     - cells
     - setup / hold (ns)
     - result
   * - A1
     - global placement keeps none of its repair (``-keep_resize_below_overflow 0``)
     - 19,454 placed
     - placement -3.07
     - dropped at placement: 885 tie cells, and a pixel input buffer driving 0.164 pF
   * - A2
     - planned ties and scan enable, all SRAM data outputs held
     - 21,417
     - +0.043 / +0.135
     - the accumulator's forward path, an ``a22oi_1`` driving 166 fF at 2.1 ns slew
   * - A3
     - A2, with the enable at 0 during global placement
     - 21,478
     - +0.524 / +0.132
     - row buffer read into its collar; ``scan_in`` port hold
   * - A4
     - A3, held outputs only on the two views with the broken limit
     - 21,352
     - +0.696 / +0.116
     - ``scan_in`` port hold
   * - A5
     - A4, routed hold margin 0.18 ns
     - 22,284
     - +0.695 / +0.139
     - dropped: 2,370 hold buffers
   * - A6
     - A4, port hold target 0.05 ns
     - 21,336
     - +0.696 / +0.154
     - electrical fails: two ``buf_1`` at 311 and 303 fF
   * - A7, A8
     - A6, design margin 20% after routing, then also at the clock tree and global route
     - 21,337, 21,461
     - +0.696, +0.224
     - the capacitance misses stay
   * - A9
     - A6, limits mended after the routed repair (``make final AREA_TRIAL=1``)
     - 21,336
     - +0.696 / +0.154
     - timing and electrical pass; ``clock-check`` fails the lane's SRAM clock pins
   * - A9, top
     - the top on A9's lane views
     - 11,956
     - +0.375 / +0.150
     - output buffer read into its collar; one SRAM input at 2.14 ns slew
   * - T2
     - A9, macro pins share a tie cell within 20 um only, late SRAM clock pins moved up, only
       the lane's bank outputs held
     - 22,657
     - +0.311 / +0.117
     - the span bound then applied to every load: 1,674 tie cells
   * - T3
     - T2 with the span bound on macro pins alone
     - 21,685; top 11,793
     - +0.683 / +0.113; top +0.247 / +0.048
     - hold into SRAM address pins at both levels

Three more variants were started and stopped before routing: the span bound with both
outputs held, the span bound with the lane's bank outputs held, and the bank outputs held
without the span bound. Each would have given the top new views of a lane already run (T3's
or A9's), which had missed the bar.

Run T3 rebuilds with ``make final AREA_TRIAL=1 TIE_SPAN=20
SRAM_HELD=RM_IHPSG13_1P_512x64_c2_bm_bist MACRO_LATE=0.05``. Runs A2 to A8 and T2 were
intermediate states of the same scripts, and their differences are those given in the
table.

A9 in full, against release 1.3 (clean run of 4802580), from ``make cell-counts``,
``make hold-share scan-share`` and ``make clock-check`` on the trial's build:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - A9
   * - placed cells, lane / top / block with four lanes
     - 22,132 / 12,202 / 100,730
     - 21,336 / 11,956 / 97,300
   * - repair buffers (lane / top)
     - 3,428 / 1,890
     - 2,333 / 1,494, and 430 / 194 in the scan enable trees
   * - hold buffers
     - 1,491 / 1,321
     - 1,422 / 1,350
   * - tie cells
     - 546 / 230
     - 540 / 209
   * - cell area (um2)
     - 429,561 / 229,714
     - 425,074 / 226,004
   * - scan wiring, share of routed wire
     - 4.04% / 4.77%
     - 4.33% / 4.73%
   * - hold cells, share of cell area
     - 3.50% / 6.74%
     - 3.58% / 6.77%
   * - sign-off setup / hold (ns)
     - +0.537 / +0.142, +0.405 / +0.135
     - +0.696 / +0.154, +0.375 / +0.150
   * - ``clock-check``
     - pass, pass
     - lane fails: SRAM clock pins at 2.304 ns (2.20 +- 0.10); top passes
   * - sign-off electrical
     - pass, pass
     - lane passes; the top fails one SRAM input (``u_param_ring.u_parambuf.u_macro/A_DIN[31]``,
       2.139 ns against 0.595 ns)

Rendering power at depth 6 (sign-off's power check on the bench's workload run) fell from
23.92 to 23.72 mW in the lane. The top's own cells took 10.89 mW against 10.85 mW in
release 1.3 (its run ``top-rendering``, 151.77 mW, less four lanes at the 35.23 mW that that
run counts for each).

What limits it
--------------

- The planned nets take about 800 cells out of a lane and 250 out of the top, 3,430 in the
  block, but each re-placement moves the worst paths by tenths of a nanosecond. Across runs
  A3 to T3 the lane's setup ranged from +0.224 to +0.696 ns and its hold from +0.113 to
  +0.154 ns, and the top's hold fell to +0.048 ns in T3. A release needs every margin of
  release 1.3 at once, and no run gave that at both levels.
- The lane's SRAM clock pins came out 0.08 ns after the registers in A9. The clock tree stage
  only delays early macro pins. The lift of late pins up the tree (``MACRO_LATE``) did not
  move any pin in T2 or T3, where the tree tapped them in time.
- A tie cell shared by an SRAM input's neighbours drove a wire that broke the SRAM's 0.595 ns
  slew limit at the top (A9). A span bound on macro pins (T3) cured that, and the top then
  missed hold into its output buffer's address pins.
- Holding the output buffer's data outputs at the top cost its collar path 0.13 ns (A9).
- The routed hold margin is the cause of most unneeded hold buffers (analysis notes), but it
  also sets the hold margin that release 1.3 keeps. Lowering it was not tried.

Not run: whole sign-off of any trial run, the own checks other than those named, and power of
runs other than A9.
