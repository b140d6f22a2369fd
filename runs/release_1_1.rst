Release 1.1
===========

A clean clone of commit 1494095, with ``build/`` linked to an empty folder, ran
``make signoff SIGNOFF_FLAGS=--record``: synthesis and layout of both levels, the top's base
from the RTL it was signed off with and its ECO, the whole sign-off of each level, the two
rendering power runs, and the own checks. The base's DEF came out byte for byte the DEF of
the signed-off top (clean run of 2172352), and the lane's DEF and the ECO's DEF byte for byte
those built in the working tree. ``signoff run --release`` then ran at both levels in the
same clone, after it had taken the recorded figures and the later document commits up to
9e59f38.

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
   chain-check carabid: PASS, 32 chains of 554 to 565 flops, 201 lockup latches, no faults
   scan-shift carabid: PASS, 32 chains of 554 to 565 flops, 885 shift cycles
   sram-ports carabid: PASS, 82 patterns, 27081 read data bits compared, 46977 test clock cycles
   atpg carabid: ATPG PASS, ... 1,021 patterns ... coverage 99.21%, fault coverage 90.15%
   clock-check carabid: PASS, 2082 sinks within their targets
   flat-timing: PASS, worst setup 0.117 ns (func slow), worst hold 0.071 ns (shift fast), 8 sessions
   clock-tree: PASS, insertion 4.829 ns (shift slow), spread 0.351 ns (lanes, shift slow), timer skew 0.524 ns (func slow), 8 sessions
   hold-share: PASS, carabid_lane 4.85% (limit 8%), carabid 5.73% (limit 10%)
   scan-share: FAIL, carabid_lane 6.68% (101.6 of 1521 mm), carabid 4.53% (51.3 of 1134 mm) (limit 5%)
   ir-workloads: PASS, carabid_lane bist 32.1 mW, 0.039% (limit 0.6%); carabid bist 140.7 mW, 0.687% (limit 1%); added bist VSS 0.726% (limit 2%)
   handoff-check: PASS, 30 checks: all views present, each SPEF on every driver, each SDC read with its case values, pins alike in every view, GDS complete, scan shift through both netlists

The clean run built the own checks' environment under ``build/python`` from
``tests/requirements.txt`` (python-sat 1.9.dev24, six 1.17.0), without the machine's site
packages, so ``sram-ports`` and ``atpg`` ran on the project's own python-sat. In a clean
clone with ``HOME=/nonexistent`` the environment built in 6 s, ``/usr/bin/python3 -c 'import
pysat'`` failed there, and ``make sram-ports atpg`` passed at both levels. With python-sat
left out of the list both generators failed with ``No module named 'pysat'``.

The lane's checks gave the same figures as in the clean run of 2172352. ``scan-share``
misses its target in the lane, as listed in ``signoff/pending``.

``cell-counts`` failed in the clean run: counted against the new synthesis, 268 cells of the
base's synthesis that the layout kept matched no group. The count now takes the base's
synthesis, whose names the layout keeps, with the ECO's cones and flops as a group of their
own (commit 8dfd5c6), and ran again in the same clone:

.. code-block:: text

   carabid: 7910 synthesized, 12329 placed, 577 clock tree buffers, 2063 repair buffers, 1209 hold buffers, 239 port buffers, 372 logic restructured by repair, 233 cones and flops of the ECO, 201 scan lockup latches, 231 tie cells
   carabid with 4 lanes: 73226 synthesized, 106825 placed

``make bench-far`` (run ``far`` of the bench, 23 million cycles) passed on commit 54ae8d8 in
the working tree in 13 min; the bench and RTL did not change for it since.

Changes since release 1.0: the lane's frame counts (commit cf46f19, laid out again), the
top's frame flags of review R34 (RTL ae61c9c and 762e984, taken into the routed top by the
ECO of ``runs/top_r9_eco.rst``), the bench's checks of both (``runs/top_r34_bench.rst``), and
the own checks' Python packages installed by the project. Open: the lane's scan wiring.
