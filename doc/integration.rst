Carabid-PR integration notes
============================

Carabid-PR is delivered as one hard block, ``carabid``, that contains four copies of the
hardened lane ``carabid_lane``. The chip sees only the top's ports. This note lists what the
chip integrator needs beyond the port specification in the interface note.

Views
-----

``make handoff`` builds the hand-off views of both levels under ``build/handoff/`` from the
routed layouts, and ``make handoff-check`` reads each of them with the tool that will use it.

.. list-table::
   :header-rows: 1

   * - view
     - files, for LEVEL = ``carabid_lane`` and ``carabid``
   * - GDS, with the kit's cells and SRAMs merged in
     - ``LEVEL.gds``
   * - routed database of the router, and the same layout as DEF for other tools
     - ``LEVEL.odb``, ``LEVEL.def``
   * - LEF abstract
     - ``LEVEL.lef``
   * - Liberty, slow, typical and fast
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
   * - netlist, without supply pins and filler cells
     - ``LEVEL.v``
   * - parasitics, slow, typical and fast
     - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
   * - constraints, one file a mode
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``LEVEL_capture.sdc``, ``LEVEL_bist.sdc``

The corners are slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast (1.32 V, -40 C, with
the SRAMs' fast views at -55 C). Each Liberty view is written in a session that loads its
corner alone, from the constraints without port driving cells, so that the clock port's driver
is not counted into every arc. The top's views take the parasitics of their own corner. The
lane's views are the ones that the top's layout and sign-off read, and they are written from
the nominal extraction of the lane's final stage at every corner.

Parasitics
~~~~~~~~~~

The kit calibrates one set of extraction rules (``IHP_rcx_patterns.rules`` in its OpenRCX
folder), a file with a single model. The router therefore extracts each level once with it,
and the three files are made from that extraction:

- ``LEVEL_typ.spef`` is the extraction itself, with the via resistances of the kit's
  technology LEF (22 ohm a contact, 20 ohm a cut on Via1 to Via4, 4 ohm on TopVia1 and 2.2 ohm
  on TopVia2). The layout stages leave the platform's estimate in the database, a tenth of
  these values from Via1 to TopVia2, so the extraction session sets the kit's values first.
- ``LEVEL_slow.spef`` and ``LEVEL_fast.spef`` are the typical file with every capacitance,
  to ground and coupling alike, multiplied by 1.12 and 0.88. Resistance is not scaled.

The kit also has minimum, nominal and maximum rules generated with open tools and not
calibrated. On the lane they give about 2.6 times the capacitance of the calibrated rules, so
they cannot serve as corners by themselves. Their maximum and minimum lie 11.5% above and
11.6% below their own nominal, and the factors 1.12 and 0.88 carry that spread over to the
calibrated rules. Sign-off scales its corners the same way, and its own extraction of the lane
gives 3% less capacitance than the router's.

Constraints
~~~~~~~~~~~

The constraints of each level choose their mode from ``SIGNOFF_MODE``. For the hand-off the
router reads them in one session a mode, on the routed database with the libraries and
parasitics of all three corners, and writes them back with ``write_sdc``. Each file then holds
the mode's clocks, its case values (``test_mode`` in every mode, ``scan_en`` at 0 in func and
bist), the port delays and the
exceptions as plain SDC and needs no environment variable. The port delays count from the
register that lies nearest the mean clock arrival at every corner (``-reference_pin``), so
they apply to the level's own netlist. The writer names the slow library in each
``set_driving_cell``, and that name is taken out so that the file reads at every corner.

Checking the views
~~~~~~~~~~~~~~~~~~

``make handoff-check`` prints one verdict line, and its results are kept in
``build/handoff/check/``. It passes when every view is present and:

- the timer reads each level's netlist at each corner with that corner's SPEF and finds
  parasitics on every driver, and reads each mode's SDC without a warning and with
  those case values. The top is read with the lane's LEF and
  Liberty of the same corner. Each session records its worst setup and hold slack, which the
  check does not judge;
- the router finds the same signal pins, with the same directions, in the database, the LEF
  and the three Liberty views of each level, and the LEF has the size of the die;
- KLayout opens each GDS with the level as its only top cell, at the size of the DEF's die,
  with every master that the DEF places drawn;
- the scan shift testbench shifts a pattern through every chain of the handed-off netlists.

