Release 1.6
===========

Release 1.6 lays out both levels afresh from synthesis of release 1.5's RTL, with no ECO
stage, and adds spare cells to both levels (plan, Spare cells). The RTL did not change: the
row-slot work (run record Row slots at a frame start) found no local fix, so the cases stay
open as listed misses and the interface note says which frames they can flag. The runs that
shaped the layout are in the run record Fresh layout of both levels.

Two clean clones ran ``make signoff SIGNOFF_FLAGS=--record``, each with ``build/`` linked to
an empty folder:

- Commit 89cc511 gave SIGNOFF PASS at both levels in 71 min, beside a CI run. Every own check
  passed but ``make flat-timing``, which counted the spare cells' open outputs as 1,584
  drivers without parasitics. 09e94ca leaves outputs on no net out of that count, and flat
  timing then passed on the same build. On a copy of the top's SPEF without the clock net's
  parasitics the changed count reads 1, which fails the check.
- Commit bd6e068, which adds the bench segment that catches lane mutant 102, is the run of
  the release. It gave SIGNOFF PASS at both levels and every own check passed, in 73 min
  beside a CI run. Its DEFs are the first clone's byte for byte, and the own checks' lines
  below are the same in both. Sign-off's mutant check caught lane mutant 102 there
  (lane 93.3% / 95%, top 100% / 95%).

``signoff run --release`` then ran at both levels in the second clone on 4efcad6, which adds
the recorded figures (``runs/signoff.csv``) and the documents. CI (``.ci/run`` in clean
clones with an empty HOME) passed on bd6e068 in 25 min and on 4efcad6 in 32 min, each beside
sign-off runs, and on 62c6582 in 18 min alone.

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

Own checks in the second clone (the first clone's were the same, flat timing after 09e94ca):

.. code-block:: text

   x-check carabid: PASS, 26 control outputs known in 4000 cycles after reset
   chain-check carabid_lane: PASS, 32 chains of 74 to 278 flops, 250 lockup latches, 29 spare flops off the chains, no faults
   chain-check carabid: PASS, 32 chains of 561 to 570 flops, 213 lockup latches, 16 spare flops off the chains (29 in each carabid_lane), no faults
   scan-shift carabid_lane: PASS, 32 chains of 74 to 278 flops, 598 shift cycles
   scan-shift carabid: PASS, 32 chains of 561 to 570 flops, 890 shift cycles
   sram-ports carabid_lane: PASS, 82 patterns, 6113 read data bits compared, 23156 test clock cycles
   sram-ports carabid: PASS, 82 patterns, 27081 read data bits compared, 47392 test clock cycles
   atpg carabid_lane: ATPG PASS, ... 609 patterns ... 1,624 on spare cells ... coverage 99.67%, fault coverage 90.96%
   atpg carabid: ATPG PASS, ... 1,074 patterns ... 7,392 on spare cells ... coverage 99.66%, fault coverage 90.77%
   clock-check carabid_lane: PASS, 4342 sinks within their targets
   clock-check carabid: PASS, 2110 sinks within their targets
   spare-check carabid_lane: PASS, 435 spare and tie cells in place, fixed, held and tied as placed
   spare-check carabid: PASS, 240 spare and tie cells in place, fixed, held and tied as placed
   bench-full-frame carabid: PASS
   flat-timing: PASS, worst setup 0.414 ns (func slow), worst hold 0.067 ns (shift fast), 8 sessions
   clock-tree: PASS, insertion 4.768 ns (shift slow), spread 0.335 ns (flat, shift slow), timer skew 0.522 ns (func slow), 8 sessions
   hold-share: PASS, carabid_lane 2.82% (limit 8%), carabid 4.75% (limit 10%)
   scan-share: PASS, carabid_lane 4.39% (62.2 of 1418 mm), carabid 4.31% (45.8 of 1063 mm) (limit 5%)
   ir-workloads: PASS, carabid_lane bist 31.9 mW, 0.049% (limit 0.6%); carabid bist 140.1 mW, 0.683% (limit 1%); added bist VSS 0.732% (limit 2%)
   carabid with 4 lanes: 74480 synthesized, 98888 placed
   handoff-check: PASS, 30 checks: all views present, each SPEF on every driver, each SDC read with its case values, pins alike in every view, GDS complete, scan shift through both netlists

.. list-table:: Release 1.6 against releases 1.5 and 1.4
   :header-rows: 1

   * - figure
     - guard band or limit
     - release 1.4
     - release 1.5
     - release 1.6
   * - lane setup / hold (ns)
     - +0.35 / +0.10
     - +0.643 / +0.143
     - +0.381 / +0.145
     - +0.994 / +0.146
   * - top setup / hold (ns)
     - +0.35 / +0.10
     - +0.468 / +0.151
     - +0.468 / +0.151
     - +0.509 / +0.135
   * - flat setup / hold (ns)
     - +0.35 / +0.05
     - +0.375 / +0.073
     - +0.341 / +0.084
     - +0.414 / +0.067
   * - insertion, spread, timer skew (ns)
     - 5.1, 0.6, 0.6
     - 4.736, 0.341, 0.545
     - 4.777, 0.383, 0.581
     - 4.768, 0.335, 0.522
   * - lane clock-check mean, SRAM pins (ns)
     - 2.2 +- 0.1
     - 
     - 2.253, 2.285
     - 2.200, 2.162
   * - hold cells lane / top
     - 8% / 10%
     - 2.76% / 4.63%
     - 2.78% / 4.63%
     - 2.82% / 4.75%
   * - scan wiring lane / top
     - 5%
     - 4.48% / 3.81%
     - 4.30% / 3.81%
     - 4.39% / 4.31%
   * - ATPG coverage lane / top
     - 99.6%
     - 99.63% / 99.62%
     - 99.65% / 99.64%
     - 99.67% / 99.66%
   * - IR lane / top / added
     - 0.6% / 1.0% / 2%
     - 0.052% / 0.678% / 0.724%
     - 0.053% / 0.683% / 0.730%
     - 0.049% / 0.683% / 0.732%
   * - placed cells lane / top / block
     - about 80,000 block
     - 21,091 / 11,403 / 95,767
     - 22,102 / 11,403 / 99,811
     - 21,811 / 11,644 / 98,888
   * - the same without spare and their tie cells
     - 
     - 
     - 
     - 21,376 / 11,404 / 96,908
   * - lane cell area (um2)
     - 
     - 423,930
     - 436,190
     - 430,782
   * - power BIST / rendering, block (mW)
     - 
     - 
     - 154.8 / 151.55
     - 155.2 / 151.8

The lane's setup is back above release 1.4's +0.643 ns (the aim was about
+0.64 ns), and the timer skew at 0.522 ns is below release 1.4's 0.545 ns. The top's hold
is 0.016 ns below release 1.4's, and flat hold 0.006 ns below, both inside their guard
bands. Flat hold was read at the top's shift mode.

What was not run: the kit's stricter antenna deck, metal fill and the density rules, at-speed
patterns, ``make bench-far`` (the RTL did not change). ``make release-1-4`` and
``make release-1-5`` rebuilt release 1.4's lane and top and release 1.5's ECO'd lane byte for
byte in DEF, and release 1.5's GDS equal apart from the GDS dates, in the working tree; their
sign-off was not run again. ``make base-top eco-top`` (release 1.1's record build) ran to its
GDS; its sign-off was not run.
