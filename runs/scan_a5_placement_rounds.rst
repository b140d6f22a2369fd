Scan wiring, placement for the chains
=====================================

The four earlier attempts placed the lane's flops for function and fitted the chains around
them. The lane's scan wiring stayed at 6.42% to 7.61% of routed signal wire, and on the
placement of release 1.1 no plan within the top's chain rule was found below 90.2 mm
(Own analysis of the routed levels, Scan wiring floor). Two causes stood out there. The
2,176 flops of the 49 clock-gate branches lay among the 1,824 ungated ones, so a short tour
changed branch often and paid a lockup latch each time (836 in the lane). And the mean hop
was 26 um among flops whose nearest neighbour was 9.2 um away, because nothing drew a
chain's flops together.

This attempt moves the flops for the chains.

- Gated branches. Global placement weights the net behind each clock gate eight times, so
  each branch lies together beside its gate (``flow/common/global_place.tcl``). The top's
  global placement keeps weight 1.
- Placement rounds. After the first plan, the stitch stage turns every hop of every chain
  into a two-pin net of its own, runs an incremental global placement with those nets at
  sixteen times a net's weight and the gated clock nets at eight, and plans again, starting
  from the last plan (``flow/lane/stitch.tcl``, ``--start`` of the chain planner). Rounds
  stop when the plan gains under 1%, and the round with the least planned wire stands.

A hop cannot simply be weighted on the stitched netlist, since it shares the flop's output
net with the logic that the flop drives. Weighting those nets in a first try pulled the
functional loads in and spread the chains: at weight 16 the chains' own wire on the new
places rose from 94.2 to 121.2 mm while the weighted nets shrank from 321 to 156 mm. The
pull nets therefore use the scan-enable pins as drivers while the enable is disconnected,
and the enable's buffers are held in place for the round. Replanning from scratch also lost
most of each round's gain (at weight 4, 81.6 mm on the new places and 89.9 mm replanned),
which the warm start keeps.

Rounds
------

Each row is a whole lane layout at commit 47ad856 with the round count or weight changed
on the make command line. Planned wire and lockup latches come from
``reports/stitch_rounds.rpt``, the spanning tree from ``make scan-floor``, clock buffers
and global-route wire from ``make layout-figures``, the routed split from the scan-share
session, and setup (functional mode, slow corner), hold (fast corner) and the spread of
clock arrivals from the flow's ``final.rpt`` and ``cts.rpt``. Release 1.1 is the same
flow at 974459e.

.. list-table::
   :header-rows: 1
   :widths: 22 11 9 8 8 9 12 8 8 8 8 8

   * - layout
     - planned scan wire
     - / tree
     - lockups
     - clock buffers
     - wire at global route
     - routed scan / signal
     - share
     - setup
     - hold
     - hold cells
     - spread
   * - release 1.1
     - 108.40 mm
     - 2.45
     - 836
     - 998
     - 1,473.5 mm
     - 101.6 / 1,521.3
     - 6.68%
     - 0.913
     - 0.110
     - 2,126
     - 0.182
   * - branches together, no round
     - 94.94 mm
     - 2.16
     - 302
     - 1,049
     - 1,371.6 mm
     - 80.5 / 1,405.8
     - 5.72%
     - 0.747
     - 0.151
     - 1,593
     - 0.153
   * - one round
     - 78.38 mm
     - 1.83
     - 297
     - 985
     - 1,419.7 mm
     - 60.0 / 1,454.0
     - 4.12%
     - 0.895
     - 0.146
     - 1,636
     - 0.165
   * - two rounds
     - 77.34 mm
     - 1.82
     - 297
     - 1,190
     - 1,404.4 mm
     - 58.2 / 1,446.6
     - 4.02%
     - 0.832
     - 0.157
     - 1,556
     - 0.213
   * - **three rounds (kept)**
     - 77.30 mm
     - 1.81
     - 297
     - 913
     - 1,407.2 mm
     - 58.5 / 1,446.5
     - **4.04%**
     - 1.009
     - 0.158
     - 1,557
     - 0.124
   * - pull weight 8, two rounds
     - 80.23 mm
     - 1.86
     - 297
     - 940
     - 1,399.5 mm
     - 65.8 / 1,436.8
     - 4.58%
     - 0.343
     - 0.157
     - 1,493
     - 0.179
   * - pull weight 32, one round
     - 76.00 mm
     - 1.79
     - 297
     - 930
     - 1,471.6 mm
     - 60.4 / 1,511.6
     - 4.00%
     - 0.494
     - 0.154
     - 1,562
     - 0.152

