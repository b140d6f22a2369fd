Release 1.7
===========

Release 1.7 mends five functional faults of release 1.6, times the scan enable from its port,
sizes the lane for 53% starting utilization again, and lays out both levels once with all of
it, from synthesis and with no ECO stage. The faults, their tests and the runs that showed
them are in the run record Bench tests for the five functional defects of release 1.6. This
record covers the constraints, the floorplan, the layout runs and sign-off.

RTL mends
---------

- The parameter ring writes a record block into a free slot and lets it replace the block
  stored for its row only once its last word is taken. A malformed or late block leaves the
  stored block to render the row (``param_input``, ``param_ring``).
- The top's errors flag the output frame that renders their row. A new unit,
  ``error_frames``, follows pixel stream 0 and keeps the first lenslet-row start of the last
  four frames, and the output places each error by it (``out_stream``).
- Rows after a frame's 2,048th take their record sets but add nothing and set job drop, and a
  contribution for a row that the drain has answered opens no row slot (``lane_pixel_in``,
  ``lane_patch_gen``, ``lane_drain``, ``lane_accum``).
- A job is short when the row before it, read from the row buffer, never delivered a beat
  that it needs, and the row buffer reads each pair in the cycle that its beat is taken. The
  second change mends a fault found on the way: pair 0 was read with beat 255 only, so after
  a row that ended early the next row's beat 0 met a word from two rows back
  (``lane_patch_gen``, ``lane_row_buffer``).
- ``trst_n`` resets the TAP's flops directly, so the first rising edge of ``tck`` after its
  release moves the controller. Its release is timed as a TAP input at 40% of ``tck``, and
  its crossing entry is gone (``tap_controller``).

Scan enable
-----------

Every sign-off mode held ``scan_en`` by case analysis, and the flow's repairs from the clock
tree on took every path from it out with a false path, so no run timed it. With the new
constraints on release 1.6's layout, rebuilt from eb4bfce, capture failed at the top:

.. code-block:: text

   fail setup/capture/slow_1p08V_125C: -5.3471 ns (at least 0), scan_en to u_lane3/scan_en; 19 of 6584 endpoints miss

The port to ``u_lane3/scan_en`` took 9.6 ns through chains of inverter pairs, and the lane's
view asked 4.71 ns of setup at its pin. Untimed, repair had shrunk the planned tree to
single-drive buffers and threaded 229 inverters through it in a lane.

Shift and capture now time ``scan_en`` from its port at 8 ns (40% of ``test_clk``), and the
lane's pin at 12 ns (60%), which leaves the top's own tree 20%. The false path in the flow is
gone. The flow times ``clk`` alone, so the lane's flow delay is set to leave the paths the
7.4 ns that shift and capture leave them (1.034 ns). At the top the same rule gives
-2.966 ns, and the timer then takes the minimum delay down with the maximum: the first run
read -2.57 ns of hold on ``scan_en`` at the clock tree and padded the tree with hold
buffers. The top's flow uses 0 ns, which is tighter than shift and capture (constraints
note, Scan enable).

.. list-table:: Worst ``scan_en`` paths, shift and capture, slow corner
   :header-rows: 1

   * - layout
     - top
     - lane
   * - release 1.6 (eb4bfce), new constraints
     - -5.347 ns at ``u_lane3/scan_en``
     - +4.202 ns, port to ``SCE`` in 6.58 ns
   * - release 1.7 (clean run)
     - +3.692 ns at ``u_lane2/scan_en``, arriving 14.880 ns
     - +2.075 ns at bank 0's SRAM, arriving 18.937 ns

A tester that applies ``scan_en`` at the falling edge of ``test_clk`` rather than within
8 ns uses 2 ns of that slack. Flat timing reads the lowest ``scan_en`` hold at +0.059 ns
(shift, fast corner), which sets the flat hold figure below.

Lane outline
------------

Release 1.6 kept release 1.4's outline, 997.44 x 1,496.16 um, and started global placement
at 53.85%, and the floorplan check and the README had been moved to 54%. The floorplan now
sizes the die from the netlist again and counts the spare groups, which the spares stage adds
after it, at their share of 1.3% of the cell area. The outline is 1,006.08 x 1,509.12 um
(1,518,295 um2), and the start of global placement reads 53.00%. The top's floorplan takes
the lane's size by query, which makes the top 4,100.16 x 1,742.58 um.

