Carabid-PR design review
========================

Reviewers who had no part in the plan read the requirements and the plan and worked concrete
cases through it. R1 to R12 came from the review before design work, R13 to R18 from a
second review, R19 to R22 from the plan's revision of the scan chains, R23 to R33 from a
review of the revised chain plan and its scripts on a trial layout, R34 to R36 from a
review of the lane's frame tracking for frames that run ahead of the drain, and R37 from a
review of the sensor row requirement after release 1.4. R38 and R39 came from the bench's
run ``slots`` and the derivation of the plan's row slots that followed it, R40 from the
review of release 1.5, and R41 to R44 from a review of that derivation. Every fault was fixed in
the plan, the interface note, the RTL or the flow, except those marked open, which stand in
the pending list.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * -
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - At v = 6 per-sample jobs taken two at a time make 19 bank updates per lenslet instead
       of 12, which is 304 per 256 cycles. A per-sample queue would add about 1,250 scan
       flops.
     - serious
     - The generator emits at most one word job (both samples of one word) a cycle, and the
       samplers read a 16-beat pixel history. The depth range is the minimum over
       generator, samplers and accumulator.
     - bench run workload, with no job-drop error and ``FIGURE lane_pixels_per_cycle`` at 2.0
   * - R2
     - Rows 510 and 511 wait for a lenslet row 64 that never comes, so the next frame needs a
       16th slot or consecutive frames blend. Rows -2 and -1 reach the output.
     - serious
     - Rows outside 0 to 511 are never generated, rows 510 and 511 complete when lenslet row
       63 ends, and slot tags carry the frame parity.
     - bench run depths, rows 0, 1, 510 and 511 against the model and nothing of one frame
       in the next
   * - R3
     - A core reset at sensor row 700 leaves partial sums of rows 158 to 173 in the banks.
       They bleed into the next frame, and a stale weight sum near 1,023 wraps.
     - serious
     - Both banks are zeroed after every core reset release and every BIST end, and the lane
       then waits for the next frame start.
     - bench run resets (core reset in mid-frame from a random state), bench run bist
       (aborted run), each followed by a frame against the model
   * - R4
     - With a toggle handshake, ``trst_n`` alone after one run makes the core side see a
       toggle and start March C- during a frame. ``rst_n`` alone restarts BIST.
     - serious
     - A level run bit starts the engines on its synchronized rising edge. The edge detector
       resets to 1, a TAP reset's falling edge is ignored, and a new run needs 0 then 1.
     - bench runs resets and bist, each reset alone after an odd and an even number of runs
       with frames running, and no BIST start
   * - R5
     - A late block is handed to the next row, so every later row runs one block behind. A
       core reset in mid-packet turns record words into a header.
     - serious
     - Headers carry a sync code, type, length, frame and row. Bad packets are discarded
       through ``param_tlast`` with an error, the input discards up to the first
       ``param_tlast`` after reset, and blocks are stored by row number.
     - bench run packets, a late block, malformed packets and a reset in mid-packet, each
       followed by a frame against the model
   * - R6
     - Dispatch prefetches the next frame's lenslet row 0 with the old focus table, so output
       rows 0 to 9 of the new frame use it.
     - serious
     - The focus table takes effect when dispatch starts lenslet row 0 of the next frame.
     - bench run config, focus changes between frames
   * - R7
     - Lane sinks at 2.05 to 2.35 ns with SRAMs tapped 0.3 ns early give 0.75 ns of skew
       against top sinks at 5.05 ns. The early tap buys only 0.14 ns at the fast corner.
     - serious
     - No early tap. The lanes take 2.2 ns inside and 2.2 ns to their pins, the top's sinks
       4.4 ns, and SRAM input hold is met with delay cells.
     - ``make clock-tree`` on flat timing of both levels (4.687 ns insertion, 0.263 ns skew
       at slow) and ``make hold-share`` (3.2% lane, 5.1% top), runs lane-full and top-full
   * - R8
     - Scan wiring in a lane comes to about 8% of routed wire (25.6 mm crossing, 21.9 mm of
       runs down the column, 37 mm of hops against 52 mm).
     - serious
     - No per-sample queue, flop-dense units near the column and the north band, the top's
       flops in bands between the lanes, and placement-order stitching. The figure is
       measured at the first stitched placement.
     - ``make scan-share``: 11.0% in the lane and 10.1% at the top on the first routed
       layouts; since release 1.2, with the lane placed for its chains, 4.04% in the lane and
       4.60% at the top (run ``scan_a5_placement_rounds``); 4.77% at the top laid out from its
       own RTL in release 1.3 (run ``top_r10_own_rtl``)
   * - R9
     - The column beside the banks needs about 390 wires against about 450 usable tracks.
     - serious
     - Each collar compares beside its macro and sends one fail bit. The column width is
       derived from its 260 wires for at most 60% track use.
     - lane global route with no overflow in the column; the column is kept free of cells
       by a partial blockage
   * - R10
     - A lockup latch in front of ``scan_out`` launches on the falling edge and leaves
       1.4 ns for the path to the east edge.
     - serious
     - The last cell before ``scan_out`` is a flop. Lockup latches go only where a segment
       feeds another clock branch or another clock-gate branch.
     - shift-mode timing of ``scan_out`` at both corners in sign-off run top-full, which
       passes
   * - R11
     - Sticky lane errors flag every frame after the first error, and errors in a frame's
       first rows arrive while the previous frame still streams out.
     - minor
     - Per-frame flags tagged with the contribution's frame, and a sticky copy for the TAP.
     - bench run backpressure, an error in one frame with the next frame's ``out_tuser[1]``
       clear
   * - R12
     - "Within one flop at each level" still allows four flops from the lanes plus the top's
       pieces.
     - minor
     - A lane's segments differ by at most one flop and the top balances each chain's total
       against the 2% limit.
     - ``make chain-check`` on the final netlists: lane segments of 122 and 123 flops, top
       chains within 0.2%
   * - R13
     - After an output stall the merger asks for rows that no slot holds, and the lane never
       answers.
     - serious
     - The lane answers a complete row without a slot with 66 zero words, so every frame
       keeps 512 rows. Contributions two frames ahead of the drain are dropped with an
       error.
     - bench run backpressure, 512 rows and the error flag in the stalled frame, the next
       frame against the model
   * - R14
     - Neither scan nor BIST tests the SRAMs' functional inputs.
     - serious
     - The wrappers hold the functional ``MEN`` low only while ``scan_en`` is high and force
       ``BIST_EN`` low in ``test_mode``, so capture cycles reach the functional ports.
       Capture patterns write and read every SRAM through them, with the pixel inputs driven
       in capture for the row buffer's port B (integration notes, SRAM functional ports).
     - scan shift simulation (shift writes no SRAM); ``make sram-ports`` and
       ``make test-sram-ports`` at both levels
   * - R15
     - A block that arrives far ahead overwrites a ring slot whose row has not been served,
       and a block racing dispatch for its own row has no defined outcome.
     - serious
     - A block is late once dispatch has passed its row. A block more than three rows ahead
       holds ``param_tready`` low until dispatch is three rows behind it.
     - model tests, bench run packets with blocks sent early and late
   * - R16
     - March C- overwrites the record ring and the output buffer, so after BIST dispatch
       serves pattern data as records and the output sends it as pixels.
     - serious
     - ``param_tready`` is low while the top engine runs, and the ring, dispatch, merger and
       output then restart as after a core reset. The lanes keep ``rec_req`` low until their
       own run and sweep are over.
     - bench run bist, frames after a run against the model
   * - R17
     - An offset beyond 4 pixels puts a sample's neighbourhood in another lenslet's cell,
       whose pixels may belong to another lane or have left the pixel history.
     - serious
     - dx and dy are 7-bit signed fields in 1/16 pixel (-4 to +3 15/16). At v = 2 a position
       then lies between 16 - 4 - 11 = 1 and 16 + 3 15/16 + 11 = 30 15/16 pixels, so every
       neighbourhood stays inside the lenslet's own cell.
     - model tests at both offset limits, bench runs depths and workload with offsets over
       the full range at v = 2 and v = 6
   * - R18
     - A second BIST run can report the first run's pass, because done stays high from the
       first run while the second one runs.
     - serious
     - Done is held low while the synchronized run bit is low, and a rising edge during a
       run restarts it.
     - bench run bist, two runs with status read between and during them
   * - R19
     - Every lane segment runs down the column to the flops south of the banks and back
       (about 2 mm each), and the hops between flops average 23.6 um, against about 12.5 um
       that the 5% limit leaves.
     - serious
     - Eight long segments a lane take every southern flop, the others cross the north band
       only, and every piece is a tour with a bound on hop length. The lane still measures
       6.42% and stays open: its 32 segments fan out from one corner and gather at the
       other, and its flops lie about 9.4 um apart at best. Fences for the flop-dense units
       were not kept by the placer, and a denser placement raised the share.
     - ``make scan-share``, runs ``scan_a2_chain_plan``, ``scan_a3_fences`` and
       ``scan_a4_density``
   * - R20
     - At the top, the 32 joins at each lane boundary take about 4.9 mm whatever their order,
       because the lanes' scan pins span 92 um at a 2.88 um pitch.
     - serious
     - The lanes' scan pins stand at 0.96 um, and each chain's top flops form one cluster by
       one lane boundary.
     - ``make scan-share``, top at 4.83% on the routed layout
   * - R21
     - Long and short segments must pair so that every chain takes exactly one long segment,
       or the chains cannot be balanced.
     - serious
     - The top's plan gives each chain a long segment in lane k / 8 and short ones in the
       other lanes, and its top flops make up the rest within four flops of its share.
     - ``check-floorplan`` (eight segments reach the southern flops, 32 complete chains
       within 2%), ``make chain-check``
   * - R22
     - A chain with no top flop east of lane 3 ended on a lockup latch in front of
       ``scan_out``, which launches on the falling edge.
     - serious
     - The top's stitch inserts no latch in front of a scan output. Such a chain ends on
       lane 3's last flop.
     - ``make chain-check`` (a chain may end on a lane segment whose last cell is a flop),
       ``check-floorplan``, shift-mode timing in sign-off
   * - R23
     - The lane's scan wiring is over 5%, and the plan's budget paragraph assumed an old
       wire total.
     - must fix
     - Closed in release 1.2. Global placement keeps each clock-gate branch together, and
       placement rounds in the stitch stage draw each chain's hops together and plan again.
       The lane measures 4.04%.
     - ``make scan-share``, run ``scan_a5_placement_rounds``
   * - R24
     - The committed chain check failed chains that end on a lane segment, as the plan
       wants.
     - must fix
     - The check accepts a lane segment whose last cell is a flop.
     - ``make chain-check``; no bad input of that kind yet at the top
   * - R25
     - The planner had no bound on hop length.
     - should fix
     - Hops over 150 um cost their excess twice, except round a macro, and the plan prints
       its longest hop.
     - ``reports/stitch.rpt`` and the plan's summary line in the stitch log
   * - R26
     - The latches of a join were placed at the lane pin, inside the keep-out, and spread
       over five rows after legalization.
     - should fix
     - Latches at the top are placed no lower than the first row above the keep-out.
     - placement of ``scan_chain*_part*_lockup*`` in the top's DEF
   * - R27
     - The latch after a lane's output is clocked from the top's own branch, not from the
       lane's leaf, so its hold rests on the skew between the branches.
     - should fix
     - Kept. The latch opens on the falling edge of the branch that matches the lane's own
       flops within the skew limit, and shift-mode hold is checked at the fast corner.
     - sign-off slack in shift mode at the fast corner
   * - R28
     - CI holds neither the top's chains nor the lockup-latch rules.
     - should fix
     - CI runs the chain check on the placed lane. The top's chains are checked by
       ``make chain-check`` after layout, not in CI, because CI does not lay out the top.
     - ``ci-floorplan``
   * - R29
     - The top's stitch had no guard against a chain ending on a synchronizer's first stage.
     - should fix
     - Both stitches now move such a cell away from the end of a chain.
     - ``make chain-check``, ``check-floorplan``
   * - R30
     - Lane segments range from 67 to 278 flops, so a test of a lane alone shifts 2.3 times
       longer than with balanced segments.
     - should fix
     - Accepted and stated in the integration notes. Production test shifts whole chains
       at the top, which are balanced.
     - ``make chain-check``
   * - R31
     - 749 lockup latches in the lane, one tie cell each.
     - note
     - A higher price per latch lengthens the scan wiring (run ``scan_a2_chain_plan``).
       Since release 1.2 the gated branches lie together and the lane has 297 latches.
     - ``make cell-counts``
   * - R32
     - Long segments are chosen by size, not by position.
     - note
     - The floorplan check counts the segments that reach the southern flops, which must be
       eight.
     - ``check-floorplan``
   * - R33
     - The design review, the pin tables, the integration notes and the plan's outline were
       out of date.
     - should fix
     - Updated with the layouts of this revision.
     - this table, ``make pin-tables``
   * - R34
     - The top keeps its own errors (packet, late, underrun, bad record) in four slots by the
       low bits of the frame number and reads a frame 128 or more ahead as already sent.
       With ``out_tready`` low near the end of frame 0 and an underrun in frame 4, frame 0
       ends with ``out_tuser[1]`` set; an underrun in frame 130 flags frame 0 too.
     - moderate
     - Fixed. The output stream keeps the lanes' scheme: exact flags for the frame being
       sent and the next, and a range for frames two or more ahead, placed by the lead of
       dispatch over the output (interface note, Errors). The change was taken into the
       routed top by a functional ECO.
     - bench check of ``runs/top_r34_bench.rst``, which fails on the previous RTL; ECO in
       ``runs/top_r9_eco.rst``
   * - R35
     - Dispatch numbers lenslet rows 64 to a frame whatever the pixel streams do, so after a
       frame cut short a missing block of output frame 1 raises an underrun for frame 0.
     - moderate
     - The interface note says that blocks follow the dispatch order and that a new
       configuration follows the block's frame number. The top's errors now flag the frame
       that renders their row, which the top finds on pixel stream 0.
     - interface note, Parameter stream and Errors
   * - R36
     - The note gave a lead of up to 254 frames but not what a longer lead does; at 255 the
       drain waits, and at 256 a frame's contributions join an earlier frame's slots.
     - minor
     - The note now calls a longer lead outside the interface, with data and flags undefined
       until a reset or BIST run.
     - interface note, Drain
   * - R37
     - A sensor row shorter than the row-length requirement lets the patch generator skip
       a row. A skipped row 32j loses the lane's record swap, so the lane stops asking for
       records and the four lanes fall out of step with dispatch until a core reset or BIST
       run; if every lane skips it, each lane applies the records of one lenslet row to the
       next with no flag. A skipped frame start leaves the lane's frame number one behind
       the drain, and a row cut before beat 255 feeds jobs from stale history with no flag.
     - serious
     - Fixed in release 1.5. The generator follows every frame and lenslet-row start of the
       stream, each lenslet-row start takes one record set (sets of wholly skipped lenslet
       rows are discarded), and skipped rows and missing beats set the job-drop error
       (interface note, Short rows). The change was taken into the routed lane by a
       functional ECO.
     - bench run ``short``, which fails on release 1.4's lane, and run ``bound`` at the
       requirement (``runs/top_r37_short_rows.rst``); ECO in ``runs/lane_r5_eco.rst``
   * - R38
     - The frame-start margin of the row slots was derived only for rows of 256 cycles and
       the ten rows that a full frame leaves. At 114-cycle rows and v = 4 the tenth new row
       of lenslet row 0 opens 1,838 cycles after the frame start, and the drain slows to
       about 418 cycles a row once the new frame's updates take bank cycles.
     - moderate
     - The plan derives the margin for rows of 114, 176, 210 and 256 cycles, after a full
       frame (ten rows waiting) and after a frame cut short (twelve), with the drain's
       loaded rate. A full frame keeps at least about 80 cycles.
     - plan, Row slots; a full frame followed by rows at the bound in the build folder
       (``runs/rtl_row_slots.rst``)
   * - R39
     - After a frame of two lenslet rows, cut rows at their bound with depth codes of at
       most 64 run out of row slots in lanes 2 and 3 with no stall of ``out_tready``, and
       frame 1 row 0 loses contributions. Twelve rows wait, and lane 3 frees the seventh
       at cycle 2,385 while the tenth new row opens at 2,311.
     - serious
     - Open. No local change can free seven rows in time at 114-cycle rows, since the
       merger needs at least 1,848 cycles for them; three attempts (merger requests, the
       drain's frees, slot hand-over) fell short. The interface note now asks rows of 176
       cycles in lenslet row 0 of a frame that follows a frame cut short, and lets such a
       frame be flagged slot full otherwise. The run's check is kept as it is, so the
       case stays a listed miss.
     - ``make bench-slots``, a listed miss (``row-slots``); ``runs/rtl_row_slots.rst``
   * - R40
     - Neither level has spare cells, so any later fix, however small, needs new base layers.
       Release 1.5's lane change took a functional ECO that added 1,590 cells and re-wired
       about 380 nets that it did not change.
     - moderate
     - Fixed in release 1.6. Each level carries groups of spare gates, muxes, buffers and
       resettable flops, 1.3% of the lane's cell area and 1.5% of the top's, placed by
       query of the free area, inputs tied, outputs open, flops on the clock tree (plan,
       Spare cells).
     - ``make spare-check`` and its bad input; cell counts, ATPG and chain checks count
       them apart; sign-off's LVS and logic checks on the final netlists
   * - R41
     - Inside a frame, at 114-cycle rows: lenslet row j at v = 2 with dy = +3 15/16 samples
       up to its last sensor row, and row j + 1 at depth code 64 with dy = -4 opens its
       eighth new row on sensor row 14, 1,610 cycles after row j ends, when it needs the
       drain's fifth free. Lane 3 frees it at 1,751, so that row's contributions in lane 3
       are dropped with no stall. The plan's in-frame argument was worked only for rows of
       256 cycles. The worst depth code is 58 (-150 cycles), and rows from 122 cycles pass.
     - serious
     - Open. The run confirms it. The drain runs at the output's rate, so only rows of about
       122 cycles or more at depth codes up to 64, or more row slots, would close it. The
       interface note now says that such frames can be flagged slot full.
     - ``make bench-in-frame``, fails: slot full in lane 3 at depth code 64 and in lanes 2
       and 3 at 58; rows of 120 cycles pass (``runs/bench_review_slots.rst``)
   * - R42
     - A frame start on a sensor row that is not the first of a lenslet row leaves up to 14
       or 15 rows waiting, not 12: lenslet row J + 1 has already opened rows that the drain
       has not freed. After a cut at sensor row 15 of J + 1 at 114-cycle rows, a new frame
       at 176-cycle rows opens new row 10 at 4,540 cycles and needs the 14th free, which
       comes at 5,006. Three frames can then hold slots at once.
     - serious
     - Open. The run confirms it. The interface note's 176-cycle rule was derived for cuts at
       a lenslet-row boundary; it now gives 200 cycles for a cut inside a lenslet row, which
       the run passes, and says that such frames can be flagged slot full.
     - ``make bench-mid-row``, fails: slot full in lanes 1 to 3 of the new frame, which
       passes from rows of about 200 cycles (``runs/bench_review_slots.rst``)
   * - R43
     - A frame cut short after lenslet row 31 is still sent as 512 rows. The drain then
       answers 254 rows with zeros, about 75,000 cycles, while the next frame's rows wait
       for slots, so that frame loses contributions whatever its row length.
     - serious
     - Open. The run confirms it. Only an interface change (a cut frame sent with fewer
       rows) or more row slots would close it. The interface note no longer promises an
       exact frame after a frame cut short and says that it can be flagged slot full.
     - ``make bench-half-frame``, fails with full rows: slot full in every lane of the
       next frame from its row 10 (``runs/bench_review_slots.rst``)
   * - R44
     - Jobs a row at 176 cycles and v = 4 were given as 54 (60), and at 256 cycles and
       v = 6 as 135 with a 591-cycle period (144 and 635). Lane 3's first free comes at 295
       cycles, not 293. The bench figures quoted in the plan do not sit at the derivation's
       worst cases.
     - minor
     - Table and text corrected; no margin changes. The worst cases are not yet run.
     - plan, Row slots
