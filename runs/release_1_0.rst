Release 1.0
===========

A clean clone of commit 848efd9, with ``build/`` linked to an empty folder, ran
``make signoff SIGNOFF_FLAGS=--record``: synthesis and layout of both levels, the whole
sign-off of each level, the two rendering power runs, and the own checks. Its layouts are
byte for byte those built at e7b83bb. ``signoff run --release`` then ran at both levels in
the same clone.

.. list-table::
   :header-rows: 1

   * - run
     - configuration
     - verdict
     - checks
   * - ``lane-full``
     - ``signoff/carabid_lane.toml --record``
     - SIGNOFF PASS
     - 29 passed, record written
   * - ``top-full``
     - ``signoff/carabid.toml --record``
     - SIGNOFF PASS
     - 30 passed, record written
   * - ``lane-release``
     - ``signoff/carabid_lane.toml --release``
     - SIGNOFF PASS
     - 30 passed, record compared
   * - ``top-release``
     - ``signoff/carabid.toml --release``
     - SIGNOFF PASS
     - 31 passed, record compared

.. code-block:: text

   SIGNOFF PASS carabid_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS carabid: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS carabid_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS carabid: 31 passed; not applicable: frozen, rebuilt, faults

Main figures (sign-off):

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - top
   * - setup slack, slow corner
     - +0.524 ns
     - +0.382 ns
   * - hold slack, all modes
     - +0.145 ns
     - +0.129 ns
   * - clock skew of the level's own sinks
     - 0.293 ns
     - 0.189 ns
   * - power, BIST window
     - 34.6 mW
     - 153.0 mW
   * - IR drop at that power
     - 0.034%
     - 0.517%
   * - mutants caught, all / control
     - 90% / 90%
     - 100% / 85%
   * - DRC, LVS, router markers
     - 0, clean, 0
     - 0, clean, 0

The own checks of the same run:

.. code-block:: text

   x-check carabid: PASS, 26 control outputs known in 4000 cycles after reset
   chain-check carabid_lane: PASS, 32 chains of 67 to 270 flops, 753 lockup latches, no faults
   chain-check carabid: PASS, 32 chains of 543 to 552 flops, 220 lockup latches, no faults
   scan-shift carabid_lane: PASS, 32 chains of 67 to 270 flops, 590 shift cycles
   scan-shift carabid: PASS, 32 chains of 543 to 552 flops, 872 shift cycles
   sram-ports carabid_lane: PASS, 82 patterns, 6113 read data bits compared, 22492 test clock cycles
   sram-ports carabid: PASS, 82 patterns, 27081 read data bits compared, 45898 test clock cycles
   clock-check carabid_lane: PASS, 4672 sinks within their targets
   clock-check carabid: FAIL, 2 of the targets missed
   flat-timing: PASS, worst setup 0.382 ns (func slow), worst hold 0.076 ns (shift fast), 8 sessions
   clock-tree: PASS, insertion 4.898 ns (shift slow), spread 0.305 ns (flat, shift slow), timer skew 0.484 ns (shift slow), 8 sessions
   hold-share: PASS, carabid_lane 4.79% (limit 8%), carabid 6.06% (limit 10%)
   scan-share: FAIL, carabid_lane 6.54% (96.7 of 1477 mm), carabid 4.89% (54.0 of 1104 mm) (limit 5%)
   ir-workloads: PASS, carabid_lane bist 31.7 mW, 0.062% (limit 0.6%); carabid bist 139.5 mW, 0.676% (limit 1%); added bist VSS 0.739% (limit 2%)
   handoff-check: PASS, 30 checks: all views present, each SPEF on every driver, each SDC read with its case values, pins alike in every view, GDS complete, scan shift through both netlists

``make signoff`` therefore ended with an error, from the two own checks that fail. Both
stand in the pending list: the lane's scan wiring, and the top's own sinks against the
plan's budget of 4.40 +- 0.15 ns (mean 4.552 ns), while the specification's insertion and
skew targets hold.

Note that the release runs leave out the kit's extra DRC rules, which sign-off does not run
in a release of over 10,000 cells. The two whole runs ran them, and they passed. Density
was not checked in any run, because the block leaves fill to the chip. The lane's
equivalence of RTL and synthesis rests in part (95 of 12,686 compare points) on 20,000
random cycles rather than a full proof.