Layout runs
-----------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - lane setup / hold (ns)
     - top setup / hold (ns)
     - finding
   * - L1
     - 53% outline, ``scan_en`` timed, lane's flow delay at 60% of ``clk``
     - +0.360 / +0.139
     -
     - the flow read ``scan_en`` into bank 1 at -1.41 ns after global route, and one SRAM
       clock pin's slew 0.617 ns over 0.595 ns
   * - L2
     - lane's flow delay leaves the test modes' 7.4 ns
     - +0.468 / +0.136
     - not read
     - the top's -2.966 ns took the minimum with it
   * - L3
     - top's flow delay 0 ns
     - as L2
     - +0.389 / +0.164
     - guard bands met on release 1.6's RTL
   * - L4
     - the mended RTL
     - +0.778 / +0.133
     - +0.446 / +0.122
     - flat hold +0.020 ns at ``param_tdata[31]``
   * - L5
     - hold uncertainty behind the parameter and output ports
     - as L4
     - +0.440 / +0.141
     - flat +0.435 / +0.059 ns

L1 to L3 used release 1.6's RTL. In L4 the flat hold fell under the plan's guard band of
0.05 ns: flat timing counts the port budgets from the mean arrival of every register, the
lanes' included, which now comes 0.10 ns before the top's own mean at the fast corner, where
the top's hold margin of 0.18 ns allowed for 0.04 ns. The routed repair now gives the
registers behind ``param_tdata``, ``param_tvalid``, ``param_tlast`` and ``out_tready`` a hold
uncertainty of 0.11 ns, 0.06 ns above the clock's.

Sign-off
--------

A clean clone of ef4ecd3, with ``build/`` linked to an empty folder, ran
``make signoff SIGNOFF_FLAGS=--record`` in 109 min, beside two CI runs. Its DEFs are those of
the working tree's L5 byte for byte.

.. code-block:: text

   SIGNOFF PASS carabid_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS carabid: 30 passed; not applicable: frozen, rebuilt, faults, record

``signoff run --release`` then ran at both levels in the same clone on 46d53a3, which adds the
recorded figures (``runs/signoff.csv``) and the documents, beside a CI run:

.. code-block:: text

   SIGNOFF PASS carabid_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS carabid: 31 passed; not applicable: frozen, rebuilt, faults

CI (``.ci/run`` in clean clones with an empty HOME) failed on 3cb132a on a race between the
sub-makes that stamp the lane's stages (fixed in aa16f0e), and passed on aa16f0e in 24 min
beside the clean sign-off run and on 46d53a3 in 47 min beside both release runs.

Own checks in that clone:

.. code-block:: text

   x-check carabid: PASS, 26 control outputs known in 4000 cycles after reset
   chain-check carabid_lane: PASS, 32 chains of 66 to 304 flops, 301 lockup latches, 29 spare flops off the chains, no faults
   chain-check carabid: PASS, 32 chains of 566 to 575 flops, 220 lockup latches, 17 spare flops off the chains (29 in each carabid_lane), no faults
   scan-shift carabid_lane: PASS, 32 chains of 66 to 304 flops, 624 shift cycles
   scan-shift carabid: PASS, 32 chains of 566 to 575 flops, 895 shift cycles
   sram-ports carabid_lane: FAIL, no patterns (see build/tests/sram_ports/carabid_lane/generate.log)
     SRAM-PORTS FAIL, u_row_buffer.u_rowbuf.u_macro: no port both writes and reads through its functional pins
   sram-ports carabid: FAIL, no patterns (see build/tests/sram_ports/carabid/generate.log)
     SRAM-PORTS FAIL, u_lane0/u_row_buffer.u_rowbuf.u_macro: no port both writes and reads through its functional pins
   atpg carabid_lane: ATPG PASS, ... 610 patterns ... 1,624 on spare cells ... coverage 99.62%, fault coverage 90.71%
   atpg carabid: ATPG PASS, ... 1,088 patterns ... 7,448 on spare cells ... coverage 99.61%, fault coverage 90.66%
   clock-check carabid_lane: PASS, 4404 sinks within their targets
   clock-check carabid: PASS, 2233 sinks within their targets
   spare-check carabid_lane: PASS, 435 spare and tie cells in place, fixed, held and tied as placed
   spare-check carabid: PASS, 255 spare and tie cells in place, fixed, held and tied as placed
   bench-full-frame carabid: PASS
   bench-long-frame carabid: PASS
   flat-timing: PASS, worst setup 0.435 ns (func slow), worst hold 0.059 ns (shift fast), 8 sessions
   clock-tree: PASS, insertion 4.711 ns (shift slow), spread 0.319 ns (flat, shift fast), timer skew 0.489 ns (shift slow), 8 sessions
   hold-share: PASS, carabid_lane 2.99% (limit 8%), carabid 5.14% (limit 10%)
   scan-share: PASS, carabid_lane 4.46% (63.3 of 1420 mm), carabid 4.07% (45.6 of 1121 mm) (limit 5%)
   ir-workloads: PASS, carabid_lane bist 32.1 mW, 0.044% (limit 0.6%); carabid bist 141.3 mW, 0.675% (limit 1%); added bist VSS 0.706% (limit 2%)
   carabid with 4 lanes: 76266 synthesized, 101700 placed
   handoff-check: PASS, 30 checks: all views present, each SPEF on every driver, each SDC read with its case values, pins alike in every view, GDS complete, scan shift through both netlists

