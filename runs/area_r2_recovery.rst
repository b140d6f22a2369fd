Area recovery, second trial
===========================

Release 1.3 places 100,730 cells in the block. The first trial (run record Area recovery,
first trial) took the planned tie and scan enable trees as far as 97,300 cells, but was
judged against every figure of release 1.3 at once and not released. This trial is judged
against the guard bands of the plan (Clocks, resets and modes, Sign-off guard bands): setup
+0.35 ns at each level and flat, hold +0.10 ns at each level and +0.05 ns flat, and every
limit, clock window and own check as before. It went after the causes that the analysis
notes (Cells added by the layout) name, and after each gap that a run showed between the
router's reading of a path and sign-off's.

Causes and fixes
----------------

- Hold padding. The router's hold repair also pads ends that already meet its margin. We
  timed release 1.3's routed database before and after the trim, alone and with both corners
  loaded, on the flow's extraction and on sign-off's fast SPEF, in every mode
  (``make hold-reading``). The trim moved no endpoint of the lane and only the top's pixel
  inputs, by -0.038 ns; the session with both corners read as one with the fast corner alone;
  the extraction moved the median endpoint by -0.004 ns and the worst by -0.06 ns, nearly all
  of it at SRAM clock pins, which sign-off reads later. Of the routed repair's 1,083 lane and
  907 top hold buffers, the lane's 512 and the top's 167 failing ends needed at most 0.067 ns
  each. The repairs now mend only the ends that miss (``repair_hold`` and the routed
  repair), with 0.16 ns in hand after routing and 0.04 ns more uncertainty at SRAM clock
  pins.
- Port budgets. The SDC takes the port budgets' reference pin at the mean clock arrival as
  it is read, and the flow read it before any parasitics, so a register far from the mean
  once wired gave the router a different budget than sign-off. In run B2 the lane's setup
  from ``pix_sof`` read 0.13 ns better in the flow, and the top's hold from ``param_tdata``
  0.07 ns. The constraints are now read again once the clock tree's wires are estimated or
  extracted.
- Extraction. The router's rules carry a low via resistance. An SRAM read path at the top
  read +0.539 ns in the flow and +0.336 ns at sign-off (run B7); with the technology LEF's
  resistance, which sign-off takes, the flow read +0.445 ns. Every extraction of the flow now
  takes it. The rest of the gap is sign-off's 12% more capacitance at the slow corner, which
  the routed setup margin of 0.5 ns covers.
- Clock trims. Trimmed after the routed repair, the top's chains moved by 0.1 to 0.2 ns and
  the hold between the gated and plain branches with them (runs B3 and B7). The chains are now
  trimmed on the routed wires ahead of the repair, and the trim stage repairs again if it
  changes a chain.
- SRAM clock pins. The lane's SRAM pins came 0.08 to 0.10 ns after the registers because the
  clock tree stage always built a first delay stage for a pin that was early at all, even by
  0.02 ns. A first stage is now built only where it brings the pin nearer the registers' mean.
- Hold into the SRAM inputs. The fast views of the bank SRAMs ask 0.075 to 0.479 ns of hold
  on ``A_DIN``, ``A_BM`` and their BIST twins and up to 0.642 ns on the addresses, by slew.
  In release 1.4's lane 329 of the 337 hold buffers in front of SRAM data inputs are needed
  in ``func``, ``capture`` and ``bist``, with a median chain of 0.502 ns, and the SRAM clock
  pins arrive 0.04 ns after the registers' mean. None of the three other means removes that
  need. The plan's window holds the SRAM pins within 0.10 ns of 2.20 ns, so an earlier macro
  clock buys at most 0.16 ns at the slow corner at the window's edge, about 0.07 ns at the
  fast corner where hold is read, and the 0.5 ns that the chains give would
  break the window and the skew budget (a change of the architecture, not made). A launching
  register beside the pin edge only shortens the data path, and a weaker launching cell
  adds some 0.02 to 0.05 ns against a need of up to 0.5 ns. The delay cells stay.
- Planned nets. The constants, ``scan_en`` and the reset get trees of at most eight loads,
  SRAM pins share a tie cell only within 20 um, and only the bank SRAMs' outputs are left out
  of repair. The repairs time no path from ``scan_en``.
- Global placement's trees. In the lane, the placement stage takes out global placement's
  buffer trees on nets of at most eight sinks (358 buffers), except behind ports and macros.
  The repairs put most of them back as ``fanout`` and ``load_slew`` buffers: the lane had 130
  fewer repair buffers in run B7 than in B5, and 29 fewer in B10. At the top the repair put back more buffers than were taken out,
  for the slew of single loads across the strip (run B6), so the top keeps them.
- Area recovery in the routed repair left ``sg13g2_buf_1`` cells on 258 fF at the top, which
  sign-off read 0.4 ns slower than the router (run B8). It is not used.
- Antennas. A routed repair round that left antenna violations on a port's net was put back
  with its hold repair (run B3). The repair now leaves antennas to the stage's own diode
  rounds.