``make test-handoff-check`` runs the check on two faulty copies of the hand-off, one whose
lane SPEF at the typical corner lacks one driven net and one without the top's ``bist``
constraints, and passes only when the check fails on both.

Placement and pins
------------------

Pins follow the edges of the interface note. The north edge holds ``clk``, ``test_clk`` and
``rst_n`` near its centre, where the root clock multiplexer and the reset synchronizer are
placed. The four pixel groups enter on the south edge, each under its own lane, and the
deserializers should sit directly below them, because the pixel inputs have only 3.5 ns of
input delay budget left for the chip. The parameter stream, the TAP and the scan inputs are on
the west edge; the output stream and the scan outputs are on the east edge. The notes *Pin
order of carabid* and *Pin order of carabid_lane* give every pin with its edge, order, layer
and position, and ``make pin-tables`` writes them from each level's final DEF. The order of the
scan pins follows the chain plan in `Scan chains`_.

Every pixel input is buffered right at its pin, inside the block. The lanes stand on a band of
four rows (4 x 3.78 = 15.12 um) above the south edge of the core. Under each lane the two
lowest rows, clear of the lane's 5 um halo, hold the 27 input buffers of its pixel group with
their antenna diodes. The lanes block every layer up to Metal5 over their whole area, so
without the band the buffers could stand only in the strip above the lanes, and each pixel net
would cross a lane twice, about 2.9 mm of wire. With the band each net runs a few microns from
the pin through its buffer into the lane, and the lane keeps almost all of the 4.93 ns that
the pixel inputs have inside the block. The chip reaches the pixel pins from the south only.

Power and fill
--------------

The block routes signals up to TopMetal1. TopMetal2 carries power only, as straps that run
east to west across the whole die and form the block's supply pins. The chip feeds each rail
at five taps on the outermost TopMetal2 strap of that rail at the north and south edges:

.. list-table::
   :header-rows: 1

   * - rail
     - taps on the north edge
     - taps on the south edge
   * - ``VDD``
     - at 0.1, 0.5 and 0.9 of the die's width
     - at 0.3 and 0.7 of the die's width
   * - ``VSS``
     - at 0.3 and 0.7 of the die's width
     - at 0.1, 0.5 and 0.9 of the die's width

The specification limits the static IR drop to 2% per rail at 1.25 times the heaviest
workload, which is 1.6% at the workload itself. The drops of the two levels add, and we give
0.6% (7.2 mV) to a lane, counted from its TopMetal1 supply pins, and 1.0% (12 mV) to the top,
counted from the taps, because the top's grid carries the current of all four lanes. The drop
in the chip's grid up to the taps is outside both shares.

The block's GDS holds no fill on any layer. Filler cells close the rows, but no metal, Activ
or GatPoly fill is drawn, and the density rules were not run at block level. The chip's fill
and density checks must cover the whole area of the block, the SRAMs and the channels between
the lanes included.

Spare cells
-----------

Both levels carry spare cells for metal-only ECOs, in groups of eleven cells with their own
tie cells, spread over the standard-cell area and clear of the SRAMs' pin edges and, at the
top, of the lanes and their channels. Each is fixed in place and dont-touch. Every input is
tied (``RESET_B`` of the flops high, all others low) and every output is open. The spare
flops are sinks of the core clock tree and are on no scan chain, and ATPG counts the spares'
faults as a class of their own. The plan's section Spare cells gives the placement and how an
ECO takes a group. In the names, G is the group and N the cell's place in it.

``carabid_lane``, 29 groups (4,841 um2, 1.13% of the routed cell area), in each of the four
lanes:

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - name pattern
   * - ``sg13g2_nand2_1``
     - 58
     - ``spare_G_nand2_1_N``
   * - ``sg13g2_nor2_1``
     - 58
     - ``spare_G_nor2_1_N``
   * - ``sg13g2_inv_1``
     - 58
     - ``spare_G_inv_1_N``
   * - ``sg13g2_a21oi_1``
     - 29
     - ``spare_G_a21oi_1_N``
   * - ``sg13g2_o21ai_1``
     - 29
     - ``spare_G_o21ai_1_N``
   * - ``sg13g2_mux2_1``
     - 29
     - ``spare_G_mux2_1_N``
   * - ``sg13g2_dfrbp_1``
     - 29
     - ``spare_G_dfrbp_1_N``
   * - ``sg13g2_buf_2``
     - 29
     - ``spare_G_buf_2_N``
   * - ``sg13g2_tielo``
     - 87
     - ``spare_G_tielo_K``, net ``spare_G_tieK``
   * - ``sg13g2_tiehi``
     - 29
     - ``spare_G_tiehi_K``, net ``spare_G_tieK``