``make sram-ports`` fails because of the row buffer's pair read (commit 122079d). Port B's
enable is now the pixel input's accept of a beat, which follows ``pix_valid``, and the
patterns hold every input but ``rst_n`` (and ``tms`` at the top) low in capture, so the
generator sees port B's enable held at 0 and stops before it writes a pattern for any SRAM.
With ``pix_valid`` held high, in a trial that was not committed, the generator wrote 82
patterns with 5,968 read bits compared, but the data of the reads at 0x40, 0x80 and 0xff,
48 bits each over both rounds, reach no scan flop in the next capture. Port B's address is
now the pixel input's column, which also steers the logic behind the read data. The check is kept as it is and listed in ``signoff/pending``. A registered
read address and enable in the row buffer, or a schedule of its own for that port, would
close it. Sign-off and the stuck-at patterns, which treat the SRAMs as black boxes, pass.

.. list-table:: Release 1.7 against release 1.6
   :header-rows: 1

   * - figure
     - guard band or limit
     - release 1.6
     - release 1.7
   * - lane setup / hold (ns)
     - +0.35 / +0.10
     - +0.994 / +0.146
     - +0.778 / +0.133
   * - top setup / hold (ns)
     - +0.35 / +0.10
     - +0.509 / +0.135
     - +0.440 / +0.141
   * - flat setup / hold (ns)
     - +0.35 / +0.05
     - +0.414 / +0.067
     - +0.435 / +0.059
   * - ``scan_en`` in shift and capture, top / lane (ns)
     - 0
     - not timed (-5.347 / +4.202 with the new constraints)
     - +3.692 / +2.075
   * - insertion, spread, timer skew (ns)
     - 5.1, 0.6, 0.6
     - 4.768, 0.335, 0.522
     - 4.711, 0.319, 0.489
   * - hold cells lane / top
     - 8% / 10%
     - 2.82% / 4.75%
     - 2.99% / 5.14%
   * - scan wiring lane / top
     - 5%
     - 4.39% / 4.31%
     - 4.46% / 4.07%
   * - ATPG coverage lane / top
     - 99.6%
     - 99.67% / 99.66%
     - 99.62% / 99.61%
   * - IR lane / top / added
     - 0.6% / 1.0% / 2%
     - 0.049% / 0.683% / 0.732%
     - 0.044% / 0.675% / 0.706%
   * - lane die (um), start utilization
     - 1.500 to 1.532 mm2, 53%
     - 997.44 x 1,496.16, 53.85%
     - 1,006.08 x 1,509.12, 53.00%
   * - placed cells lane / top / block
     - about 80,000 block
     - 21,811 / 11,644 / 98,888
     - 22,288 / 12,548 / 101,700
   * - lane / top cell area (um2)
     -
     - 430,782 / 223,661
     - 438,865 / 240,348
   * - mutants lane / top, all and control
     - 85% / 70%
     - 93.3% 95% / 100% 95%
     - 90% 100% / 100% 95%
   * - coverage lane / top, lines and branches
     - 90%
     - 100 98.6% / 100 99.3%
     - 100 98.9% / 100 99.2%
   * - power BIST / rendering, block (mW)
     -
     - 155.2 / 151.8
     - 156.9 / 153.4
   * - SRAM port patterns
     - every address and data bit
     - 82 patterns a level
     - none (FAIL)

The lane's setup fell from +0.994 to +0.778 ns and the top's from +0.509 to +0.440 ns, both
above the guard band. The top gained 1,900 placed cells, most of them in ``error_frames``
(897 cells at synthesis) and the hold cells behind the ports. Lane survivors 19 and 23 are
release 1.6's. Lane survivor 26 is the drain's answered-row check stuck at 0: with rows past
the 2,048th adding nothing, no stream within the interface note reaches that check, so it has
no test. Top survivor 104 (control) is release 1.6's.

Not run
-------

- ``make sram-ports`` failed (above).
- The kit's stricter antenna deck, metal fill and the density rules, and at-speed patterns.
- ``make bench-far`` was run once on the mended top before the lane's mends, and passed in
  23,276,403 cycles; it was not run on the final RTL. ``make bench-group-skew`` and
  ``make bench-ready-half`` passed on this RTL in a working tree (run record Bench runs for
  group skew and half-rate ready), outside the clean run. The listed misses
  (``make bench-slots``, ``bench-in-frame``, ``bench-mid-row``, ``bench-half-frame``) fail
  with slot full as before, run in the working tree.
- The builds of earlier releases were not run: they reproduce their releases at eb4bfce only.
- The model's tests ran under pytest in a scratch environment (70 passed); pytest is not a
  package of the project's environment.