- Clock power. On the new placements the lane's tree came out deeper (latency 1.35 to
  1.43 ns against 1.15 to 1.22 ns) with larger leaves, and the lane's rendering power rose to
  24.10 mW (run B5). The tree's leaves now aim at 0.13 ns of slew at the registers in place of
  the libraries' 0.094 ns, which took it to 23.47 mW (run B8).
- The top's scan chain plan failed on run B1's lane by three cells, because it handed out
  the short lane segments before the last lane's long ones. It now gives out every long
  segment first.

Runs
----

Setup and hold are sign-off's (``signoff run --only timing``) on the run's layout, the lane's
at its own level and the top's on that run's lane views. Cells are the placed standard cells,
counted from the DEF without fill, decap and antenna cells.

.. list-table::
   :header-rows: 1
   :widths: 6 36 12 12 12 22

   * - run
     - change
     - cells, lane / top
     - lane setup / hold (ns)
     - top setup / hold (ns)
     - result
   * - B0
     - the first trial's main run (A9) built again from bc6fd39 with ``AREA_TRIAL=1``
     - 21,336 / 11,956
     - +0.696 / +0.154
     - +0.375 / +0.150
     - lane SRAM clock pins at 2.304 ns: at the tree they were 0.02 to 0.05 ns early, and the first delay stage overshot
   * - B1
     - planned scan enable and reset trees, tie span 20 um on SRAM pins, only bank outputs held, no repair from ``scan_en``, first macro clock stage only where it helps, chain plan fixed
     - 21,893 / -
     - +0.256 / +0.154
     - not timed
     - lane setup from ``bist_start`` behind a ``buf_2`` on 222 fF; 1,802 hold buffers
   * - B2
     - B1, hold repaired only where missed, routed hold 0.16 ns, SRAM clock pins +0.04 ns, lane setup 0.4 ns from global route
     - 21,377 / 11,046
     - +0.273 / +0.121
     - +0.257 / +0.071
     - port paths read 0.13 ns (setup) and 0.07 ns (hold) better in the flow
   * - B3
     - B2, constraints read again on parasitics, routed setup 0.5 ns
     - 21,444 / 11,097
     - +0.608 / +0.123
     - +0.428 / +0.084
     - top hold: repair rounds put back for antennas on ``out_tready``
   * - B4
     - B3, antennas after the routed repair, area recovery in its first round
     - 21,438 / 11,015
     - +0.410 / +0.118
     - +0.437 / +0.129
     - the top's trim after the repair stripped five cells from a chain
   * - B5
     - B4, chains trimmed ahead of the routed repair
     - 21,452 / 10,918
     - +0.388 / +0.118
     - +0.420 / +0.129
     - whole sign-off: lane PASS, top only ``record``; lane rendering 24.10 mW, BIST 35.42 mW
   * - B6
     - B5, global placement's trees on nets of at most 8 sinks taken out at both levels
     - 21,134 / 11,035
     - +0.369 / +0.124
     - +0.295 / +0.106
     - electrical fails: a held bank output at 87 fF, ``tms`` without its port buffer; the top's repair put 318 buffers back
   * - B7
     - B6 in the lane only, trees behind ports and macros kept
     - 21,011 / 10,840
     - +0.348 / +0.091
     - +0.336 / +0.099
     - lane hold into an SRAM address, whose clock pin had 0.26 ns of slew; top hold across clock branches after the trim
   * - B8
     - B7, clock tree leaves at 0.13 ns of slew
     - 21,057 / 11,012
     - +0.409 / +0.146
     - +0.133 / +0.107
     - top: area recovery left ``buf_1`` cells on 258 fF; lane rendering 23.47 mW
   * - B9
     - B8, LEF resistance in the flow's extraction, repair again after a trim, no area recovery
     - 21,091 / 11,053
     - +0.643 / +0.143
     - +0.414 / +0.126
     - whole sign-off: lane PASS; flat +0.318 / +0.048 ns, under the guard bands
   * - B10
     - B9, the top keeps 0.6 ns setup and 0.18 ns hold after routing
     - 21,091 / 11,403
     - +0.643 / +0.143
     - +0.468 / +0.151
     - flat +0.375 / +0.073 ns; the release (below)

Run B0 is the first trial's A9 and takes its figures; B1 to B10 ran in the working tree at 8 threads. Whole sign-off ran on B5 and B9 only (B5: the lane passed, the top failed only ``record``, whose figures had moved; B9: the lane passed, the top failed only ``record``, and of the own checks flat timing read +0.318 / +0.048 ns). Clock-check ran on B0, B5 and B9. The lane's rendering power ran on B5 (24.10 mW), B7 (23.86), B8 (23.47) and B9 (23.48), and on no other run.

The first trial's options (``AREA_TRIAL`` and the settings of its later runs) have left the flow; a checkout of bc6fd39 rebuilds them with ``make final AREA_TRIAL=1``.

Release candidate
-----------------

