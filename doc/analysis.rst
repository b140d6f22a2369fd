Own analysis of the routed levels
=================================

Sign-off times each level on its own, with the lane as a Liberty view at the
top. It also checks IR drop in a single workload, the BIST window. We cover
the rest of the targets with five checks in ``tests/analysis.mk``. Each check
prints one line with its verdict, and its results go to ``build/analysis``.

.. code-block:: sh

   make flat-timing clock-tree hold-share scan-share ir-workloads
   make test-analysis

``make analysis`` runs all five checks. ``make test-analysis`` runs each check
on a copy of its input that has a planted fault, and passes only when the
check fails for that fault. The faults are lane 2's clock branch built of delay
cells, three more delay cells beside each hold cell of the lane, a 200 um spur
on each lane net that feeds only scan inputs, the top's taps bunched at its
west end, and the lane's BIST simulated without its random start state.

Every check reads the layouts in ``build/carabid_lane`` and ``build/carabid``.
The flow writes one nominal SPEF, so the corners come from the sign-off run
whose exported DEF matches the level's own DEF.

The results below come from the clean checkout of commit 5170606 (release 1.4), whose
``make signoff`` built both levels, ran their whole sign-off and then these checks. The
parasitics come from the sign-off runs ``lane-full`` and ``top-full`` in
``build/signoff-runs``, and the rendering power from the runs ``lane-rendering`` and
``top-rendering``. The sections after the table describe the release 1.0 layouts of
commit 848efd9 and keep their figures, except where they say otherwise. The sections Cells
added by the layout and Rendering power by group describe release 1.3, before the second
area trial; that trial's record gives the same tables for release 1.4.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 18 40 14 8 20

   * - check
     - figure
     - limit
     - verdict
     - source run
   * - flat timing, setup
     - 0.375 ns, at ``func`` and ``bist`` slow
     - 0 ns, guard band 0.35 ns
     - pass
     - ``lane-full``, ``top-full``
   * - flat timing, hold
     - 0.073 ns, at ``shift`` and ``capture`` fast
     - 0 ns, guard band 0.05 ns
     - pass
     - ``lane-full``, ``top-full``
   * - insertion delay, slow
     - 4.736 ns in ``shift`` and ``capture``
     - 5.1 ns
     - pass
     - ``lane-full``, ``top-full``
   * - timer's skew, slow
     - 0.545 ns
     - 0.6 ns
     - pass
     - ``lane-full``, ``top-full``
   * - spread of clock arrivals, slow
     - 0.341 ns flat, 0.243 ns at the top, 0.281 ns over the lanes
     - 0.6 ns
     - pass
     - ``lane-full``, ``top-full``
   * - insertion delay, timer's skew and spread, fast
     - 2.098 ns, 0.321 ns and 0.233 ns
     - 5.1, 0.6 and 0.6 ns
     - pass
     - ``lane-full``, ``top-full``
   * - hold cells, lane
     - 2.76% of cell area (11,697 of 423,926 um2, 987 cells)
     - 8%
     - pass
     - layout only
   * - hold cells, top
     - 4.63% of cell area (10,228 of 221,087 um2, 886 cells)
     - 10%
     - pass
     - layout only
   * - scan wiring, lane
     - 4.48% of routed wire (64.6 of 1,441.2 mm)
     - 5%
     - pass
     - layout only
   * - scan wiring, top
     - 3.81% of routed wire (42.4 of 1,112.5 mm)
     - 5%
     - pass
     - layout only
   * - IR drop, lane, BIST at 1.25 times
     - 0.052%, 31.7 mW
     - 0.6%
     - pass
     - ``lane-full``
   * - IR drop, top, BIST at 1.25 times
     - 0.678% (``VSS``), 139.2 mW
     - 1.0%
     - pass
     - ``lane-full``, ``top-full``
   * - IR drop, lane and top added, BIST
     - 0.724% (``VSS``)
     - 2%
     - pass
     - ``lane-full``, ``top-full``

Cells added by the layout
-------------------------

The lane synthesizes to 16,329 cells and places to 22,132, the top to 7,990 and 12,202. We
traced every cell that the layout added in the clean run of commit 4802580 (release 1.3) to
the stage that made it, the limit or check that it serves, the net it sits on and its place,
and timed it on the parasitics of the sign-off runs ``lane-full`` and ``top-full``.

.. code-block:: sh

   make added-cells        # writes build/analysis/added/carabid_lane.txt and carabid.txt
   make test-added-cells

``tests/analysis/added_cells.tcl`` reads a level's ``final.odb`` with the Liberty views and
sign-off's SPEF of one corner and the SDC of one mode, as the worst-path report does. It
writes the worst setup slack through the output of every repair, restructured and port
buffer at the slow corner in ``func``, and for every hold buffer the worst hold slack through
it, the endpoint of that path and the delay of the hold cells on it, at both corners in all
four modes. ``tests/analysis/added_cells.py`` compares the instance names of the stage DEFs
from ``pdn`` to ``final``, reads the stage logs, the chain map and the stitch report, and
writes the tables. It sorts cells into the classes of the cell counts by the same rules, and
its totals match them. It fails on a missing input, on a repair message or table row of a
log that it cannot read, and on an added cell that fits no class. The test renames one repair
buffer of the lane's ``final.def`` to ``spare1000`` and passes when the summary fails with
``1 cells that the layout added fit no group: spare1000``. The target takes about 40 s and
names no stage as a prerequisite.

.. list-table:: Added cells by the stage that made them, clean run of 4802580
   :header-rows: 1
   :widths: 22 9 35 9 35

   * - class
     - lane
     - made by, lane
     - top
     - made by, top
   * - repair buffers
     - 3,428
     - 2,617 global placement, 288 placement, 455 clock tree, 68 global route
     - 1,890
     - 1,455 global placement, 60 placement, 359 clock tree, 15 global route, 1 route
   * - hold buffers
     - 1,491
     - 384 clock tree, 24 global route, 1,083 route
     - 1,321
     - 248 clock tree, 166 global route, 907 route
   * - clock tree buffers
     - 913
     - clock tree
     - 558
     - 557 clock tree, 1 trim
   * - tie cells
     - 546
     - 114 stitch, 432 placement
     - 230
     - 59 stitch, 171 placement
   * - scan lockup latches
     - 297
     - stitch
     - 199
     - stitch
   * - port buffers
     - 220
     - placement
     - 240
     - placement
   * - logic restructured by repair
     - 219
     - clock tree
     - 420
     - 115 clock tree, 305 global route

