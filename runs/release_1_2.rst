Release 1.2
===========

Release 1.2 changes one thing: the lane is placed for its scan chains
(``runs/scan_a5_placement_rounds.rst``). The RTL and the bench are those of release 1.1.

A clean clone of commit 48a7472, with ``build/`` linked to an empty folder, ran
``make signoff SIGNOFF_FLAGS=--record``: synthesis and layout of both levels, the top's base
and its ECO, the whole sign-off of each level, the two rendering power runs, and the own
checks, in 39 min. The lane's DEF came out byte for byte the one built in the working tree,
and the top's base byte for byte the one of an earlier clean clone of 47ad856.
``signoff run --release`` then ran at both levels in the same clone on bf9a0c1, which adds
the recorded figures and the pending list.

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
     - 31 passed (``frozen`` among them), record written
   * - ``lane-release``
     - ``signoff/carabid_lane.toml --release``
     - SIGNOFF PASS
     - 30 passed, record compared
   * - ``top-release``
     - ``signoff/carabid.toml --release``
     - SIGNOFF PASS
     - 32 passed, record compared

.. code-block:: text

   SIGNOFF PASS carabid_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS carabid: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS carabid_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS carabid: 32 passed; not applicable: rebuilt, faults

Own checks in the same clone:

.. code-block:: text

   x-check carabid: PASS, 26 control outputs known in 4000 cycles after reset
   chain-check carabid_lane: PASS, 32 chains of 66 to 274 flops, 297 lockup latches, no faults
   chain-check carabid: PASS, 32 chains of 554 to 565 flops, 208 lockup latches, no faults
   scan-shift carabid_lane: PASS, 32 chains of 66 to 274 flops, 594 shift cycles
   scan-shift carabid: PASS, 32 chains of 554 to 565 flops, 885 shift cycles
   sram-ports carabid: PASS, 82 patterns, 27081 read data bits compared, 46977 test clock cycles
   atpg carabid: ATPG PASS, ... 980 patterns ... coverage 99.63%, fault coverage 90.49%
   clock-check carabid_lane: PASS, 4305 sinks within their targets
   clock-check carabid: FAIL, 1 of the targets missed
     FAIL own: sinks from 4.448 to 4.618 ns, wanted 4.40 +- 0.15 each
   flat-timing: PASS, worst setup 0.115 ns (func slow), worst hold 0.033 ns (shift fast), 8 sessions
   clock-tree: PASS, insertion 4.829 ns (shift slow), spread 0.384 ns (flat, shift slow), timer skew 0.538 ns (func slow), 8 sessions
   hold-share: PASS, carabid_lane 3.50% (limit 8%), carabid 6.75% (limit 10%)
   scan-share: PASS, carabid_lane 4.04% (58.5 of 1446 mm), carabid 4.60% (53.3 of 1159 mm) (limit 5%)
   ir-workloads: PASS, carabid_lane bist 32.1 mW, 0.076% (limit 0.6%); carabid bist 141.0 mW, 0.690% (limit 1%); added bist VSS 0.766% (limit 2%)
   carabid with 4 lanes: 73191 synthesized, 101121 placed
   handoff-check: PASS, 30 checks: all views present, each SPEF on every driver, each SDC read with its case values, pins alike in every view, GDS complete, scan shift through both netlists

Scan wiring now meets 5% at both levels, and its row left ``signoff/pending``. The top's
own clock sinks miss the plan's window by up to 0.068 ns (``clock-check``), which the
release takes with it as a listed miss: the placement rounds' record gives the cause and the
trim that was tried. The specification's limits on insertion and skew and the flat timing
across both levels pass.

The release runs do not run the own checks. ``make bench-far`` was not run again, since the
bench and the RTL did not change.