Run B10 is release 1.4. A clean clone of 5170606 rebuilt B10's DEFs at both levels byte for
byte and ran ``make signoff SIGNOFF_FLAGS=--record`` in 44 min: SIGNOFF PASS for the lane
(29 checks) and the top (30), and every own check passing (run record Release 1.4).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - placed cells, lane / top / block with four lanes
     - 22,132 / 12,202 / 100,730
     - 21,091 / 11,403 / 95,767
   * - repair buffers, lane / top
     - 3,428 / 1,890
     - 2,214 / 1,308, and 579 / 238 in the scan enable trees, 59 / 75 in the reset trees
   * - hold buffers
     - 1,491 / 1,321
     - 891 / 806
   * - tie cells
     - 546 / 230
     - 645 / 255
   * - clock tree buffers
     - 913 / 558
     - 986 / 559
   * - cell area (um2)
     - 429,561 / 229,714
     - 423,930 / 221,090
   * - sign-off setup / hold (ns), lane
     - +0.537 / +0.142
     - +0.643 / +0.143
   * - sign-off setup / hold (ns), top
     - +0.405 / +0.135
     - +0.468 / +0.151
   * - flat setup / hold (ns)
     - +0.405 / +0.053
     - +0.375 / +0.073
   * - insertion, flat spread, timer skew (ns)
     - 4.675, 0.265, 0.406
     - 4.736, 0.341, 0.545
   * - rendering power, lane / top run (mW)
     - 23.92 / 151.77
     - 23.48 / 150.00
   * - BIST window power, lane / top (mW)
     - 35.23 / 155.1
     - 34.79 / 153.3
   * - hold cells, share of cell area
     - 3.50% / 6.74%
     - 2.76% / 4.63%
   * - scan wiring, share of routed wire
     - 4.04% / 4.77%
     - 4.48% / 3.81%

Rendering power by group (``make power-groups``), in mW:

.. list-table::
   :header-rows: 1

   * - group
     - lane, 1.3
     - lane, 1.4
     - top's own, 1.3
     - top's own, 1.4
   * - clock network
     - 4.108
     - 3.691
     - 3.011
     - 3.025
   * - registers and lockup latches
     - 10.539
     - 10.490
     - 6.920
     - 6.909
   * - SRAMs
     - 7.705
     - 7.704
     - 0.270
     - 0.270
   * - synthesized logic
     - 0.619
     - 0.646
     - 0.297
     - 0.305
   * - cells added by the layout
     - 0.951
     - 0.950
     - 0.339
     - 0.339
   * - total
     - 23.922
     - 23.482
     - 10.837
     - 10.849

The lane's saving is in its clock network, from the leaves' slew. The cells that the layout
added take the same power as before: fewer hold and repair buffers, but the planned trees
drive the same loads. The top's own cells take 0.012 mW more. The top's run counts each
lane at the power of the lane's own whole run, which takes the BIST window (34.79 mW against
35.23 mW), so its total falls by 1.77 mW.

On release 1.4's layouts ``make hold-reading`` gives these shifts of fast hold slack from the
routed repair's reading to sign-off's, in ns (median, least): trim 0.000, 0.000 at both
levels; one session against the fast corner alone 0.000, -0.107 in the lane (108 endpoints
under -0.05, and 3,384 over +0.05) and 0.000, 0.000 at the top; extraction -0.004, -0.095
and -0.004, -0.165. The worst shifts of the extraction lie at SRAM BIST pins, as on release
1.3 with the LEF's resistance. Sign-off's hold kept +0.143 and +0.151 ns because those
endpoints have slack beyond the margin, not because the margin covers the shift.

What limits it
--------------

- The block is 95,767 cells against the aim of 93,000 and the specification's estimate of
  about 80,000. The rest of the added cells serve a limit or a margin. In a lane 2,214 repair
  buffers are mostly the trees of global placement on nets of more than eight sinks, which
  the fanout limit of 8 needs, 579 and 59 cells form the planned scan enable and reset
  trees and 645 tie cells hold the 3,588 flop ``RESET_B`` pins and the SRAM pins eight at a
  time. Of the lane's 891 hold buffers 416 are needed in some mode, nearly all in front of
  SRAM inputs, and 448 of the others keep endpoints above 0.15 ns, which the guard band of
  0.10 ns and the reading gap need. At the top 806 hold buffers follow from its routed hold
  margin of 0.18 ns, which flat timing needed (run B9).
- Each re-placement still moves the worst paths by tenths of a nanosecond (lane setup
  +0.256 to +0.643 ns, top hold +0.071 to +0.151 ns over runs B1 to B10). The margins of the
  routed repair (0.5 ns setup and 0.16 ns hold in the lane, 0.6 and 0.18 ns at the top)
  are what kept the guard bands in B10, and a new placement may need them again.
- The flow's reading of hold with two corners loaded differed from the fast corner alone by
  up to -0.107 ns at 108 endpoints of release 1.4's lane, and the extraction by up to
  -0.165 ns at the top's SRAM BIST pins. The margins do not cover these shifts. Sign-off
  passed because the endpoints concerned had slack.
- The timer's skew rose from 0.406 to 0.545 ns and the flat spread from 0.265 to 0.341 ns,
  both under the specification's 0.6 ns, with less room than before.
- Global placement's trees at the top stay, since the repair put back more buffers than it
  took out (run B6). Placement repair still adds about 300 buffers in the lane to nets
  that, by our count, break 22 limits before it. We did not find what the rest serve.