``carabid``, 16 groups (2,671 um2, 1.20% of the routed cell area), in the strip
above the lanes:

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - name pattern
   * - ``sg13g2_nand2_1``
     - 32
     - ``spare_G_nand2_1_N``
   * - ``sg13g2_nor2_1``
     - 32
     - ``spare_G_nor2_1_N``
   * - ``sg13g2_inv_1``
     - 32
     - ``spare_G_inv_1_N``
   * - ``sg13g2_a21oi_1``
     - 16
     - ``spare_G_a21oi_1_N``
   * - ``sg13g2_o21ai_1``
     - 16
     - ``spare_G_o21ai_1_N``
   * - ``sg13g2_mux2_1``
     - 16
     - ``spare_G_mux2_1_N``
   * - ``sg13g2_dfrbp_1``
     - 16
     - ``spare_G_dfrbp_1_N``
   * - ``sg13g2_buf_2``
     - 16
     - ``spare_G_buf_2_N``
   * - ``sg13g2_tielo``
     - 48
     - ``spare_G_tielo_K``, net ``spare_G_tieK``
   * - ``sg13g2_tiehi``
     - 16
     - ``spare_G_tiehi_K``, net ``spare_G_tieK``

``make spare-check`` finds every spare cell of the spares stage in each level's final
database at its place, fixed, dont-touch and on its own tie nets.

Clocks and resets
-----------------

The port budgets count from the mean clock arrival at the block's registers, so the depth
estimator and the frame writer must be balanced against that arrival rather than against the
``clk`` pin. At the slow corner the top's tree reaches the lanes' clock pins at 2.2 ns and
the lanes' registers 2.2 ns later, and it balances the top's own registers to the same 4.4 ns,
so every register behind a port is clocked about 4.4 ns after the pin. No flop or SRAM is
reached later than the specification's 5.1 ns.
Each Liberty view of the top gives the insertion of ``clk`` at its corner as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, which the chip's clock tree should
take as the pin's insertion delay. ``test_clk`` (50 MHz) replaces ``clk`` through the root
multiplexer while ``test_mode`` is 1. ``tck`` is asynchronous to both.

``rst_n`` may be asserted at any time and must be held for at least four ``clk`` cycles, and
``trst_n`` for at least two ``tck`` cycles. ``rst_n`` is released through a synchronizer
inside the block. In test mode it bypasses that synchronizer, so the tester must change it
only while ``test_clk`` is stopped. ``trst_n`` acts on the TAP flops directly, so its release
must meet the TAP's input budget against the rising edge of ``tck``, as ``tms`` does, and the
controller follows ``tms`` from the first rising edge after it. After a core reset the block discards parameter words up to the
first ``param_tlast``, so the parameter source restarts with a filler word that has
``param_tlast`` set, then frame 0.

Pixel streams
-------------

The sensor side must keep every sensor row at least 210 cycles long from one ``pixK_sol``
to the next, or 114 cycles while every depth code is at most 64, for exact frames. A row that
ends before its beat 255 must deliver every beat that a sample computed on it reads, whatever
the sample's focus weight, and last at least 32 cycles after the last of them. Samples
computed on the next row read it again from the row buffer, and only those of focus weight 0
may read beats that it never delivered (interface note, Pixel streams). Full rows of 256 beats
meet this. A camera can still cut rows, for example when a readout restarts, a frame starts in
the middle of a row or a deserializer loses lock. The block flags each frame that such a row
can damage on ``out_tuser[1]`` and in the job-drop or record-missing sticky bits, and its
output is exact and unflagged again from the first frame that starts after the last short row,
or from the frame after that when the short row lay in the last lenslet row before a frame
start. No reset, BIST run or TAP access is needed.

