Release 1.3
===========

Release 1.3 changes one thing: the top is laid out from its current RTL, with its clock
delay built in place before routing (``runs/top_r10_own_rtl.rst``). The RTL, the bench and
the lane's layout are those of release 1.2.

A clean clone of commit 4802580, with ``build/`` linked to an empty folder, ran
``make signoff SIGNOFF_FLAGS=--record``: synthesis and layout of both levels, the whole
sign-off of each level, the two rendering power runs, and the own checks, in 37 min. The
lane's DEF and slow view came out byte for byte those of release 1.2's clean run, and the
top's DEF byte for byte the one built in the working tree. ``signoff run --release`` then ran
at both levels in the same clone on f3cc59c, which adds the recorded figures and the
pending list, in 22 min for both levels.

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

The top's sign-off has no frozen check any more: its layout is its own, not an edit of an
earlier one.

Own checks in the same clone:

.. code-block:: text

   x-check carabid: PASS, 26 control outputs known in 4000 cycles after reset
   chain-check carabid_lane: PASS, 32 chains of 66 to 274 flops, 297 lockup latches, no faults
   chain-check carabid: PASS, 32 chains of 554 to 563 flops, 199 lockup latches, no faults
   scan-shift carabid_lane: PASS, 32 chains of 66 to 274 flops, 594 shift cycles
   scan-shift carabid: PASS, 32 chains of 554 to 563 flops, 883 shift cycles
   sram-ports carabid_lane: PASS, 82 patterns, 6113 read data bits compared, 22824 test clock cycles
   sram-ports carabid: PASS, 82 patterns, 27081 read data bits compared, 46811 test clock cycles
   atpg carabid_lane: ATPG PASS, ... 580 patterns ... coverage 99.63%, fault coverage 90.58%
   atpg carabid: ATPG PASS, ... 1,036 patterns ... coverage 99.63%, fault coverage 90.46%
   clock-check carabid_lane: PASS, 4305 sinks within their targets
   clock-check carabid: PASS, 2080 sinks within their targets
   flat-timing: PASS, worst setup 0.405 ns (func slow), worst hold 0.053 ns (shift fast), 8 sessions
   clock-tree: PASS, insertion 4.675 ns (shift slow), spread 0.265 ns (flat, shift slow), timer skew 0.406 ns (func slow), 8 sessions
   hold-share: PASS, carabid_lane 3.50% (limit 8%), carabid 6.74% (limit 10%)
   scan-share: PASS, carabid_lane 4.04% (58.5 of 1446 mm), carabid 4.77% (53.4 of 1120 mm) (limit 5%)
   ir-workloads: PASS, carabid_lane bist 32.1 mW, 0.076% (limit 0.6%); carabid bist 140.9 mW, 0.687% (limit 1%); added bist VSS 0.762% (limit 2%)
   carabid with 4 lanes: 73306 synthesized, 100730 placed
   handoff-check: PASS, 30 checks: all views present, each SPEF on every driver, each SDC read with its case values, pins alike in every view, GDS complete, scan shift through both netlists

Every own check passes, ``clock-check`` at the top among them, and its row left
``signoff/pending``. The top's own sinks arrive from 4.336 to 4.488 ns (mean 4.396) against
the plan's 4.40 +- 0.15 ns, and the lanes' clock pins at 2.125 to 2.139 ns.

.. list-table:: The top against release 1.2
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - setup, slow corner (sign-off)
     - +0.054 ns, ``out_tready`` into the output stream
     - +0.405 ns, ``param_tvalid`` into the parameter ring
   * - hold, fast corner (sign-off)
     - +0.144 ns
     - +0.135 ns
   * - flat setup / hold
     - +0.115 / +0.033 ns
     - +0.405 / +0.053 ns
   * - own sinks (``make clock-check``)
     - 4.448 to 4.618 ns, FAIL
     - 4.336 to 4.488 ns, PASS
   * - insertion / flat spread / timer's skew
     - 4.829 / 0.384 / 0.538 ns
     - 4.675 / 0.265 / 0.406 ns
   * - cell area, placed cells
     - 233,506 um2, 12,593
     - 229,714 um2, 12,202
   * - routed wire, scan share
     - 1,155.7 mm, 4.60%
     - 1,115.7 mm, 4.77%
   * - power, BIST window / rendering, with the lanes
     - 155.2 / 151.9 mW
     - 155.1 / 151.8 mW
   * - stuck-at patterns, fault coverage
     - 980, 90.49%
     - 1,036, 90.46%

The top's pictures come from this clone (``make large-pictures``): its routed layout
(``doc/img/carabid_routed.png``) and its clock tree by arrival
(``doc/img/carabid_clock_tree.png``, at the slow corner in func, on the flow's extraction,
without derates).

Still open:

- No run checks the interface note's sensor row requirement (listed in ``signoff/pending``).
- The bench runs take 62 s (lane) and 50 s (top) against the 40 s that sign-off advises.
- No metal fill or density rules, no stricter antenna deck and no at-speed patterns.
- The bench's run ``far`` was not run for this release, as neither the RTL nor the bench
  changed.