The margins in force are those of the Makefile. Global placement and placement repair with
no margin given. From the clock tree on, the slew and capacitance limits are kept 15% tighter
(``DESIGN_MARGIN``), which takes a buffer's 0.3 pF to 0.255 pF and an SRAM input's 0.595 ns
to 0.506 ns. Setup is repaired to 0.1 ns in the lane and to 0.4 ns at the top from the global
route on, hold to 0.1 ns at the clock tree and the global route and to 0.15 ns after routing.
The fanout limit is the Liberty default of 8. No SDC sets one.

Repair buffers
~~~~~~~~~~~~~~

Most repair buffers come from timing-driven global placement, which drops the synthesized
buffers and inverters (1,120 in the lane, 311 at the top) and builds its own trees, named
``rebuffer*``. Its log gives only their area (+5.78% of cell area in the lane, +10.97% at
the top), so we estimate each tree's limit on the net as it would be without the tree: the
driver with all the sinks, at the placement's places, wire by the spanning tree of the pins,
slew by the driver's Liberty table. The first limit broken, in the order fanout,
capacitance, slew, is the tree's. The buffers that later stages made are named for the limit
they repaired (``fanout*``, ``load_slew*``, ``max_cap*``), except the setup repair's
``rebuffer*`` cells of the clock tree stage.

.. list-table:: Repair buffers by the limit of their net, made and left in final
   :header-rows: 1

   * - limit
     - lane, nets
     - lane, buffers
     - lane, in final
     - top, nets
     - top, buffers
     - top, in final
   * - fanout
     - 540
     - 3,291
     - 2,683
     - 150
     - 1,200
     - 944
   * - capacitance
     - 137
     - 137
     - 137
     - 121
     - 276
     - 246
   * - slew
     - 97
     - 132
     - 117
     - 64
     - 79
     - 76
   * - setup (clock tree stage)
     - 176
     - 395
     - 395
     - 118
     - 334
     - 331
   * - none broken (global placement)
     - 133
     - 140
     - 96
     - 481
     - 509
     - 293

Fanout drives the lane's repair. Three nets that span the whole lane carry 1,485 of its
3,428 repair buffers: ``scan_en`` with 730 buffers to its 4,000 flop and 49 clock gate
``SCE`` pins, the synthesized tie cell that holds the 3,588 ``RESET_B`` pins of the flops
without reset with 656, and ``rst_n`` with 99. Their trees span 2.2 mm and are 11, 26 and 12
buffers deep. No mode times either of them, since the tie cell is constant and every mode
holds ``scan_en``. At the top ``scan_en`` carries 351 buffers and the tie cell of 1,272
``RESET_B`` pins 257, 32% of the top's repair buffers, and the reset multiplexer behind
``rst_n`` another 122. In the lane the other fanout trees sit on logic and flop outputs with a
median of 17 sinks.

