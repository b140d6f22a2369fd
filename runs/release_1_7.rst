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

FIGURES

Not run
-------

NOTRUN