The record stream needs nothing new for short rows. Every lenslet-row start of the pixel
streams, in a skipped row or not, takes one record block, so dispatch's numbering stays on
the output frames while each frame has 2048 rows. A frame cut short still shifts that
numbering, as before, and so does a frame longer than 2048 rows, whose surplus rows take
their blocks but add nothing to the image. The record blocks must then follow the dispatch
order (interface note, Parameter stream). The error flags do not shift with it: the top finds
the frame that renders each row on pixel stream 0, so an underrun, a bad record, a malformed
packet or a late block flags that frame (interface note, Errors). Pixel stream 0 must
therefore carry the frame and row starts that the other groups carry.

Production test
---------------

Scan: 32 chains, ``scan_in[k]`` to ``scan_out[k]``, each running west to east through the top
and all four lanes. Shift with ``test_mode = 1`` and ``scan_en = 1`` on ``test_clk``; capture
with ``scan_en = 0``. The chains contain lockup latches where they cross clock branches, and
the last cell before each ``scan_out`` is a flop, so ``scan_out`` changes after the rising edge
of ``test_clk``. The SRAMs' functional ports are disabled only while ``scan_en`` is 1, and
BIST is held off in test mode. ``scan_in`` and ``scan_en`` must settle within 8 ns (40% of the
``test_clk`` period) of the rising edge before the one they serve, which shift and capture
time up to every scan flop, clock gate and SRAM enable (constraints note, Scan enable). The
pattern testbenches below apply them at the falling edge, which has no delay in simulation.

Memory test: March C- on all 14 SRAMs through the TAP, at 115 MHz on ``clk`` with
``test_mode = 0``. The register map, the steps of a run, its length, the order of the fail
bits and what a run overwrites are given in the interface note, section Test access port. The
block restarts as after a core reset, so the parameter source starts again at frame 0.

SRAM functional ports
~~~~~~~~~~~~~~~~~~~~~

BIST reaches the SRAMs through their BIST pins, so the functional address, data and enable
pins and the paths from the read data into the logic are tested by capture patterns of their
own. Each pattern is one scan load, one capture pulse of ``test_clk`` with ``scan_en`` low and
one unload. The macros keep their contents and their read data through the shifts, because
their ``MEN`` is held low while ``scan_en`` is 1. A read in one pattern is therefore captured
into scan flops in the capture cycle of the next, and the patterns must be applied in order,
with no BIST run or functional clock between them.

Each memory is tested in two rounds. The first writes every test address with its own word and
then reads all of them back, and the second does the same with the words complemented. The
test addresses are all zeros, walking ones, all ones and walking zeros (20 on the 512-word
banks, 18 on the 256-word macros), so a stuck or open address bit makes two of them share a
word. The words are the counting patterns and their complements, all zeros, all ones and then
random words, so that every data bit is written and read as 0 and 1 and every two data bits
differ in some word. Beyond that:

- Reads are set up with the data inputs at the complement of the stored word, so that a
  stuck-high ``WEN`` changes the read data.
- Writes are made with ``REN`` low, and the read data are captured after the first write of
  the second round, where they must not change.
- Every port has one idle cycle (``MEN`` low) after the first read of the second round. It is
  set up with an access that a stuck-high ``MEN`` would make visible in the read data or in a
  word still to be read.
- A port without an access of its own may not write a word that is still to be read, unless
  it rewrites it with the same data.
- The row buffer's port B reads as the pixel input takes a beat: its ``MEN`` follows
  ``pix_valid`` and its address ``pix_sol``, ``pix_sof`` and the beat count. The patterns
  therefore drive those three inputs of each pixel stream in the capture cycle.
- The row buffer's read data reach scan flops, in the pixel history, only while port A writes
  the newest beat, and port B's next read sits one address above that beat. Each row buffer
  read is therefore followed by a cycle in which port B is idle and port A writes a word that
  is not still to be read, while the read data are captured.

At the top the patterns test all 14 macros at once through the top's chains, and at the lane
the lane's three macros through its own chains. The top's patterns are the production set:
110 patterns with 27,081 read data bits compared in 63,935 ``test_clk`` cycles; the lane's
are 110 patterns with 6,113 bits in 33,854 cycles (clean run of commit 5f7dbac, release 1.8).