The capacitance limit is broken mostly where it cannot be met. The two banks' ``A_DOUT``
pins carry a ``max_capacitance`` of 6.4e-14 in the Liberty's unit of pF, in effect zero
(the kit's 2-port view gives 0.064). Global placement put one buffer on each of the 128 pins,
and every later repair still reports those 128 drivers over the limit (``RSZ-9601``). The
top's output buffer has the same value on its 48 outputs, which got 48 buffers. Most of the
top's other capacitance trees are long flop outputs across the strip (57 nets, 181 buffers).

The buffers named for a limit at later stages mostly sit on nets that break none. Of the 380
``fanout`` buffers of the lane's placement, 9 are on flop outputs that the stitch took from
8 to 9 loads with a scan input, which are the 9 fanout violations of the log. 363 are on nets
of 7 or 8 loads (median wire 166 um) that break no limit by our estimate, and 8 on nets that
placement made. The log does not say what made the 363. The ``load_slew`` buffers are the same, and 22 of the 38 at
placement drive an SRAM pin, where the router aims at sharper edges than the limit
(``RSZ-9972``, 29 nets at placement). At the top, 481 trees of global placement break no limit.
345 of them drive a single sink, 153 from a lane output, and their median wire is 676 um
across the strip.

The setup repair of the clock tree stage made 395 ``rebuffer`` cells in the lane and 334 at
the top. At the top 160 of them sit on the ``scan_en`` tree. The flow's own reading of the
SDC leaves ``scan_en`` free, so its setup repair times that tree at the functional period,
while every sign-off mode holds ``scan_en`` and times none of it.

.. list-table:: Worst setup slack through repair buffers, slow corner, ``func``, sign-off's SPEF
   :header-rows: 1

   * - level
     - repair buffers
     - on no timed path
     - over 2 ns
     - 1 to 2 ns
     - under 1 ns
   * - lane
     - 3,428
     - 1,389
     - 1,547
     - 462
     - 30
   * - top
     - 1,890
     - 620
     - 1,043
     - 116
     - 111

In the lane 3,398 repair buffers (99%) lie only on paths with more than 1 ns of setup slack
or on none, and 2,936 (86%) with more than 2 ns or none. At the top these are 1,779 (94%) and
1,663 (88%). The untimed ones are nearly all on the tie cells' and the ``scan_en`` trees.
By prefix, in the lane 2,594 of the 2,617 ``rebuffer`` cells of global placement, 390 of the
395 of the clock tree, all 329 ``fanout``, 76 of 78 ``load_slew`` and all 9 ``max_cap`` cells
have over 1 ns or no path. At the top these are 1,361 of 1,455, 315 of 331, all 61, 42 of 42
and none of 1. ``build/analysis/added/LEVEL.txt`` lists them by stage.

The repair buffers follow the logic. In the lane 1,314 of global placement's buffers lie
north of the banks, 840 between the row buffer and the banks and 456 within 45 um of an
SRAM's pin side, in about the shares of all placed cells (49%, 35% and 14%). None lie in the
rows beside the banks, which hold one placed cell. At the top 1,204 of 1,455 lie in the strip
above the lanes and 228 along the SRAMs' pin sides.

The causes that a recovery would have to address are the Liberty fanout limit of 8 applied
to constant and test nets that span a level, which are buffered one repair buffer after
another, the SRAM output limit that no buffer can meet, repairs on nets that break no limit,
and the margins, since nearly all repair buffers sit where setup has more than 1 ns in hand.

Hold buffers
~~~~~~~~~~~~

For each hold buffer we take its worst hold path at the fast corner in each mode and the
delay that the hold cells on that path add. A buffer is needed in a mode where the slack less
that delay falls below zero, so the chain is judged as a whole and the load it takes off is
ignored. Its endpoint class is that of the path in the mode that needs it most.

.. list-table:: Hold buffers by endpoint, fast corner, sign-off's SPEF
   :header-rows: 1

   * - endpoint
     - lane
     - lane, needed
     - top
     - top, needed
   * - functional D pin of a flop
     - 555
     - 0
     - 568
     - 0
   * - SRAM data input (``A_DIN``, ``B_DIN``)
     - 416
     - 408
     - 177
     - 177
   * - lockup latch D
     - 243
     - 0
     - 416
     - 119
   * - scan input (``SCD``)
     - 107
     - 0
     - 46
     - 3
   * - SRAM BIST collar (``A_BIST_*``)
     - 77
     - 63
     - 5
     - 0
   * - SRAM address
     - 48
     - 28
     - 16
     - 10
   * - output port
     - 27
     - 0
     - 81
     - 0
   * - SRAM enable, reset, scan enable
     - 18
     - 10
     - 12
     - 0

No hold buffer is needed only in ``shift``. In the lane 509 (34%) are needed in ``func``,
``capture`` and ``bist`` and in no other mode, all of them in front of SRAM inputs, which
``shift`` does not time. 982 are needed in no mode. At the top 122 are needed in all four
modes, 119 of them on lockup latch D pins, 187 in ``func``, ``capture`` and ``bist`` on SRAM
inputs, and 1,012 (77%) in none. The slow corner needs no buffer that the fast corner does
not, but for two in the lane.

.. list-table:: Hold buffers needed in no mode, by the slack they would leave
   :header-rows: 1

   * - made by
     - lane
     - lane, under 0.15 ns left
     - top
     - top, under 0.15 ns left
   * - clock tree
     - 47
     - 47
     - 83
     - 81
   * - global route
     - 23
     - 23
     - 122
     - 65
   * - route
     - 912
     - 789
     - 807
     - 287

Of the buffers needed in no mode, 859 in the lane would leave between 0 and 0.15 ns of hold
slack without their chain, inside the routed margin of 0.15 ns. Most are ``sg13g2_buf_1``
cells of the routed repair on flop D, lockup latch D and scan inputs. On functional D pins
the median slack is 0.185 ns against a median chain delay of 0.044 ns. At the top 573 would
leave more than 0.15 ns, 515 of them from the routed repair, so the routed repair read those
paths at least 0.15 ns worse than sign-off reads them now. It read them on its own
extraction and before the clock trim, and we did not time the routed database to tell the
two apart. In the lane 557 of the 1,491 hold buffers lie within 45 um of an SRAM's pin side.
At the top 1,053 lie in the strip and 250 along the SRAMs.

The figures point to the routed hold margin as the cause of most hold buffers, and to the
SRAM inputs' hold requirement for those that are needed. Shift is not a cause.

Clock tree buffers
~~~~~~~~~~~~~~~~~~

.. list-table:: Clock tree buffers by part, final layouts
   :header-rows: 1

   * - part
     - lane
     - top
     - loads per cell
   * - tree builder (``clkbuf_*``)
     - 906, 673 of them leaves
     - 399, 310 of them leaves
     - mean 5.8 (lane) and 6.4 (top), at most 8
   * - root delay chain (``clock_root*``)
     - 7
     - 17
     - 1 to 3
   * - top's delay chains (``clock_top_delay*``, ``clock_gates_delay*``)
     - none
     - 60 and 52
     - 1
   * - trunk, lane leaves and branch buffers (``clock_trunk*``, ``clock_lane*``, ``clock_top``, ``clock_gates``)
     - none
     - 19
     - 1 or 2
   * - clock pins of gates and SRAMs (``gate_clock*``, ``macro_clock*``)
     - none
     - 7 and 4
     - 1

The tree builder makes the lane's tree for 4,305 sinks from clusters of 8, the fanout limit,
with 673 leaves. At the top it builds 239 buffers for the 1,459 sinks of ``clock_top_net``, 32
for ``tck`` and 127 behind the seven clock gates. The top's delay chains of inverter pairs
bring its own sinks to 4.4 ns and take 129 cells, which stand in the clock area with the
branch buffers (131 clock tree buffers lie there).

Tie cells
~~~~~~~~~

Up to the stitch, the constant SRAM pins hang on the synthesized tie cells (432 pins in the
lane). Placement gave each of them a tie cell of its own, because the synthesized ones held
too many pins or too much wire (``RSZ-9912``: 432 cells added in the lane and 171 at the top).
It also removed the stitch's lockup tie cells where a neighbour serves (175 and 138).

.. list-table:: Pins held by the added tie cells
   :header-rows: 1

   * - pins
     - lane
     - top
   * - SRAM bit masks, functional and BIST (``A_BM``, ``B_BM``, ``A_BIST_BM``, ``B_BIST_BM``)
     - 384
     - 160
   * - other SRAM inputs (``B_DIN``, ``A_DIN``, ``A_DLY``, ``B_DLY``, enables)
     - 48
     - 11
   * - lockup latch ``RESET_B``
     - 297 (114 cells)
     - 199 (59 cells)
   * - tie cells
     - 546, 482 holding one pin
     - 230, 198 holding one pin
   * - cells if one serves a 20 um square
     - 407
     - 170
   * - cells if one serves a 50 um square
     - 188
     - 82

433 of the lane's tie cells and 172 of the top's lie along an SRAM's pin side. A cell in the
middle of a square reaches every pin of its square within the square's side, measured along
the axes, so one cell a 20 um square would hold the same pins with 139 fewer cells in the
lane, and one a 50 um square with 358 fewer. The cause is one tie cell a pin. The synthesized
tie cells are the opposite case, since one cell a level holds every flop ``RESET_B`` behind a
repair tree (above).

Scan lockup latches
~~~~~~~~~~~~~~~~~~~

In the lane 30 of the 32 chains change clock net 297 times along the chain map, 248 times
between two gated branches and 49 times between a gated branch and the ungated clock, and
each change has its latch. The plan prices a change at 40 um of wire, so a chain changes
branch wherever keeping to one would cost more. At the top 69 of
the 199 latches sit on the hops from one lane's segment to the next lane's, which hang on
different leaves of the trunk, 71 at changes between the top's own branches, and 59 where a
chain's part of top cells begins or ends against a lane's segment or a port.

Port and restructured cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Placement buffers the ports (111 inputs and 109 outputs in the lane, 178 and 62 at the top),
and 215 and 180 of the buffers stay within 20 um of their port. All but one in the lane and
two at the top lie only on paths with more than 1 ns of setup slack or on none. The setup
repair rebuilt cones of logic into the ``remap*`` cells (127 cones in the lane at the clock
tree, 109 and 65 at the top's clock tree and global route). In the lane 216 of 219 have more
than 1 ns of slack. At the top, where setup keeps 0.4 ns in hand from the global route on,
162 of 420 have less.

Not measured
~~~~~~~~~~~~

- The limits of global placement's trees are estimates on the unbuffered net, with a slew
  model of the driver's table and the wire to the farthest sink. The log gives no counts to
  check them against.
- We could not tell why placement and later stages put ``fanout`` and ``load_slew`` buffers
  on nets that break no limit.
- Why the routed repair added hold buffers that sign-off does not need is answered in the
  section Hold reading below: the repair read hold as sign-off does, and padded ends that
  already met its margin.
- A hold chain is judged as a whole. Whether part of a needed chain would do is not
  measured.

Hold reading
------------

``make hold-reading`` times each level's fast hold slack in steps from the routed repair's
view to sign-off's: the routed database before the last trim and the final one, both with
the flow's extraction and both corners loaded as the repair loads them, the final one with
the fast corner alone, and the final one on sign-off's fast SPEF, with no mode and in each
of the four modes. It writes the shift of each step at every endpoint under 0.5 ns, by
endpoint class, and counts the hold cells that would leave more than the routed margin at
sign-off without their chain. It fails on a missing input, a crashed session, or a reading
file that is cut short or holds an unparsed line, and ``make test-hold-reading`` plants the
last three. The sessions take about 10 s with ``make -j2``. ``EXTRACTION`` gives the flow's
extraction arguments. For release 1.3 (clean run of 4802580) we read with the rules' own
resistance, which that release's flow took.

.. list-table:: Shift of fast hold slack from the routed repair's reading to sign-off's, ns, release 1.3
   :header-rows: 1

   * - step
     - lane, median
     - lane, least
     - top, median
     - top, least
   * - clock trim after the repair
     - 0.000
     - 0.000
     - 0.000
     - -0.038
   * - both corners in one session
     - 0.000
     - -0.004
     - 0.000
     - 0.000
   * - sign-off's extraction
     - -0.005
     - -0.060
     - -0.003
     - -0.061
   * - sign-off's modes
     - 0.000
     - 0.000
     - 0.000
     - -0.004
   * - all steps
     - -0.004
     - -0.060
     - -0.004
     - -0.061

The trim moved only the top's pixel inputs into the lanes, which keep 0.29 ns at sign-off.
The worst shifts of the extraction lie at SRAM address, control and BIST pins (median
-0.044 ns at the top), where sign-off reads the SRAM clock pin later. The routed repair
therefore read hold within 0.061 ns of sign-off. Its surplus buffers come from the repair
itself, which by default also pads ends that already meet the margin: before the repair
512 ends of the lane and 167 of the top were under 0.15 ns, by at most 0.067 ns, and the
repair added 1,083 and 907 buffers. Without their chains, 59 of the lane's 1,557 hold cells
and 367 of the top's 1,386 would leave over 0.16 ns at sign-off in every mode. The run record
Area recovery, second trial takes this up.

With the technology LEF's resistance (the default ``EXTRACTION`` since that trial) the same
layouts read up to 0.247 ns better in the flow than at sign-off at the lane's SRAM BIST
pins (``u_accum.u_bank1.u_macro/A_BIST_ADDR[2]``), and 0.132 ns at the top, while an SRAM
read path at the top reads closer to sign-off for setup. The run record Area recovery,
second trial gives the same table on the layouts of that trial.

Rendering power by group
------------------------

Sign-off's power check on the bench's rendering workload gives the power of every instance
(``lane-rendering`` and ``top-rendering``). ``make power-groups`` sums those tables into the
groups below with the rules of the cell counts and of the added-cells report, and fails when
an instance fits no group or the groups do not sum to the run's total within 0.001 mW.
``make test-power-groups`` renames one repair buffer, drops the leakage column and adds
1 mW to one row, and passes only when each of the three runs fails. The figures are those of
release 1.3 (clean run of 4802580).

.. code-block:: sh

   make power-groups       # writes build/analysis/power/LEVEL_groups.txt
   make test-power-groups

.. list-table:: Rendering power by group, mW, release 1.3
   :header-rows: 1

   * - group
     - lane, cells
     - lane
     - top, cells
     - top
   * - clock network
     - 962
     - 4.108
     - 567
     - 3.011
   * - registers and lockup latches
     - 4,297
     - 10.539
     - 2,165
     - 6.920
   * - SRAMs
     - 3
     - 7.705
     - 2
     - 0.270
   * - synthesized logic
     - 10,969
     - 0.619
     - 5,369
     - 0.297
   * - cells added by the layout
     - 5,904
     - 0.951
     - 4,101
     - 0.339
   * - total of the level's own cells
     -
     - 23.922
     -
     - 10.837

The top's run counts each of its four lanes with 35.234 mW, the total of the lane's own
sign-off run ``lane-full``, whose power check takes the BIST window. Its 151.773 mW are
therefore the top's own 10.837 mW and four lanes in BIST. With the lanes at their rendering
power the block would draw 106.5 mW.

In the lane the registers and SRAMs take 76% and the clock network 17%, nearly all of it in
the tree builder's buffers (3.976 mW) and little in the clock gates (0.095 mW) or the root
chain (0.036 mW). The cells that the layout added take 4.0%: repair buffers 0.783 mW, hold
buffers 0.109 mW, port buffers 0.050 mW. At the top the clock network takes 28% of the own
power, of which the top's three delay chains (129 cells) take 0.248 mW and the trunk
0.278 mW. The 199 lockup latches at the top take 0.615 mW against 0.085 mW for the lane's
297. We did not look for the cause.

The groups show that removing cells added by the layout saves little power. Their whole
share is below 1 mW in a lane, so the rendering power can only fall by a few tenths of a
milliwatt from that cause, and the clock network and registers set the rest.

Flat timing
-----------

The top's netlist is linked with the lane's netlist, and each lane's SPEF is
read under its instance. Every mode is timed at the slow corner with max RC and
at the fast corner with min RC, one corner a session, with the kit's Liberty
for the cells and the SRAMs. The fast SRAM views are characterized at -55 C,
the cells at -40 C. The top's SDC is read as sign-off reads it, with
``SIGNOFF_MODE`` set, propagated clocks and its 5% derates. Every driver in the
flat design has parasitics.

.. list-table::
   :header-rows: 1

   * - mode
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - ``func``
     - 0.382
     - 0.297
     - 2.367
     - 0.080
   * - ``shift``
     - 2.305
     - 0.297
     - 2.570
     - 0.076
   * - ``capture``
     - 2.305
     - 0.297
     - 2.570
     - 0.076
   * - ``bist``
     - 0.382
     - 0.297
     - 2.367
     - 0.080

Slack is in ns. The worst setup path runs from the output buffer's SRAM to
its collar's fail register, inside the top. The worst hold paths are at the
top's ports. At the fast corner it is the input ``param_tdata[12]`` into
``u_param_input.word[12]``, and at the slow corner ``u_out_stream.beat[4]``
into the output ``out_tdata[4]``.

Clock tree
----------

Each flat session also writes the clock sinks and the timer's skew, so the
tree is read in all four modes at the slow and the fast corner, on the same
layouts and parasitics as the flat timing (``build/carabid_lane`` and
``build/carabid``, with the corners of ``lane-full`` and ``top-full``). The
core clock is the one at the lanes' clock pins, ``clk`` in ``func`` and
``bist`` and ``test_clk`` in ``shift`` and ``capture``. Its sinks are every
flop, latch and SRAM clock pin of both levels: 17,509 flops, 18 SRAM clock
pins and 3,232 lockup latches (220 at the top and 753 in each lane).

A sink is timed at the late arrival of the edge that triggers it. That is the
rising edge at the flops and SRAMs, and the falling edge at the lockup
latches, which are open while ``GATE_N`` is low. The SDC's 5% derates name no
clock or path, so they apply to the clock network as well, and the late
arrival carries 1.05 times every cell and wire delay of the tree. Every
reading below is held to the plan's limits of 5.1 ns for insertion and 0.6 ns
for skew.

- Insertion is the latest sink.
- The spread of arrivals is taken over the top's own sinks, over the sinks of
  the four lanes, and over all sinks (flat).
- The timer's skew is that of ``report_clock_skew -setup`` on the core clock.
  It takes the late launch against the early capture, with the derates and
  CRPR, over every pair of sinks that a timing path joins. The timer adds the
  setup uncertainty, which we take out again. The enable checks of the clock
  gates are cut first, because a gate's clock pin is tapped ahead of its sinks
  on purpose and would otherwise count as a capture.

A failure names the earliest and latest sink, or the launch and capture pins of
the worst pair.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - insertion
     - spread, top
     - spread, lanes
     - spread, flat
     - timer's skew
   * - ``func``, ``bist``
     - slow
     - 4.783
     - 0.268
     - 0.289
     - 0.301
     - 0.484
   * - ``shift``, ``capture``
     - slow
     - 4.898
     - 0.272
     - 0.293
     - 0.305
     - 0.484
   * - ``func``, ``bist``
     - fast
     - 2.146
     - 0.129
     - 0.197
     - 0.243
     - 0.309
   * - ``shift``, ``capture``
     - fast
     - 2.193
     - 0.131
     - 0.198
     - 0.244
     - 0.308

Times are in ns. The latest sink is the SRAM of the top's parameter buffer
(``u_param_ring.u_parambuf.u_macro``) in every mode at both corners. The
timer's worst pair at the slow corner is the same in every mode:
``u_param_input.word[14]$_DFFE_PP_`` launches late at 4.693 ns (``func``) into
``u_config_regs.shadow[174]$_DFF_PP1_``, early at 4.104 ns, less 0.105 ns of
CRPR. At the fast corner it is the top's lockup latch
``scan_chain3_part3_lockup1`` into ``u_lane3/u_records.g_next[1].focus[4]`` in
every mode.

The spreads now pass at both corners. The top's clock delay chains are built
of pairs of equal inverters, which pass the rising and the falling edge alike
(run record Top clock skew, inverter pairs in the delay chains). The lockup
latches still give the earliest sink, but they now lie close to the flops. In
``func`` at the slow corner the top's earliest sink,
``scan_chain18_part1_lockup4``, is reached at 4.515 ns against 4.532 to 4.783
ns for the top's flops and SRAMs, and in the lanes the earliest sink,
``u_lane1/scan_chain21_lockup16``, is reached at 4.482 ns. Sign-off's skew for
the top in ``top-full`` is 0.189 ns.

The figures that the plan budgets are taken over flops and SRAMs alone, at the
slow corner in ``func``, and are reported and not judged.

.. list-table::
   :header-rows: 1

   * - figure, slow corner
     - measured
     - plan
   * - ``clk`` pin to each lane's ``clk`` pin
     - 2.324 to 2.340 ns, matched within 0.016 ns
     - 2.2 ns, within 0.05 ns
   * - lane pin to its flops and SRAMs
     - mean 2.313 to 2.314 ns, spread 0.186 ns, in each lane
     - 2.2 ns within 0.1 ns, spread 0.3 ns
   * - ``clk`` pin to the top's own flops and SRAMs
     - mean 4.629 ns, from 4.532 to 4.783 ns
     - 4.4 ns within 0.15 ns

A lane's pin is timed at its first loads inside the lane, because the timer
gives a hierarchical pin the arrival of its driver.

Hold cells and scan wiring
--------------------------

Cell area leaves out fill, decap and macros, and matches sign-off's
``cell_area_um2``. A hold cell is one that the repair named ``hold*``, or any
delay cell. Port buffers that the repair swapped for delay cells count too.

A net is scan wiring when every load it has is a scan input (``SCD``, a
lockup latch, a lane's ``scan_in`` or a ``scan_out`` port), or a buffer whose
own net is scan wiring. Such a net counts whole. On a net that also feeds
logic, only the branches of the routed tree that reach scan loads and no other
load count, since the rest would be routed without the chains. The
total is the routed length of all signal and clock nets, which is 0.5% above
sign-off's ``wire_length_um`` for the lane.

.. list-table::
   :header-rows: 1

   * - level
     - scan nets
     - scan branches of mixed nets
     - routed wire
     - share
   * - lane
     - 32.3 mm, 1,700 nets
     - 64.3 mm, 3,911 nets
     - 1,476.9 mm
     - 6.54%
   * - top
     - 20.6 mm, 715 nets
     - 33.3 mm, 2,121 nets
     - 1,103.8 mm
     - 4.89%

The routed figures are close to the stitching estimates in
``reports/stitch.rpt`` (106 mm in the lane, 53 mm at the top). The top meets
the 5% limit. The lane misses it by 1.5 points, as expected for a lane whose
flops lie far from its north edge.

Scan wiring floor
-----------------

The lane's 32 segments start at the west end of its north edge and end at the east end, and
4,000 scan flops lie between them on the placement. We bound the least scan wire that any
chain plan could have on today's placement and pins, to see how much of the 5% limit (about
76 mm of the 1,521 mm routed) a better plan could still win. ``tests/analysis/scan_floor.py``
reads the stitched DEF with the LEFs of the cells and the SRAMs, follows every segment from
pin to pin and prints the figures. Lengths are Manhattan between cell centres and pin
centres, as in the stitch report. The run takes about 30 s.

.. code-block:: sh

   make scan-floor    # writes build/tests/analysis/scan_floor.txt

The script fails with ``SCAN-FLOOR FAIL`` and a reason when the DEF has no scan pins, when a
placed master has no LEF size, or when a chain cannot be followed to its own ``scan_out``.

Parts of the wire
~~~~~~~~~~~~~~~~~

- Crossings. A segment is at least as long as the distance between its two pins, 951.4 um,
  so the 32 segments take 30.44 mm in every plan.
- Fan-out and gather. Every segment runs down from the pins to its lowest flop and back.
  The segments that hold the lowest flops must be the largest, so the j-th deepest segment
  reaches at least the flop that follows the j - 1 largest segments in depth order. With
  today's sizes (68 to 277 flops) this descent is at least 25.33 mm, 17.95 mm of it above
  the banks' north edge. A plan free to size its segments up to the longest chain (563
  flops) needs only 9.54 mm, with three segments below the banks.
- Column trips. The eight long segments each run down past the banks' south edge and back,
  at least 14.74 mm together, of which 6.20 mm lies beside the banks. This is vertical wire
  and is part of the descent, not an addition to it.
- Visiting the flops. Their spanning tree is 44.25 mm, and the mean distance to the nearest
  flop is 9.2 um. With the scan inputs as one node and the outputs as another the tree is
  44.48 mm, which alone is a floor, because the segments join every flop to the pins.

The pins set the crossings. The top's chain rule sets the eight column trips and the
segment sizes, because each chain takes one long segment across the four lanes and a short
one in each of the others. The placement sets the rest: 1,369 flops lie south of the banks,
the flops spread to a 44 mm tree, and the 2,176 flops of the 49 clock-gate branches lie
among the 1,824 ungated ones.

Combining the parts
~~~~~~~~~~~~~~~~~~~

The parts cannot be added. A short segment crosses the north band through the flops that it
visits, so its 951 um and its share of the tree are largely the same wire. The sum of
crossings, descent and tree is 100.0 mm with today's segment sizes. With the sizes of a plan
that the chain planner found at 90.2 mm (below) it is 100.2 mm, so the sum is no floor. Two
combinations are floors:

- Horizontal and vertical wire counted apart. The crossings are horizontal and the descent
  is vertical, so every plan with today's segment sizes needs at least 55.78 mm, and any
  plan at least 39.99 mm.
- Weak duality. Each flop gets a disc, which its segment must cross twice, the sets that a
  shortest-path potential draws between the inputs and the outputs are crossed once by
  every segment, and the height bands of the macros are crossed twice by every segment that
  reaches below them. No hop is charged more than its length. This gives 57.03 mm for any
  plan and 59.36 mm with today's segment sizes. The script checks that no two discs
  overlap and that none reaches a pin.

Neither floor counts a detour round the banks, so both hold whichever way a wire passes
them.

The routed figure counts only the scan branches of nets that also feed logic, so it can be
shorter than the planned length. It was 0.91 to 0.99 times the stitched estimate in the runs
``scan_a2_chain_plan`` and ``scan_a4_density`` and 0.94 times (101.6 against 108.4 mm) on
today's layout. At those ratios the proved floor is about 52 to 56 mm routed, 3.4% to 3.7%.

Plans found
~~~~~~~~~~~

The chain planner ran on the lane's ``reports/chain_plan.in`` with the flow's options
(``--long 8 --hop-bound 150``) and only the price of a clock change altered:

.. list-table::
   :header-rows: 1

   * - price of a clock change
     - estimate at the stitched placement
     - clock changes
   * - 0 um
     - 90.17 mm
     - 1,882
   * - 40 um (flow)
     - 108.40 mm
     - 836
   * - 1,000 um
     - 153.41 mm
     - 346

With four long segments and clock changes free the planner reaches 83.31 mm. The top's
plan takes exactly eight long segments a lane, one a chain, so it cannot join these, and a
chain of one such long segment (387 to 457 flops) and three short ones would pass 563
flops.

Lockup latches
~~~~~~~~~~~~~~

The lane has 836 lockup latches, one at each of its 836 clock changes. The stitch drops each
latch on its previous flop, where it adds 5.7 um to the chain, and after legalization it
adds 9.7 um (8.12 mm in all, from ``place.def``). A plan that keeps each clock-gate branch
in one run needs at least 18 changes, because a segment that holds n clock nets changes at
least n - 1 times and the 50 nets share 32 segments. With the ungated flops on both sides
of each branch it needs 98. That saves 738 to 818 latches with their tie cells (about
27,000 um2 for 738) and about 7 mm of latch detours. It raises the floor to 93.91 mm,
though, the spanning trees of the branches plus that of the rest with each branch as one
node. Even at the lowest routed ratio that is 85 mm, above the 76 mm allowed. The planner's
own trade points the same way, since fewer changes cost more wire.

Results
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 14 16 20 20

   * - figure
     - value
     - kind
     - set by
     - source
   * - crossings, 32 x 951.4 um
     - 30.44 mm
     - floor
     - pins
     - ``stitch.def``
   * - descent, today's segment sizes
     - 25.33 mm (17.95 above the banks)
     - floor for those sizes
     - chain rule, placement
     - ``stitch.def``
   * - descent, segments up to 563 flops
     - 9.54 mm (5.67 above the banks)
     - floor
     - placement
     - ``stitch.def``
   * - eight column trips past the banks
     - 14.74 mm (6.20 beside them)
     - floor for eight
     - chain rule, floorplan
     - ``stitch.def``
   * - spanning tree of the flops
     - 44.25 mm, 44.48 mm with the pins
     - floor with the pins
     - placement
     - ``stitch.def``
   * - crossings and descent, today's sizes
     - 55.78 mm
     - floor for those sizes
     - pins, chain rule, placement
     - ``stitch.def``
   * - dual floor, any plan
     - 57.03 mm
     - floor
     - pins, placement
     - ``stitch.def``
   * - dual floor, today's segment sizes
     - 59.36 mm
     - floor for those sizes
     - pins, placement, chain rule
     - ``stitch.def``
   * - sum of crossings, descent and tree
     - 100.02 mm
     - estimate, above a plan found
     - pins, chain rule, placement
     - ``stitch.def``
   * - best plan found, today's structure
     - 90.17 mm, 1,882 clock changes
     - reached
     - clock price
     - chain planner, price 0
   * - today's plan
     - 108.40 mm, 836 clock changes
     - reached
     - clock price
     - ``reports/stitch.rpt``
   * - floor with each branch in one run
     - 93.91 mm
     - floor for such plans
     - placement
     - ``stitch.def``
   * - latch detour after legalization
     - 8.12 mm, 9.7 um a latch
     - measured
     - chain plan
     - ``place.def``

The least scan wire that a plan can have on this placement therefore lies between 57.0 mm,
which we can prove, and 90.2 mm, which the planner reached within today's chain rule. The
proof alone does not rule the 5% limit out. Part of the gap is the weakness of the floor,
which cannot count the tree and the crossings together, and part is wire that a better
search could still win. We estimate the least reachable wire with today's structure at
about 90 mm planned, some 85 mm routed at today's ratio (5.6%). That estimate rests on the
planner's local search and is no bound.

Placement for the chains
------------------------

The floor above holds for the placement of release 1.1, on which the flops were placed for
function alone. Since release 1.2 the lane's placement takes the chains into account
(run ``scan_a5_placement_rounds``). Global placement weights the net behind each clock gate
eight times, so each gated branch lies together. After the first plan, the stitch stage
runs placement rounds. In each round every hop of every chain becomes a two-pin net of
sixteen times a net's weight, an incremental global placement draws the hops together, and
the chains are planned again from the last plan. The rounds stop once a round gains under
1%.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - planned scan wire at the stitched placement
     - 108.40 mm
     - 77.30 mm
   * - spanning tree of the flops
     - 44.25 mm
     - 42.63 mm
   * - mean hop
     - 26 um
     - 18.4 um
   * - lockup latches
     - 836
     - 297
   * - floor with each branch in one run
     - 93.91 mm
     - 48.35 mm
   * - floor for any plan
     - 57.03 mm
     - 55.31 mm

Figures of release 1.2 are from ``reports/stitch_rounds.rpt`` and ``make scan-floor`` on the
kept layout. The crossings (30.44 mm) and the column trips are unchanged, since the pins and
the chain rule are. What changed is the visit of the flops. The chains now come within
1.8 times the spanning tree, against 2.45 before, and the branches no longer cost latches
in the hundreds.

IR drop by workload
-------------------

Power is taken at the typical corner, as sign-off takes it. Each workload is
scaled by 1.25, and the static drop is computed on each rail. A lane is fed
over its TopMetal1 supply pins. The top is fed at the five taps a rail that
``signoff/carabid.toml`` lists under ``[power.sources]``, each a 6 um square,
and each lane instance draws the lane's own power in the same workload. The
limits of ``signoff/*.limits.toml`` hold for each level alone, 0.6% in a lane
and 1.0% at the top. The plan splits the drop at the workload itself that way,
so holding the scaled drop to them is the stricter reading. The top's analysis
treats each lane as one current drawn at its supply pins, so the drop inside a
lane adds to the top's. The two added are held to the specification's 2% a
rail (section Targets). We fail on any workload that misses, not only on the
heaviest.

- Rendering takes the power of the bench's workload run at depth 6, instance
  by instance, from ``power/instances.tsv`` of the runs ``lane-rendering`` and
  ``top-rendering``.
- Shift and BIST take their activity from simulations of each level's final
  netlist with the kit's cell and SRAM models, the top's with its four lane
  netlists. The benches are in ``tests/power`` and write to
  ``build/tests/power``.

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - run
     - stimulus
     - recorded window
   * - shift, lane
     - the lane alone with ``clk`` at 20 ns, as the top passes ``test_clk``
       to it, ``test_mode`` and ``scan_en`` high, random bits into all 32
       chain segments
     - 600 cycles (12 us), after 271 cycles that fill the longest segment
   * - shift, top
     - ``test_clk`` at 20 ns through the root multiplexer with ``clk``
       running, ``test_mode`` and ``scan_en`` high, the TAP held in reset,
       random bits into all 32 chains
     - 600 cycles (12 us), after 553 cycles that fill the longest chain
   * - BIST, lane
     - the lane alone at 8.695 ns, after reset and the zero sweep, with a
       one-cycle ``bist_start`` as the top's start register drives it
     - from ``bist_start`` to ``bist_done``, 5,130 cycles
   * - BIST, top
     - 8.695 ns, both resets and the lanes' zero sweep, then BIST_CTRL
       written 0 and then 1 through the TAP at 25 MHz
     - from the lanes' ``bist_start`` to ``bist_done`` of all four, 5,129
       cycles

Random fill draws more power in shift than the adjacent fill of a pattern
generator (Thermal Characterization of Test Methods, section 2.2), so it
stands for the heavier kind of production pattern. The chain lengths come from
the flow's chain reports, as in the scan shift check. Each bench also checks
its own run. In shift every scan output must change in at least a quarter of
the recorded cycles and never be unknown. BIST must end with done and no fail
bit, at the lane's ports or in BIST_STATUS read through the TAP after the
window.

Before BIST, random bits are shifted through every chain and the core is then
reset, so that registers without a reset hold a random value as they do in
silicon. The idle datapath would otherwise stay unknown, and the timer reads
an unknown net as still.

Each bench dumps the nets of its level's netlist as VCD over the window. The
top dumps its own nets only, since the lanes are hardened blocks whose power
comes from the lane's session. The IR session reads the dump with
``read_vcd`` at the bench's ``dut`` scope over the window, and every pin of the
level takes its activity from it. The check fails where a pin has no recorded
activity, or where more than 5% of the recorded nets are still unknown at the
end of the window. What is left unknown is SRAM read data that holds no
written value, and the logic that it feeds. That is 1.9% of the lane's nets in
shift, and 2.6% and 1.9% of the top's in shift and BIST.

The Liberty views give an SRAM clock pin one energy for each state of its
port's MEN, WEN and REN. The timer weighs these energies by the duty cycles of
the three enables as if they were independent, and it counts both BIST ports
of the row buffer at every edge, although BIST_EN selects one port at a time.
The benches therefore count the edges of every SRAM clock pin by the state of
its enables, leaving out edges on the clock that BIST_EN does not select, and
the session adds the Liberty energy of each counted edge. The data and address
pins and the leakage stay the timer's. In the lane's BIST this counts 5,120
accesses to each bank and 2,560 to each port of the row buffer, 20.6 mW of the
SRAMs' 23.0 mW.

.. list-table::
   :header-rows: 1

   * - level
     - workload
     - power
     - ``VDD`` drop at 1.25 times
     - ``VSS`` drop at 1.25 times
   * - lane
     - rendering
     - 23.30 mW, 7.7 mW of it SRAMs
     - 0.047% (0.56 mV)
     - 0.065% (0.79 mV)
   * - lane
     - shift
     - 22.88 mW, 1.2 mW of it SRAMs
     - 0.044% (0.52 mV)
     - 0.047% (0.56 mV)
   * - lane
     - BIST
     - 31.73 mW, 23.0 mW of it SRAMs
     - 0.049% (0.59 mV)
     - 0.062% (0.75 mV)
   * - top
     - rendering
     - 104.19 mW, 93.2 mW of it lanes
     - 0.443% (5.31 mV)
     - 0.513% (6.16 mV)
   * - top
     - shift
     - 103.33 mW, 91.5 mW of it lanes
     - 0.433% (5.20 mV)
     - 0.492% (5.91 mV)
   * - top
     - BIST
     - 139.55 mW, 126.9 mW of it lanes and 4.6 mW SRAMs
     - 0.589% (7.07 mV)
     - 0.676% (8.12 mV)

.. list-table:: Lane and top added, at 1.25 times, against 2% a rail
   :header-rows: 1

   * - workload
     - ``VDD``
     - ``VSS``
   * - rendering
     - 0.489%
     - 0.579%
   * - shift
     - 0.477%
     - 0.539%
   * - BIST
     - 0.638%
     - 0.739%

The typical parasitics come from ``lane-full`` and ``top-full``. Sign-off's
own power check now takes the BIST window, so the rendering power comes from
``lane-rendering`` and ``top-rendering``, which run that check alone on the
bench's rendering workload.

BIST is the heaviest workload at both levels. It gives the largest drop on
each rail at the top and with both levels added, 0.739% on ``VSS``. In the lane
alone the largest ``VSS`` drop, 0.065%, comes from rendering. Shift is the
lightest, since the test clock runs at 50 MHz against the core clock's 115 MHz.

The top's two SRAMs have 256 words against the banks' 512, so their march
ends after 2,560 accesses, half way through the window. Over that first half
the top's SRAMs draw twice their mean of 4.2 mW, so the top draws at least
4.2 mW more than the figure above.

Not measured
------------

- The shift and BIST simulations run without delays, so their activity holds
  no glitches. Every SRAM figure rests on the typical Liberty alone and is an
  estimate.
- Shift is simulated with random fill, not with ATPG patterns, and capture
  cycles are not simulated.
- The BIST window is the whole march, so the first half, in which all 14
  SRAMs run at once, is taken at the window's mean.
- The top's drop treats each lane as one current drawn at its supply pins.
  The drop inside the lane is the lane's own figure, and the two add.
- The runs ``lane-rendering`` and ``top-rendering`` ran sign-off's power check
  alone, so they give no verdict of their own.
