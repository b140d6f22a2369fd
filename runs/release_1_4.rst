Release 1.4
===========

Release 1.4 recovers area and power at both levels from the same RTL, bench and SDCs as
release 1.3, and keeps the plan's sign-off guard bands (Clocks, resets and modes, Sign-off
guard bands). Its layouts are those of run B10 of the run record Area recovery, second
trial, where the causes and each run stand.

A clean clone of commit 5170606, with ``build/`` linked to an empty folder, ran
``make signoff SIGNOFF_FLAGS=--record``: synthesis and layout of both levels, the whole
sign-off of each level, the two rendering power runs, and the own checks, in 44 min on a
machine that ran other work beside it. Both levels' DEFs came out byte for byte those of
run B10 in the working tree. ``signoff run --release`` then ran at both levels in the same
clone on 961366c, which adds the recorded figures.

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

Own checks in the same clone:

.. code-block:: text

   x-check carabid: PASS, 26 control outputs known in 4000 cycles after reset
   chain-check carabid_lane: PASS, 32 chains of 70 to 303 flops, 295 lockup latches, no faults
   chain-check carabid: PASS, 32 chains of 554 to 563 flops, 207 lockup latches, no faults
   scan-shift carabid_lane: PASS, 32 chains of 70 to 303 flops, 623 shift cycles
   scan-shift carabid: PASS, 32 chains of 554 to 563 flops, 883 shift cycles
   sram-ports carabid_lane: PASS, 82 patterns, 6113 read data bits compared, 25231 test clock cycles
   sram-ports carabid: PASS, 82 patterns, 27081 read data bits compared, 46811 test clock cycles
   atpg carabid_lane: ATPG PASS, ... 627 patterns ... coverage 99.63%, fault coverage 91.65%
   atpg carabid: ATPG PASS, ... 1,087 patterns ... coverage 99.62%, fault coverage 91.48%
   clock-check carabid_lane: PASS, 4303 sinks within their targets
   clock-check carabid: PASS, 2088 sinks within their targets
   flat-timing: PASS, worst setup 0.375 ns (func slow), worst hold 0.073 ns (shift fast), 8 sessions
   clock-tree: PASS, insertion 4.736 ns (shift slow), spread 0.341 ns (flat, shift slow), timer skew 0.545 ns (func slow), 8 sessions
   hold-share: PASS, carabid_lane 2.76% (limit 8%), carabid 4.63% (limit 10%)
   scan-share: PASS, carabid_lane 4.48% (64.6 of 1441 mm), carabid 3.81% (42.4 of 1113 mm) (limit 5%)
   ir-workloads: PASS, carabid_lane bist 31.7 mW, 0.052% (limit 0.6%); carabid bist 139.2 mW, 0.678% (limit 1%); added bist VSS 0.724% (limit 2%)
   carabid with 4 lanes: 73327 synthesized, 95767 placed
   handoff-check: PASS, 30 checks: all views present, each SPEF on every driver, each SDC read with its case values, pins alike in every view, GDS complete, scan shift through both netlists

Every own check passes. In the same clone ``make power-groups``, ``make hold-reading`` and
``make added-cells`` ran afterwards, and ``make large-pictures`` drew the pictures in
``doc/img``. ``make base-top eco-top`` rebuilt release 1.1's base and ECO with the new flow
in a working tree; its sign-off was not run.

.. list-table:: Release 1.4 against release 1.3
   :header-rows: 1

   * - figure
     - guard band or limit
     - release 1.3
     - release 1.4
   * - placed cells, lane / top / with four lanes
     -
     - 22,132 / 12,202 / 100,730
     - 21,091 / 11,403 / 95,767
   * - cell area, lane / top
     -
     - 429,561 / 229,714 um2
     - 423,930 / 221,090 um2
   * - rendering power, lane / top's run
     -
     - 23.92 / 151.77 mW
     - 23.48 / 150.00 mW
   * - BIST window power, lane / top
     -
     - 35.23 / 155.1 mW
     - 34.79 / 153.3 mW
   * - setup, slow corner, lane / top
     - +0.35 ns
     - +0.537 / +0.405 ns
     - +0.643 / +0.468 ns
   * - hold, all corners and modes, lane / top
     - +0.10 ns
     - +0.142 / +0.135 ns
     - +0.143 / +0.151 ns
   * - flat setup / hold
     - +0.35 / +0.05 ns
     - +0.405 / +0.053 ns
     - +0.375 / +0.073 ns
   * - insertion / flat spread / timer's skew
     - 5.1 / 0.6 / 0.6 ns
     - 4.675 / 0.265 / 0.406 ns
     - 4.736 / 0.341 / 0.545 ns
   * - lane sinks, mean / SRAM pins
     - 2.20 +- 0.10 ns
     - 2.175 / 2.170 ns
     - 2.222 / 2.259 ns
   * - top's own sinks, lanes' clock pins
     - 4.40 +- 0.15, 2.20 +- 0.10 ns
     - 4.336 to 4.488, 2.125 to 2.139 ns
     - 4.285 to 4.479, 2.152 to 2.172 ns
   * - hold cells, share of cell area
     - 8% / 10%
     - 3.50% / 6.74%
     - 2.76% / 4.63%
   * - scan wiring, share of routed wire
     - 5%
     - 4.04% / 4.77%
     - 4.48% / 3.81%
   * - static IR drop, top / added
     - 1% / 2%
     - 0.687% / 0.762%
     - 0.678% / 0.724%
   * - stuck-at patterns, fault coverage, top
     -
     - 1,036, 90.46%
     - 1,087, 91.48%

Still open:

- The block is 95,767 cells against the aim of 93,000 of the recovery work; what limits it
  is in the trial's record and the plan's Cell counts section.
- The routed repair's margins, not a match of readings, keep the hold guard band at the
  SRAM BIST pins and at the lane's endpoints whose reading with both corners loaded differs
  from the fast corner alone.
- The top's own cells take 0.012 mW more in rendering than in release 1.3.
- No run checks the interface note's sensor row requirement (listed in ``signoff/pending``).
- The bench runs took 67 s (lane) and 68 s (top) against the 40 s that sign-off advises.
- No metal fill or density rules, no stricter antenna deck and no at-speed patterns.
- The bench's run ``far`` was not run for this release, as neither the RTL nor the bench
  changed.