.. list-table::
   :header-rows: 1

   * - macro
     - ``ADDR`` bits at 0 and 1
     - ``DIN`` bits at 0 and 1
     - ``DOUT`` bits captured at 0 and 1
     - enables at 0 and 1
   * - accumulator banks, 512 x 64
     - 9 of 9
     - 64 of 64
     - 64 of 64
     - ``MEN``, ``WEN``, ``REN``
   * - row buffer port A, 256 x 32
     - 8 of 8
     - 24 of 32
     - not read
     - ``MEN``
   * - row buffer port B
     - 8 of 8
     - not written
     - 24 of 32
     - ``MEN``
   * - parameter buffer, 256 x 32
     - 8 of 8
     - 23 of 32
     - 23 of 32
     - ``MEN``, ``WEN``, ``REN``
   * - output buffer, 256 x 48
     - 8 of 8
     - 48 of 48
     - 48 of 48
     - ``MEN``, ``WEN``, ``REN``

The pins that the table leaves out are tied in the netlist. They are the row buffer's
``A_DIN[31:24]``, ``A_WEN``, ``A_REN``, ``B_WEN``, ``B_REN`` and ``B_DIN``, and the parameter
buffer's ``A_DIN[31:23]``. Their read data columns and the row buffer's ``A_DOUT`` reach only
the BIST collars, which BIST itself tests through the same ``DOUT`` pins. A stuck-high
``A_REN`` on the row buffer changes only ``A_DOUT`` and is not visible outside BIST.

The generator is ``tests/sram_ports/generate.py``. It reads a level's final netlist and its
chain report, traces every chain through the netlist and stops if the trace and the report
differ. It then finds, with a SAT solver (python-sat), which loaded values give each access at
the SRAM pins and which scan flops capture each read data bit, and it simulates every capture
cycle in three values, as the kit's SRAM model behaves, to obtain the expected unload. The
driven inputs, ``pix_valid``, ``pix_sol`` and ``pix_sof`` of the lane and ``pixK_valid``,
``pixK_sol`` and ``pixK_sof`` of each stream at the top, take a value of each pattern's own in
the capture cycle and are low in shift. The level's other inputs are held as in the
testbenches, all low except ``rst_n`` and, at the top, ``tms`` (the TAP is held in reset by
``trst_n``). In the chip the tester must drive the twelve pixel inputs and hold the others the
same way while the patterns run, or the patterns must be generated again for the values that
the chip gives them. A macro whose ports cannot meet a requirement is named untested in the
generator's log and summary; the patterns of the other macros are still written and run, and
the check fails.

``make sram-ports`` runs both levels (``sram-ports-lane``, ``sram-ports-top``) on the final
netlists with the kit's cell and SRAM models. The patterns are written to
``build/tests/sram_ports/LEVEL/``:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``vectors.txt``
     - one line a ``test_clk`` cycle, with shift (1) or capture (0), then ``scan_in``, the
       expected ``scan_out``, the compare mask and the driven inputs, 32 bits each in
       hexadecimal
   * - ``inputs.txt``
     - the names of the driven inputs, bit 0 of that column first
   * - ``labels.txt``
     - for each compared bit, the macro pin, the access and the scan flop that holds it
   * - ``summary.txt``
     - per port, the accesses and the pins seen at 0 and 1, and what could not be set up

``scan_out`` is compared and the next ``scan_in``, ``scan_en`` and driven inputs are applied at
the falling edge of ``test_clk``. ``make test-sram-ports`` runs the same patterns on a lane
with ``A_ADDR[8]`` of bank 0 tied low, on a lane with ``B_ADDR[7]`` of the row buffer tied
low and on a top with ``A_DIN[17]`` of the output buffer tied high, and each must fail. It
also generates the lane's patterns with the pixel inputs held low, where port B never reads:
the generator must name the row buffer alone untested, and its patterns for the two banks
must pass.

The patterns are checked at the logic level only, with the kit's functional SRAM models and
cells without delays. The timing of the capture cycle is that of the capture mode in sign-off,
which times the pixel inputs from their ports with the pixel streams' input budget.

Logic ATPG
~~~~~~~~~~

Stuck-at patterns for the logic are generated from each level's final netlist by the
project's own fault simulator and python-sat, ``tests/atpg/atpg.py``. The top's patterns,
generated on the top with its four lanes expanded, are the production set, and the lane's
serve a lane tested alone. Each pattern is one scan load, one capture pulse of ``test_clk``
with ``scan_en`` low and one unload, as for the SRAM port patterns, but the logic patterns
may run in any order. The inputs are held as for the SRAM port patterns, with the pixel
inputs low in capture too, and ``clk`` and ``tck`` may run.