Slacks and the spread are in ns, wires in mm. ``make layout-figures`` stops with "no global
route wire" on a database without global routes (tried on the lane's ``place.odb``), and
``make scan-tours`` fails with ``SCAN-TOURS FAIL`` on a chain list that names a cell the DEF
lacks, on a DEF without scan ports and without the SRAMs' LEFs (each tried once).

The third round gained 0.05% and ended the rounds. Keeping the branches together did most for the latches (836 to 302) and the first
round most for the wire (94.9 to 78.4 mm). The rounds cost little functional wire: routed
signal wire less scan wiring is 1,419.7 mm on release 1.1 and 1,388.0 mm on the kept
layout. Weight 32 reached about the same share with 63 mm more functional wire, and
weight 8 stayed at 4.58%, so the flow keeps 16. The clock buffers and the spread move from
layout to layout by more than the rounds explain, so only the kept layout's figures are
carried forward. Every row was routed, since a lane layout takes under three minutes here.

The kept layout's chains are 75.4 mm from pin to pin on the stitched placement, with a mean
hop of 18.4 um. On this placement the scan floor's estimate is 55.3 mm for any plan and
57.6 mm for today's segment sizes, and keeping each branch in one run needs at least
48.4 mm, against 93.9 mm on the placement of release 1.1.

Sign-off
--------

The lane's pins and outline are those of release 1.1. Its views change in their antenna
figures and timing arcs, so the top is laid out again from its committed scripts with the
new views. That exposed two faults of the ECO script, mended in 48a7472. A new flop took
the nearest clock leaf with room even 500 um away, which sign-off read as 330 ps of clock
slew, and the repair stopped at +0.15 ns of setup in the router's reading, which sign-off
read as -0.17 ns. The ECO now taps a leaf only within 60 um, else copies the nearest leaf
driver whose own net has room (three new leaves), and it repairs again after each route
while setup is short of its margin.

The clean checkout of 48a7472 then ran ``make signoff SIGNOFF_FLAGS=--record``:

.. list-table::
   :header-rows: 1

   * - figure
     - lane, release 1.1
     - lane, release 1.2
     - top, release 1.1
     - top, release 1.2
   * - sign-off
     - PASS, 29 checks
     - PASS, 29 checks
     - PASS, 31 checks
     - PASS, 31 checks
   * - setup, slow
     - +0.732 ns
     - +0.537 ns
     - +0.119 ns
     - +0.054 ns
   * - hold, fast
     - +0.046 ns
     - +0.142 ns
     - +0.125 ns
     - +0.144 ns
   * - scan wiring
     - 6.68%
     - **4.04%**
     - 4.53%
     - 4.60%
   * - lockup latches
     - 836
     - 297
     - 201
     - 208
   * - hold cells
     - 4.85%
     - 3.50%
     - 5.73%
     - 6.75%
   * - cell area
     - 461,206 um2
     - 429,561 um2
     - 228,622 um2
     - 233,506 um2
   * - own sinks, slow
     - mean 2.191 ns
     - mean 2.175 ns
     - 4.337 to 4.468 ns
     - **4.448 to 4.618 ns**

The lane's worst setup path is now the BIST collar's compare (``collar_expect`` to the
collar's ``fail``) at +0.537 ns, and its worst hold path a scan input at +0.142 ns. The
top's worst setup path runs from ``out_tready`` into the output stream.

One own check now misses: the top's own clock sinks lie up to 0.068 ns beyond the plan's
window of 4.40 +- 0.15 ns (``make clock-check``). The routed clock trim first added a
buffer at the root to bring the lanes' pins to 2.2 ns, which made every sink later, and
then could not take stages out of ``clock_top_delay``, whose last cell is a trim buffer
behind inverter pairs: its removal goes through the router's buffer removal, which left
that buffer in place, so every removal priced the same as no change. A trim that takes such
a buffer out by itself, alone or with pairs behind it, was tried on the same layout. It
stripped five stages of ``clock_top_delay`` and seven of ``clock_gates_delay`` and brought
the own sinks to 4.307 to 4.473 ns, but with the earlier capture the ECO's repair ended at
-0.18 ns in the router's reading, on a path from ``row_frame`` to ``far_reach``. That trim
is therefore not in the flow, and the miss stands in ``signoff/pending``.

Not done: the top's own placement was not given the same treatment, since it already met
5%, and the rounds were judged on one seed only. The straight lines of the tour picture
join pin and flop centres, so hops past the banks are drawn across them, while the router
and the planner take them round.
