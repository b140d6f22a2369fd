Release 1.5
===========

Release 1.5 is release 1.4 with review R37: sensor rows shorter than the row-length
requirement are flagged and the lanes recover at the next frame start (interface note,
Pixel streams, Short rows). The lane's RTL change was carried into release 1.4's routed lane
by a functional ECO (run record Lane, functional ECO). The top's RTL and layout are release
1.4's.

A clean clone of commit dc75894, with ``build/`` linked to an empty folder, ran
``make signoff SIGNOFF_FLAGS=--record`` in 57 min, beside other work on the machine:
the base lane (release 1.4's lane, byte for byte), the ECO and its equivalence proof, the
top, release 1.4's top for the comparison, the whole sign-off of each level, the two
rendering power runs, and the own checks. The lane's DEF came out byte for byte that of the
working build (round r6 of the ECO record), the base lane's and the top's byte for byte
those of release 1.4's clean run. ``signoff run --release`` then ran at both levels in the
same clone on 3e205ea.

.. list-table::
   :header-rows: 1

   * - run
     - configuration
     - verdict
     - checks
   * - ``lane-full``
     - ``signoff/carabid_lane.toml --record``
     - SIGNOFF PASS
     - 30 passed (frozen among them), record written
   * - ``top-full``
     - ``signoff/carabid.toml --record``
     - SIGNOFF PASS
     - 30 passed, record written
   * - ``lane-release``
     - ``signoff/carabid_lane.toml --release``
     - SIGNOFF PASS
     - 31 passed, record compared
   * - ``top-release``
     - ``signoff/carabid.toml --release``
     - SIGNOFF PASS
     - 31 passed, record compared

.. code-block:: text

   SIGNOFF PASS carabid_lane: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS carabid: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS carabid_lane: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS carabid: 31 passed; not applicable: frozen, rebuilt, faults

The lane's frozen check allowed 579 placement changes (the removed cells) and 60 clock-tree
changes (56 new flops, 3 new clock leaves and the flop that went). The top has no frozen
table: sign-off's frozen check stops with "frozen.start is the final layout itself" when the
start is byte for byte the final layout, as the first clean run, of commit 6f44dcf, showed.
``make check-top-unchanged`` compares the two DEFs instead.

Own checks in the same clone:

.. code-block:: text

   EQUIVALENCE PASS carabid_lane
   check-frozen-lane: PASS
   check-top-unchanged: PASS, the top's DEF is release 1.4's byte for byte
   x-check carabid: PASS, 26 control outputs known in 4000 cycles after reset
   chain-check carabid_lane: PASS, 32 chains of 70 to 307 flops, 295 lockup latches, no faults
   chain-check carabid: PASS, 32 chains of 562 to 573 flops, 207 lockup latches, no faults
   scan-shift carabid_lane: PASS, 32 chains of 70 to 307 flops, 627 shift cycles
   scan-shift carabid: PASS, 32 chains of 562 to 573 flops, 893 shift cycles
   sram-ports carabid_lane: PASS, 82 patterns, 6113 read data bits compared, 25563 test clock cycles
   sram-ports carabid: PASS, 82 patterns, 27081 read data bits compared, 47641 test clock cycles
   atpg carabid_lane: ATPG PASS, ... 120,573 detected by 614 patterns, 28,744 by the flush, 12,720 untestable, 0 aborted, 531 not modelled; coverage 99.65%, fault coverage 9
   atpg carabid: ATPG PASS, ... 538,188 detected by 1,202 patterns, 130,029 by the flush, 58,342 untestable, 0 aborted, 2,429 not modelled; coverage 99.64%, fault coverage 9
   clock-check carabid_lane: PASS, 4358 sinks within their targets
   clock-check carabid: PASS, 2088 sinks within their targets
   flat-timing: PASS, worst setup 0.341 ns (func slow), worst hold 0.084 ns (shift fast), 8 sessions
   clock-tree: PASS, insertion 4.777 ns (shift slow), spread 0.383 ns (flat, shift slow), timer skew 0.581 ns (shift slow), 8 sessions
   hold-share: PASS, carabid_lane 2.78% (limit 8%), carabid 4.63% (limit 10%)
   scan-share: PASS, carabid_lane 4.30% (68.1 of 1584 mm), carabid 3.81% (42.4 of 1113 mm) (limit 5%)
   ir-workloads: PASS, carabid_lane bist 32.0 mW, 0.053% (limit 0.6%); carabid bist 140.2 mW, 0.683% (limit 1%); added bist VSS 0.730% (limit 2%)
   report: FAIL, build/carabid_lane/final.def: 1256 cells that the layout added fit no group: _12487_ (sg13g2_or2_2), _12488_ (sg13g2_inv_1), _12490_ (sg13g2_nor2_1), _12491
   handoff-check: PASS, 30 checks: all views present, each SPEF on every driver, each SDC read with its case values, pins alike in every view, GDS complete, scan shift throu

``make cell-counts`` failed in the clean run: it counted the ECO'd lane against the new
synthesis only, so the base's cells looked added by the layout and fit no group. Commit
985fa68 counts the lane also against its base's synthesis and gives the ECO's cone cells a
group. On the same build, at 3e205ea, it then passed:

.. code-block:: text

   carabid_lane: 16566 synthesized, 22102 placed, 989 clock tree buffers, 2509 repair buffers,
     952 hold buffers, 221 port buffers, 16 logic restructured by repair, 579 scan enable tree,
     59 reset tree, 1087 ECO cones, 295 scan lockup latches, 645 tie cells
   carabid with 4 lanes: 74275 synthesized, 99811 placed

Every other own check passed. ``make large-pictures`` drew the pictures in ``doc/img`` in the
first clean clone (commit 6f44dcf), whose layouts are byte for byte the same.

.. list-table:: Release 1.5 against release 1.4
   :header-rows: 1

   * - figure
     - guard band or limit
     - release 1.4
     - release 1.5
   * - lane setup / hold
     - +0.35 / +0.10 ns
     - +0.643 / +0.143 ns
     - +0.381 / +0.145 ns
   * - top setup / hold
     - +0.35 / +0.10 ns
     - +0.468 / +0.151 ns
     - +0.468 / +0.151 ns
   * - flat setup / hold
     - +0.35 / +0.05 ns
     - +0.375 / +0.073 ns
     - +0.341 / +0.084 ns
   * - insertion, spread, timer skew
     - 5.1, 0.6, 0.6 ns
     - 4.736, 0.341, 0.545 ns
     - 4.777, 0.383, 0.581 ns
   * - lane clock-check mean / SRAM pins
     - 2.20 +- 0.10 ns
     - 2.222 / 2.259 ns
     - 2.253 / 2.285 ns
   * - hold cells lane / top
     - 8% / 10%
     - 2.76% / 4.63%
     - 2.78% / 4.63%
   * - scan wiring lane / top
     - 5%
     - 4.48% / 3.81%
     - 4.30% / 3.81%
   * - top chains
     - within 2%
     - 554 to 563 flops
     - 562 to 573 flops
   * - stuck-at coverage lane / top
     - at least 99.6%
     - 99.63% / 99.62%
     - 99.65% / 99.64%
   * - lane placed cells / cell area
     -
     - 21,091 / 423,930 um2
     - 22,102 / 436,190 um2
   * - block placed cells
     -
     - 95,767
     - 99,811
   * - power, BIST window lane / top
     -
     - 34.79 / 153.3 mW
     - 35.18 / 154.8 mW
   * - power, rendering lane / top
     -
     - 23.48 / 150.00 mW
     - 23.96 / 151.55 mW
   * - IR drop, top / added
     - 1.0% / 2%
     - 0.678% / 0.724%
     - 0.683% / 0.730%
   * - mutants lane / top (all)
     - 85%
     - 86.7% / 100%
     - 93.3% / 96.7%

Not run for this release: metal fill and the density rules, the kit's stricter antenna deck,
at-speed tests, and ``make base-top eco-top`` (release 1.1's record), which was only checked
with make's dry run. ``make bench-slots`` fails, as listed in ``signoff/pending``.