The SRAMs are black boxes in the model, so a captured bit that depends on read data is not
compared. The TAP is held in reset by ``trst_n`` and is not tested. Every lockup latch is
taken as open before the capture edge, and a flop behind a clock gate captures only when the
gate's enable is 1. The run record Logic ATPG on both levels gives the whole model, the
fault classes and what the patterns do not cover. The figures below come from the clean
checkout of commit 5f7dbac (release 1.8, whose layouts are release 1.7's).

.. list-table::
   :header-rows: 1

   * - level
     - faults (collapsed)
     - by a pattern
     - by the flush
     - untestable
     - on spare cells
     - coverage
     - fault coverage
     - patterns
   * - lane
     - 162,322 (119,404)
     - 118,965
     - 28,285
     - 12,881
     - 1,624
     - 99.62%
     - 90.71%
     - 610
   * - top
     - 735,610 (534,849)
     - 537,624
     - 129,309
     - 58,647
     - 7,448
     - 99.61%
     - 90.66%
     - 1,088

Faults found by the flush are those that the scan shift check shows, on the shift path, its
clocks and its enables. Coverage counts them as detected and leaves out the untestable
faults and those on spare cells, and fault coverage is over all faults. The spare cells'
faults (1,624 in a lane, 7,448 at the top with its lanes) are reported as a class of their
own. No fault was aborted. The lockup latches' ``GATE_N`` stuck at 0 is not modelled and
counts as not detected.

``make atpg`` generates both levels (``atpg-lane``, ``atpg-top``) and runs 64 patterns of
each, spread over the set, through the chains of the same netlist in the simulator, which
must capture every expected bit. It prints the figures and fails if a run cannot complete or
the simulator disagrees. ``make test-atpg`` runs the lane's patterns on a netlist with one
NAND made an AND, on a pattern file with one expected bit flipped and on a pattern file cut
short, and each must fail. The results are written to ``build/tests/atpg/LEVEL/``. Beside
the patterns, ``faults.txt`` gives every fault's outcome and the first pattern that detects
it, ``summary.txt`` the classes and ``cells.txt`` the flop at each chain position.

``patterns.txt`` is text, one item a line:

.. list-table::
   :header-rows: 1

   * - line
     - meaning
   * - ``design NAME``, ``chains 32``, ``chain K LENGTH``
     - the level and the flops of each chain
   * - ``test-clock NAME``, ``clock NAME``
     - the clock that shifts and captures on its rising edge, and the other clocks
   * - ``scan-enable NAME``
     - high in the shift cycles, low in the capture cycle
   * - ``input NAME VALUE``
     - an input held at the value (hexadecimal) throughout
   * - ``pattern N``
     - starts pattern N
   * - ``load K BITS``
     - the bits applied at ``scan_in[K]``, first bit first, in the last LENGTH cycles of the
       load
   * - ``expect K BITS``
     - the bits that ``scan_out[K]`` shows in the first LENGTH cycles of the unload, first
       bit first, ``x`` where the value is not known
   * - ``end``
     - closes the file

The loads and expects hold the inversions between the pins and the flops.

Scan chains
-----------


The chip drives 32 scan chains. Chain k enters at ``scan_in[k]`` on the west edge and leaves
at ``scan_out[k]`` on the east edge, and shifts on the rising edge of ``test_clk`` with
``test_mode`` and ``scan_en`` high. The chains hold from 566 to 575 flops each, within 2% of
each other, and the last cell before every ``scan_out`` is a flop (chain check of the clean
run of commit 5f7dbac).

Inside a lane the 32 segments differ in length by plan. Eight long segments take the flops
south of the banks and the other 24 cross the north band, so a lane's segments hold from 66
to 304 flops. Each chain takes exactly one long segment across the four lanes and
a short one in the others. The top joins lane i's ``scan_out[j]`` to lane i+1's
``scan_in[j']`` in the order that its plan gives, and places each chain's own top flops
between the pins of one lane boundary. The order of every chain is written by the layout
to ``reports/chains.txt`` of each level: the lane's lists each segment's cells, and the
top's lists each chain's pieces and, on a line ``chain k segments``, the segment that it
takes in each lane.

A lockup latch (``sg13g2_dllrq_1``) follows every lane segment and goes in front of every
lane input, and one stands between scan cells on different clock-gate branches. A test of
a lane alone shifts through its longest segment, about 2.3 times the cycles of balanced
segments. Production test should shift the whole chains at the top.
