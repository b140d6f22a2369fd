Clean run of commit 2172352
===========================

A clean clone of commit 2172352, with ``build/`` linked to an empty folder, ran
``make signoff SIGNOFF_FLAGS=--record``: synthesis and layout of both levels, the whole
sign-off of each level, the two rendering power runs, and the own checks. Its layouts are
byte for byte those built at commit 31f8fb4 (the lane's final DEF compared). The record it
wrote is ``runs/signoff.csv``. ``signoff run --release`` was not run on this RTL.

.. code-block:: text

   SIGNOFF PASS carabid_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS carabid: 30 passed; not applicable: frozen, rebuilt, faults, record
   x-check carabid: PASS, 26 control outputs known in 4000 cycles after reset
   chain-check carabid_lane: PASS, 32 chains of 68 to 277 flops, 836 lockup latches, no faults
   chain-check carabid: PASS, 32 chains of 554 to 563 flops, 201 lockup latches, no faults
   scan-shift carabid_lane: PASS, 32 chains of 68 to 277 flops, 597 shift cycles
   scan-shift carabid: PASS, 32 chains of 554 to 563 flops, 883 shift cycles
   sram-ports carabid_lane: PASS, 82 patterns, 6113 read data bits compared
   sram-ports carabid: PASS, 82 patterns, 27081 read data bits compared
   atpg carabid_lane: ATPG PASS, coverage 99.17%, fault coverage 90.25%, 585 patterns
   atpg carabid: ATPG PASS, coverage 99.21%, fault coverage 90.13%, 1,022 patterns
   clock-check carabid_lane: PASS, 4844 sinks within their targets
   clock-check carabid: PASS, 2074 sinks within their targets
   flat-timing: PASS, worst setup 0.380 ns (func slow), worst hold 0.070 ns (shift fast)
   clock-tree: PASS, insertion 4.815 ns (shift slow), spread 0.345 ns, timer skew 0.516 ns
   hold-share: PASS, carabid_lane 4.85% (limit 8%), carabid 5.83% (limit 10%)
   scan-share: FAIL, carabid_lane 6.68% (101.6 of 1521 mm), carabid 4.65% (50.9 of 1095 mm)
   ir-workloads: PASS, lane bist 0.039%, top bist 0.687%, added bist VSS 0.726%

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - top
   * - setup slack, slow corner
     - +0.732 ns
     - +0.447 ns
   * - hold slack, all modes
     - +0.046 ns
     - +0.124 ns
   * - clock skew of the level's own sinks
     - 0.336 ns
     - 0.175 ns
   * - mutants, all / control
     - 26 of 30 / 17 of 20
     - 30 of 30 / 17 of 20
   * - power, BIST window / rendering
     - 35.2 / 23.9 mW
     - 155.0 / 151.8 mW
   * - bench, all runs together
     - 46 s
     - 57 s

Against release 1.0 the lane's setup slack rose from +0.524 to +0.732 ns and its hold slack
fell from +0.145 to +0.046 ns; the top's setup slack rose from +0.382 to +0.447 ns. The
clock check of the top's own sinks passes for the first time (mean 4.377 ns, run record Top
clock, delay chains trimmed once legal). The lane's scan wiring stays over 5% and is listed
in ``signoff/pending``.
