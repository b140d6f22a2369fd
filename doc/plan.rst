Carabid-PR plan
===============

Carabid-PR renders the focused-plenoptic image of a multi-focus inspection camera. The
sensor has 2048 x 2048 pixels of 12 bits behind a rectangular grid of 64 x 64 lenslets on a
32-pixel pitch, in three focal types. For every lenslet the block takes a calibrated center
offset, a virtual depth v between 2 and 6 and the lens type. It samples a flipped patch of
32/v sensor pixels and spreads it, with a two-pixel feather border, over 12 x 12 pixels of a
512 x 512 output image on an 8-pixel pitch. Overlapping patches are blended by weight and
normalized.

We build it in IHP SG13G2 at 115 MHz (8.695 ns) as one top level, ``carabid``, with four
copies of one hardened partition, ``carabid_lane``. The sensor reads out as four groups of
512 columns, one per lane, each a 24-bit stream of two pixels a cycle with no backpressure.
A frame therefore takes 524,288 cycles, and frames may follow each other with no blanking.
The lanes sample and accumulate. The top loads lenslet records and configuration from a
32-bit AXI4-Stream, merges the seams between the lanes, normalizes, and sends 512-pixel rows
on a second 32-bit AXI4-Stream. Ports, packets, errors, resets and registers are specified
in the Carabid-PR interface note, and this plan does not repeat them.

The estimates are 17,000 cells in a lane, 12,000 at the top and 29,000 unique, with 14 SRAM
macros. The reference model (``model/carabid_model.py``) implements the Arithmetic section
below and the parameter rules of the interface note, and the testbench checks the design
against it.

Geometry
--------

Lenslet (i, j) has column index i and row index j, both 0 to 63, and its nominal center at
sensor pixel (32i + 16, 32j + 16). Its record gives the offset (dx, dy) in 1/16 pixel, the
depth code d = 16v (32 to 96) and the lens type t (0 to 2).

Output pixel kx of a lenslet samples the sensor at x = 16 + dx/16 + (5.5 - kx) * 4/v within
the lenslet's own 32 x 32 cell, and likewise in y with ky. The sign of (5.5 - kx) makes the
patch flipped. The pixel lands on output column X = 8i - 2 + kx and row Y = 8j - 2 + ky, so
a patch overlaps each neighbour by four pixels and every output pixel takes at most four
contributions, two lenslets in x times two in y.

Lane K holds lenslets i = 16K to 16K + 15 and sensor columns 512K to 512K + 511. It keeps
132 output columns, its 128 plus two on either side for the feather. Samples with Y outside
0 to 511 are never generated. Columns -2, -1, 512 and 513 are generated into the outer words
of lanes 0 and 3 and discarded by the merger.

Arithmetic
----------

Model, RTL and testbench must agree to the bit. Positions are in 1/2048 pixel, relative to
the lenslet's own cell. Shifts are arithmetic and divisions round toward zero.

Record dispatch looks up the step 4/v (unsigned, 10 fraction bits) and the focus weight::

    step  = (65536 + d div 2) div d             d = 32 gives 2048, d = 96 gives 683
    bin   = min(7, (d - 32) div 8)
    focus = table[t][bin]                       8 bits

A record that the interface note declares invalid is replaced by the nominal record before
these look-ups.

Sample positions, for kx and ky from 0 to 11::

    PX = 2 * (16384 + 64 * dx) + (11 - 2 * kx) * step
    PY = 2 * (16384 + 64 * dy) + (11 - 2 * ky) * step
    xi = PX >> 11        fx = (PX >> 7) & 15
    yi = PY >> 11        fy = (PY >> 7) & 15

The sample reads the sensor pixels p at rows 32j + yi and 32j + yi + 1 and columns
32i + xi and 32i + xi + 1::

    h0 = p[yi][xi] * (16 - fx) + p[yi][xi + 1] * fx
    h1 = p[yi + 1][xi] * (16 - fx) + p[yi + 1][xi + 1] * fx
    s  = (h0 * (16 - fy) + h1 * fy + 128) >> 8                  12 bits

The weight combines the fixed feather with the focus, and the contribution is its product
with the sample::

    F  = 64, 192, 256, 256, 256, 256, 256, 256, 256, 256, 192, 64     indexed by kx or ky
    w  = (F[kx] * F[ky] * focus + 32768) >> 16                         8 bits
    c  = s * w                                                         20 bits

Every accumulator pixel holds a 22-bit weighted sum S and a 10-bit weight sum W, each the
plain sum of its contributions. With at most four contributions per pixel neither can
overflow, because 4 * 4095 * 255 < 2^22 and 4 * 255 < 2^10. The bound holds only if every
word starts at zero, which the zero sweep ensures.

Lane column c = X - 128K + 2 = 8 * (i - 16K) + kx is held in lane word c >> 1, bank
(c >> 1) & 1, the even column in bits 31:0 and the odd one in bits 63:32. Output word g
(columns 2g and 2g + 1) is lane K's word g - 64K + 1. At each seam (K = 1 to 3) output words
64K - 1 and 64K are the field-wise sums of lane K - 1's words 64 and 65 with lane K's words
0 and 1. The top normalizes every pixel to 12 bits::

    pixel = 0                          if W = 0
    pixel = (S + (W >> 1)) div W       otherwise

Neighbourhood bound. The offset field is 7-bit signed, so dx and dy lie between -4 and
+3 15/16 pixels. At v = 2, the widest patch, a position lies between 16 - 4 - 5.5 * 2 = 1
and 16 + 3 15/16 + 11 = 30 15/16 pixels, so xi and yi lie between 1 and 30 and every 2 x 2
neighbourhood stays inside the lenslet's own cell. The lane therefore never needs pixels
of another lane or of another lenslet row.

Lane
----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - unit
     - job
   * - pixel input
     - registers the stream and its valid, line-start and frame-start flags, counts beats
       and rows
   * - row buffer
     - ``u_rowbuf`` holds the previous sensor row. Port B reads pair b of the previous row
       in the cycle that the pixel input takes beat b, and port A writes the beat a cycle
       later, so pair 0 is read at every row start, however early the row before ended.
   * - pixel history
     - the last 16 beats of the current and the previous row (about 770 flops)
   * - record store
     - the 16 records of the current lenslet row and of the next
   * - patch generator
     - per lenslet, the positions, fractions, weights and word address of each word job,
       at most one job a cycle
   * - samplers
     - ``SAMPLERS`` bilinear samplers (planned at 2) that read their neighbourhoods from the
       pixel history
   * - accumulator
     - ``u_bank0`` and ``u_bank1`` with their read-modify-write pipelines, the row-slot
       table, the drain and the zero sweep
   * - BIST engine
     - March C- on the lane's three macros, with a compare collar beside each
   * - lane control
     - frame and row state, per-frame and sticky errors

A sample (kx, ky) is computed while sensor row 32j + yi + 1 streams in, once the beat that
holds column 32i + xi + 1 has arrived. Row 32j + yi comes from the row buffer. A word job
covers the two samples of one accumulator word (kx = 2w and 2w + 1) in one sample row. It
carries no pixel data, because the samplers fetch the neighbourhoods from the pixel history.
Within a lenslet and sensor row the generator emits the word pairs (5, 4), (3, 2) and (1, 0)
in that order, each for the sample row of larger ky first, then for the second sample row
where one falls on the same sensor row. Word w is ready when the beat of its kx = 2w sample
has arrived, since that sample has the larger x of the pair.

Accumulator
~~~~~~~~~~~

A lane row has 66 words. Words alternate banks by word parity, so consecutive words of a
patch row go to alternate banks. Each bank keeps 15 row slots of 33 words (495 of its 512
words), and a slot's tag holds the output row and the frame's parity. A bank reads at edge
t, registers ``A_DOUT`` at t + 1 with no logic in front (the macro's clock-to-output is 6.3
to 6.7 ns at the slow corner), registers the sum at t + 2 and writes at t + 3. Reads take
even edges and writes odd ones, so each bank does one update every two cycles and the two
banks together one word, two samples, a cycle. An update whose word is still in flight
takes the sum from the write register. That forward path also gives zero to the first
update of a slot that the drain has just cleared. The drain is a read-and-clear through the
same pipeline, and updates go before it.

After every core reset release and every BIST end both banks write zeros to all 512 words,
which takes about 520 cycles. The banks hold random data at power-up and partial sums after
a core reset or an aborted BIST, and one stale weight sum near 1,023 would wrap the 10-bit
field.

Sample rate
~~~~~~~~~~~

A lenslet spans 16 beats of a sensor row. Sample rows are 4/v pixels apart, so up to v = 4
at most one of a lenslet's sample rows falls on a sensor row, and above v = 4 at most two.
Each sample row is six word jobs. A lenslet thus needs at most 6 word jobs per 16 cycles up
to v = 4 and at most 12 above it.

.. list-table::
   :header-rows: 1

   * - stage
     - word jobs per 16 cycles
   * - patch generator
     - 16
   * - samplers (one sample a cycle each)
     - 8 x ``SAMPLERS``
   * - accumulator (two banks, one update per two cycles each)
     - 16

The sustained depth range is the one whose demand stays within the smallest of these. With
``SAMPLERS`` = 2 (or 3) the limit is 16, above the 12 needed at v = 6, so the lane sustains
v from 2 to 6. With ``SAMPLERS`` = 1 the limit is 8, which covers the 6 needed up to v = 4
but not the 12 above it, so the range is v from 2 to 4 (depth code 32 to 64).

Jobs arrive in bursts. At v = 6 a lenslet's 12 jobs become ready within about four beats,
because its samples span 11 * 4/6 = 7.3 pixels, so the generator falls up to eight beats
behind and catches up before the next lenslet. With one sampler at v = 4 the six jobs take
12 cycles. Both lags stay inside the 16-beat pixel history. A job that cannot be queued is
dropped and sets the job-drop error, because the stream cannot be stalled.

We keep ``SAMPLERS`` at 2, the smallest count that sustains every depth at two pixels a
cycle. The specification's Function section accepts one to three after trial synthesis.
``make trial-samplers`` synthesizes the lane with each, under the settings of its own
synthesis.

.. list-table::
   :header-rows: 1

   * - ``SAMPLERS``
     - cells
     - cell area (um2)
     - slack estimate (ns)
     - word jobs per 16 cycles
     - depths at full rate
   * - 1
     - 13,456
     - 280,824
     - +0.066
     - 8
     - 2 to 4
   * - 2
     - 15,896
     - 307,774
     - +0.090
     - 16
     - 2 to 6
   * - 3
     - 15,896
     - 307,774
     - +0.090
     - 16
     - 2 to 6

One sampler saves 2,440 cells, 15% of the lane and nearly all of them in ``u_sampler``
(3,239 against 5,680), but gives up depths above 4. A third sampler cannot raise the rate,
because the generator and the accumulator stay at 16 jobs per 16 cycles. The update path
takes exactly two samples a cycle, so synthesis removes the third sampler and its history
port as unread, and the netlist at 3 is the one at 2. Judged by the step from one to two, a
third sampler that did work would cost about 2,400 more cells for no gain in depth. The
slack estimate is synthesis' own, with buffers and wires estimated for the layout. The
netlist at 2 is the lane's own netlist.

Row slots
~~~~~~~~~

Output rows 8j + 6 to 8j + 9 (ky = 8 to 11 of lenslet row j) also take contributions from
lenslet row j + 1. Because the patch is flipped, a lenslet row produces its new rows
(ky = 11 down to 4) first and its rows in common with the row above (ky = 3 to 0) last.
When lenslet row j ends, eight rows are complete and wait for the drain and four are
partial, 12 slots in all. Lenslet row j + 1 can therefore open three new rows before the
drain must have freed one.

The worst case is v = 2 with dy = +3 15/16 in row j and dy = -4 in row j + 1. Row j then
samples until its last sensor row, 32j + 31, and the fourth new row of j + 1 opens at sensor
row 32j + 40, eight sensor rows (2,048 cycles) after row j ends. Draining one row takes four
lanes of 66 words, about 300 cycles when the output stream takes every beat. A lenslet
row's eight rows need 528 drain reads per lane in 8,192 cycles. Even at v = 6 the updates
leave a quarter of the bank cycles free while a lenslet row samples and all of them in the
other sensor rows, so the drain keeps up.

At a frame start the rows of the frame before are still waiting. After a full frame these
are the ten rows 502 to 511, complete when lenslet row 63 ends. A frame cut short after
lenslet row J leaves twelve, rows 8J - 2 to 8J + 9: the eight rows of J and its four partial
rows, which complete only when the next frame starts (interface note, Drain). With N rows
waiting, 15 - N slots are free, and the next frame's lenslet row 0 opens ten new rows
(Y = 9 down to 0, ky = 11 down to 2). New row m (ky = 12 - m) therefore needs the drain's
free number m - 15 + N, from m = 6 after a full frame and from m = 4 after a frame cut
short. With dy = -4, the earliest, row m opens on sensor row floor(12 + (m - 6.5) * 4/v) + 1
of the new frame, 14 cycles after that row's first beat. At v = 4 that is sensor row 6 + m,
one new row per sensor row, and at v = 2 sensor row 2m.

The drain is paced by the merger, which takes one lane at a time. Once a waiting row is
complete, a lane answers in 74 cycles while no update takes its banks: 7 cycles from the
request to the first word, 66 words and one cycle to the next request. A row takes 296
cycles across the four lanes, and lane 3, the last, frees its first waiting row 295 cycles
after the rows complete. Updates go before the drain, and both banks together do one
read-modify-write a cycle, so a lane answer takes about 66 / (1 - J / L) + 8 cycles where J
word jobs fall on each sensor row of L cycles. A row that ends early carries jobs only for
the lenslets whose beats come 32 cycles before its end, lenslets 0 to (L - 32) / 16, with 6v/4
jobs each on average (up to 6 at v <= 4 and 12 above). The waiting rows are taken to
complete at the frame start. The new frame's rows carry no jobs before the first new row
opens, so the drain runs at 296 cycles a row until then and at the loaded period after.

.. list-table::
   :header-rows: 1

   * - row (cycles)
     - v
     - jobs a row
     - loaded row period
     - new row 10 opens
     - lane 3's 5th free, after a full frame
     - lane 3's 7th free, after a frame cut short
   * - 114
     - 2
     - 18
     - 346
     - 2,294
     - 1,687 (+607)
     - 2,378 (-84)
   * - 114
     - 3
     - 27
     - 378
     - 1,952
     - 1,729 (+223)
     - 2,485 (-533)
   * - 114
     - 4
     - 36
     - 418
     - 1,838
     - 1,757 (+81)
     - 2,593 (-755)
   * - 176
     - 4
     - 60
     - 433
     - 2,830
     - 1,591 (+1,239)
     - 2,456 (+374)
   * - 210
     - 6
     - 108
     - 576
     - 3,164
     - 1,477 (+1,687)
     - 2,239 (+925)
   * - 256
     - 6
     - 144
     - 635
     - 3,854
     - 1,477 (+2,377)
     - 2,069 (+1,785)

Cycles count from the new frame's first beat, and the margin in parentheses is row 10's
opening less the free it needs. New row 10 binds in every case, because the drain frees a row
more slowly than the frame opens one. After a full frame every row length that the
requirement allows keeps a margin, the smallest about 80 cycles at 114-cycle rows and
v = 4. After a frame cut short, 114-cycle rows fail at every v up to 4, and the margin is
positive only from about 118 cycles at v = 2 and 154 at v = 4. The interface note therefore
asks 176 cycles of the rows of lenslet row 0 after a frame cut short, which keeps about 370
cycles at v = 4. Depth codes above 64 need 210 cycles anyway, which is enough.

No change to the drain alone can close the 114-cycle case. The merger passes one lane word a
cycle, so seven rows in four lanes take at least 7 x 264 = 1,848 cycles, more than the 1,838
cycles in which lenslet row 0 opens its tenth row at v = 4, even before an update takes a bank
cycle. The bench's run ``slots`` (rows of 141 cycles where jobs fall, v = 4, after a frame of
two lenslet rows) measures lane 3's seventh free at cycle 2,385 against new row 10 opening at
2,311. A full frame followed by rows at the bound kept 670 cycles at v = 4 and 2,016 at
v = 6 (run record Row slots at a frame start).

Three more cases run the slots out with no stall, and bench runs confirm each:

- Inside a frame, a lenslet row at v = 2 that samples up to its last sensor row, followed by
  one at a depth code of at most 64 with dy = -4, needs its eighth new row while lane 3 has
  freed only four rows. At 114-cycle rows lane 3 frees the fifth about 141 cycles late.
  Rows of 120 cycles pass the run ``in_frame``, and the drain model gives about 122.
- A frame start inside a lenslet row leaves up to 15 rows waiting, so the next frame's
  lenslet row 0 needs rows of about 200 cycles (run ``mid_row``).
- A frame cut short is still sent as 512 rows, 256 cycles each, so the next frame's later
  lenslet rows find no slot until the missing rows have gone out. A frame cut after lenslet
  row 31 costs every row of the next frame from row 10, whatever its row length (run
  ``half_frame``).

The drain cannot run faster than the output, and the banks keep 15 slots, so none of the
three has a local fix. They stay open, and the interface note says which frames they can
flag.

When the output stream is held off, slots run out, contributions are dropped and the frame's
error flag is set. The drain rules of the interface note keep every frame at 512 rows even
then.

Errors
~~~~~~

Each error sets a flag for the frame whose contribution it hit and a sticky bit that the TAP
reads and clears. Row slots hold at most two frames, the one being drained and the next, so
a lane keeps an exact flag for each of these two. Every contribution to a frame two or more
ahead is dropped, so such frames carry errors in an unbroken run, and the lane keeps them as
one 8-bit offset from the drained frame: every frame from two ahead up to that offset is
flagged. The offset counts down as frames drain, and the next frame's flag is taken from it.
Frame numbers in the lane are 8 bits wide, like the parameter stream's, so a lane may run
up to 254 frames ahead of the drain. The lane reports the flag of the frame being drained with the last word of
every row, and the top combines the four lanes' flags with its own for the frame's last
output beat.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - unit
     - job
   * - parameter input
     - AXI4-Stream slave, checks headers and lengths, discards malformed packets
   * - parameter buffer
     - ``u_parambuf``, four slots of 64 records, each tagged with its lenslet row
   * - record dispatch
     - reads the next lenslet row, looks up step and focus, and broadcasts the records on
       one bus with a valid per lane
   * - configuration
     - the focus table in shadow registers, copied to the active table when dispatch starts
       lenslet row 0 of a frame
   * - seam merger
     - drains one output row from the four lanes and adds the two words at each seam
   * - normalizer
     - two pipelined dividers, two pixels a cycle
   * - output buffer
     - ``u_outbuf``, two rows of 128 words of four pixels, one port for writes and reads
   * - output
     - AXI4-Stream master, two pixels a beat, with end of row, start of frame and the
       frame's error flag
   * - error frames
     - follows the frames and lenslet-row starts of pixel stream 0, and gives each top
       error the frame that renders its row
   * - TAP
     - IEEE 1149.1 controller on ``tck`` with IDCODE, BYPASS, BIST and error registers
   * - BIST engine
     - March C- on the top's two macros, and the start of all five engines
   * - clock and reset
     - root clock multiplexer, reset synchronizer, clock-gate and synchronizer wrappers

Each record block carries its frame and lenslet-row numbers and is stored by row number, so
one late or lost block never shifts the rows after it. Dispatch serves a row as soon as all
four lanes ask, which happens when the lanes start the row before it. A block must
therefore be in the ring about one lenslet row (8,192 cycles) ahead of its own row, and the
input holds a block that is more than three rows ahead.

The ring's macro holds exactly four rows, so there is no room for a second copy of a slot.
We write each block into a free slot instead and keep a valid bit and a row tag per slot.
The last word of a well-formed block that is not late sets its slot valid with its row, and
in the same cycle clears a slot that held the same row, so a block that breaks off or comes
late never disturbs the block that it was meant to replace. Dispatch compares the next row
with all four tags. A block for lenslet row n + 3 finds a free slot only once dispatch has
read row n - 1, and a replacement waits the same way while all four slots are valid. The
input never writes while dispatch may read, so the writes never overtake the reads.

The normalizer's dividers take a 22-bit dividend and a 10-bit divisor. The output buffer
receives a word of four pixels every two cycles from the normalizer and gives one to the
output stream every two beats, so its single port has enough bandwidth for both.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - size (um)
     - use
   * - ``u_rowbuf`` (lane)
     - RM_IHPSG13_2P_256x32
     - 702.83 x 136.97
     - previous sensor row, 256 pixel pairs
   * - ``u_bank0``, ``u_bank1`` (lane)
     - RM_IHPSG13_1P_512x64
     - 784.48 x 191.34
     - accumulator banks, 15 row slots of 33 words each
   * - ``u_parambuf`` (top)
     - RM_IHPSG13_1P_256x32
     - 416.64 x 118.78
     - record ring, four rows of 64 records
   * - ``u_outbuf`` (top)
     - RM_IHPSG13_1P_256x48
     - 596.48 x 118.78
     - two output rows of 128 words of four 12-bit pixels

The four lanes hold 12 macros and the top two, 14 in all. Every macro sits behind a wrapper
in ``rtl/common``. The wrapper holds the functional ``MEN`` low only while ``scan_en`` is
high, so capture cycles can still exercise the functional inputs, and holds ``BIST_EN`` low
whenever ``test_mode`` is high, so shift never writes the arrays. ``A_DLY`` and ``B_DLY``
are tied to 1 and the bit masks to all ones. ``VDDARRAY`` joins ``VDD``.

Cell counts
-----------

``make cell-counts`` counts the standard cells of each level in its synthesized netlist and
in its routed layout, and writes ``build/tests/counts/cell_counts.rst``. Placed counts leave
out every master of LEF class CORE SPACER or ANTENNACELL (``sg13g2_fill_*``,
``sg13g2_decap_*`` and ``sg13g2_antennanp``). The kit has no tap or end-cap cell. Macros,
and the lanes at the top, are not counted. The spare cells and their tie cells (section Spare
cells) are a group of their own. A cell belongs to the unit at the first level of
its instance name, and at the top the test block is split into the TAP and the BIST engine.
Cells that synthesis named itself count with the nearest named register or macro that they
feed, so a unit holds the logic that ends in it. The pixel history's read multiplexers
therefore count with the samplers, which register their output. The figures below come from
the clean build of commit ef4ecd3 (release 1.7, run record Release 1.7). Release 1.6 had
21,811 placed cells a lane, 11,644 at the top and 98,888 in the block, and release 1.4
21,091, 11,403 and 95,767.

.. list-table::
   :header-rows: 1

   * - level
     - synthesized
     - placed
     - placed without spare cells
     - estimate
   * - ``carabid_lane``
     - 16,864
     - 22,288
     - 21,853
     - 17,000
   * - ``carabid``
     - 8,810
     - 12,548
     - 12,293
     - 12,000
   * - ``carabid`` with four lanes
     - 76,266
     - 101,700
     - 99,705
     - about 80,000 placed

The top is laid out from its current RTL and counted against its own synthesis, which
reads the lane's slow timing view: the lane of release 1.4 took the top's synthesis from
7,990 to 8,011 cells, and the fresh lane of release 1.6 to 8,216. Release 1.7's mends, chiefly
the error frames unit, take it to 8,810. ``make cell-counts`` writes the current tables.

The estimates are those of the specification's Function section for the levels and of its
Scope section for the placed block. Synthesis stays under both, at 99% in the lane and 73%
at the top. The placed block is 27% above 80,000 (25% without the 1,995 spare and tie cells
of the spare groups), because the layout adds 30,578 cells and removes 5,144 of the cells
that synthesis put in. The second area trial (run record Area recovery, second trial) took
release 1.4's block from 100,730 to 95,767 cells. The placed size that a layout of this
design needs, class by class, is as follows (figures of release 1.4's layout):

- Fanout trees. The Liberty's fanout limit of 8 holds on every net, clocks too. In a lane
  global placement builds about 1,550 buffers on the logic's nets of more than eight sinks,
  and placement and the later repairs about 660 more for slew and capacitance, among them
  the sharper edges that the router gives SRAM inputs. The scan enable's 4,053 loads need a tree of 579
  buffers and the reset's 412 loads one of 59, and at the top 238 and 75.
- Tie cells. Every flop has a reset pin, so the 3,588 flops of a lane without a reset each
  hold ``RESET_B`` by a tie cell shared by at most eight pins, and the SRAMs' constant pins
  share one only within 20 um, which is 645 tie cells a lane and 255 at the top.
- Hold. 416 of the lane's 891 hold buffers are needed in some sign-off mode, nearly all in
  front of SRAM inputs, which ask up to 0.5 ns of hold at the fast corner. The rest keep the
  guard band of 0.10 ns over the gap between the router's reading and sign-off's. At the
  top the routed margin of 0.18 ns, which flat timing needs, sets most of its 806.
- Clock tree. 986 buffers a lane (fanout 8, 4,303 sinks) and 559 at the top, with the
  top's three delay chains.
- Scan. 295 lockup latches a lane and 207 at the top, one for each change of clock branch
  inside a chain.
- Ports. 221 port buffers a lane and 240 at the top, one for each port that switches.

.. list-table::
   :header-rows: 1

   * - cells added by the layout
     - lane
     - top
     - with four lanes
   * - clock tree buffers
     - 986
     - 559
     - 4,503
   * - repair buffers
     - 2,214
     - 1,308
     - 10,164
   * - hold buffers
     - 891
     - 806
     - 4,370
   * - port buffers
     - 221
     - 240
     - 1,124
   * - logic restructured by repair
     - 16
     - 294
     - 358
   * - scan enable tree
     - 579
     - 238
     - 2,554
   * - reset tree
     - 59
     - 75
     - 311
   * - scan lockup latches
     - 295
     - 207
     - 1,387
   * - tie cells
     - 645
     - 255
     - 2,835
   * - synthesized cells removed
     - -1,144
     - -590
     - -5,166

Most tie cells hold the ``RESET_B`` pins of flops and lockup latches, eight to a cell, and
the rest the constant SRAM inputs, such as the bit masks of the functional and BIST ports. The lane's
units are:

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - synthesized
     - placed
   * - ``u_sampler``
     - 412
     - 5,674
     - 5,171
   * - ``u_accum``
     - 847
     - 4,289
     - 3,974
   * - ``u_patch_gen``
     - 390
     - 2,624
     - 2,406
   * - ``u_records``
     - 1,454
     - 2,140
     - 2,084
   * - ``u_history``
     - 768
     - 808
     - 815
   * - ``u_control``
     - 36
     - 307
     - 306
   * - ``u_bist``
     - 43
     - 241
     - 232
   * - ``u_row_buffer``
     - 2
     - 135
     - 87
   * - ``u_pixel_in``
     - 48
     - 109
     - 110
   * - cells added by the layout
     -
     -
     - 5,906

The top's units are:

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - synthesized
     - placed
   * - ``u_normalizer``
     - 449
     - 1,904
     - 1,859
   * - ``u_seam_merger``
     - 286
     - 1,439
     - 1,233
   * - ``u_config_regs``
     - 544
     - 1,025
     - 972
   * - ``u_out_buffer``
     - 213
     - 963
     - 811
   * - ``u_record_dispatch``
     - 101
     - 832
     - 805
   * - ``u_out_stream``
     - 89
     - 605
     - 542
   * - ``u_param_input``
     - 69
     - 438
     - 422
   * - ``u_param_ring``
     - 85
     - 367
     - 326
   * - ``u_test.u_tap_registers``
     - 86
     - 250
     - 247
   * - ``u_test.u_top_bist``
     - 35
     - 144
     - 156
   * - ``u_test.u_tap_controller``
     - 7
     - 39
     - 37
   * - ``u_clock_reset``
     - 2
     - 3
     - 3
   * - synthesis' buffers on constant output bits
     -
     -
     - 8
   * - cells added by the layout
     -
     -
     - 3,982

The placement stage replaces the two tie cells of each level's synthesis with its own, which
the tables count among the tie cells. The eight buffers at the top drive the upper four bits
of each 16-bit pixel field of ``out_tdata``, which are always 0.

The top synthesizes to 8,011 cells against the estimate of 12,000. Every function that the
specification gives the top is built, and the difference lies in how each is built. We add
no logic to reach the estimate.

- Ports. The pixel ports go straight to the lanes, and the stream handshakes are registers
  of the parameter input and the output stream, so the ports have no logic of their own
  until the layout adds 240 port buffers.
- Parameter input and ring (805 cells). The 256 records are held in ``u_parambuf``, so the
  cells check packets and keep the four slot tags and valid bits, the port multiplexer and
  the collar.
- Record dispatch (832). The step 4/v is a table of the 65 depth codes rather than a
  divider, and the focus look-up is a multiplexer on the active table.
- Seam merger (1,439). A row streams through, and only the previous lane's words 64 and 65
  are held, beside the adders of the seam words.
- Normalizer and divider (1,904). Two restoring dividers of six stages, two quotient bits
  a stage, make the largest function at the top.
- Output buffer and stream (1,568). The two rows are held in ``u_outbuf``, so the cells pack
  pixel pairs, queue reads and keep the frame's error flags.
- Configuration registers (1,025). Of these, 544 are registers (five staging words and the
  shadow and active focus tables), loaded through clock gates, so none needs a hold
  multiplexer.
- TAP (289). One shift register serves every data register.
- BIST controller (144). One March C- engine tests both top macros in parallel, and their
  compare collars are counted with the ring and the output buffer.
- Clock and reset (3). The root multiplexer is one kit cell and the reset synchronizer two
  flops.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - drives
   * - ``clk``
     - 8.695 ns (115 MHz)
     - every lane, the top datapath and all BIST engines
   * - ``test_clk``
     - 20 ns (50 MHz)
     - replaces ``clk`` through the root multiplexer in shift and capture
   * - ``tck``
     - 40 ns (25 MHz)
     - the TAP, asynchronous to both

.. list-table::
   :header-rows: 1

   * - mode
     - clock
     - ``test_mode``
     - ``scan_en``
   * - ``func``
     - ``clk``
     - 0
     - 0
   * - ``bist``
     - ``clk``
     - 0
     - 0
   * - ``shift``
     - ``test_clk``
     - 1
     - 1
   * - ``capture``
     - ``test_clk``
     - 1
     - 0

Every mode is closed at the slow and fast corners with a setup uncertainty of 3% of the
period and a hold uncertainty of 50 ps. The root multiplexer, a kit cell behind a wrapper,
sits by the ``clk`` and ``test_clk`` pins at the centre of the north edge. A lane has one
clock port, ``clk``, which carries ``test_clk`` in the test modes. Clock gates are
``sg13g2_slgcp_1`` behind a wrapper, with the test enable tied to ``scan_en``.

``rst_n`` is asserted asynchronously and released through a two-stage synchronizer on
``clk`` at the top, which ``test_mode`` bypasses. The lanes receive it already synchronized.
``trst_n`` resets the TAP flops directly, with no synchronizer, and its release is timed
against ``tck`` as a TAP input. The TAP's BIST register holds a
level run bit, which is synchronized into ``clk``, and the engines start on its rising edge.
The register that detects the edge resets to 1, so a bit that is already high when the core
leaves reset starts nothing, and the falling edge of a TAP reset is ignored. Done crosses
back to ``tck`` through a synchronizer and qualifies the fail bits, which are static by
then. The start and status rules are given in the interface note's Test access port
section.

Port budgets
~~~~~~~~~~~~

The neighbouring blocks balance their clocks to the same insertion delay, so port delays are
taken from the core clock edge at the sinks. Minimum delays are 0.

.. list-table::
   :header-rows: 1

   * - ports
     - external delay
     - left inside
   * - ``pixK_*``
     - 3.5 ns in
     - 8.695 - 3.5 - 0.26 = 4.93 ns
   * - ``param_*``, ``out_tready``
     - 4.7 ns in
     - 3.73 ns
   * - ``param_tready``, ``out_*``
     - 4.3 ns out
     - 4.13 ns
   * - TAP and scan inputs
     - 40% of the period
     - 22.8 ns on ``tck``, 11.4 ns on ``test_clk``
   * - ``tdo``
     - 16 ns out, launched on the falling edge
     - 20 - 16 - 1.2 = 2.8 ns

The requirements give no budget for ``out_tready``, so it takes the parameter stream's
4.7 ns. The flow splits the lanes' port budgets from these.

Sign-off guard bands
~~~~~~~~~~~~~~~~~~~~

Sign-off already times every mode with the specification's uncertainties (3% of the period
for setup, 0.261 ns on ``clk``, and 50 ps for hold) and with 5% derates, early and late, on
cells and nets. A release of this block keeps the margins below on top of those, at
sign-off's own extraction. They are floors: no release goes below them.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - check
     - guard band
     - reason
   * - setup at the slow corner in ``func`` and ``bist``, each level and flat across both
     - +0.35 ns
     - a re-placement of the same netlist moved the worst paths by up to 0.3 ns, and the
       integrator extracts the block's wires with its own rules
   * - hold at the fast and slow corners in every mode, each level
     - +0.10 ns
     - the SRAMs' fast views are characterized at -55 C and the cells at -40 C, and the
       layout's extraction read port hold paths up to 0.09 ns away from sign-off's
   * - hold flat across both levels
     - +0.05 ns
     - flat timing reads the lane's own wires and tree rather than its views, so the
       views' error is no longer in it
   * - slew, capacitance, fanout, insertion, skew and the clock windows of the clock tree
       section
     - none
     - these are met exactly as the specification and this plan state them

The layout's repair margins are set so that its own reading of a path meets these at
sign-off's reading (Floorplan, Clock tree and the Makefile's settings by stage).

Test
----

Scan
~~~~

There are 32 scan chains, one per test channel of the chip. Each runs west to east, from
``scan_in`` on the top's west edge through the four lanes to ``scan_out`` on the east edge.
A lane's ``scan_in`` pins sit at the west end of its north edge and its ``scan_out`` pins at
the east end, at a 0.96 um pitch, so a chain crosses the die once and the top needs no
return run. The crossing stays inside the lanes, because the same crossing at the top
would cost about 31 mm at each lane boundary.

A lane has 32 segments, but they are not alike:

- Eight long segments take every flop south of the banks. Each crosses the north band on
  its way east, runs down the column, tours a share of the southern flops and comes back
  up to its ``scan_out`` pin.
- The other 24 cross the north band alone and take its shallower flops.
- Each chain takes exactly one long segment across the four lanes (4 x 8 = 32) and a
  short one in each of the other three. The top joins the lanes' segments in any order
  across the 20 um channels.
- Each chain's top flops form one compact cluster by one lane boundary (west of lane 0,
  a channel, or east of lane 3), chosen from the flops' places, and the cluster's size
  brings the whole chain to its share. Segments therefore differ in length inside a lane,
  and only whole chains are balanced.

A chain holds about 550 flops, so the 2% balance limit is 11 flops. The flow's plan keeps
every chain within its share plus or minus four flops.

Each segment and each cluster is a tour from its input pin to its output pin, built from
the global placement: a first cut into depth bands (the shallow north bands to the short
segments, the deepest to the long ones, the southern flops by angle round the column's
mouth), then cells moved one at a time to the cheapest place in a neighbouring piece, and
each piece reordered by 2-opt and or-opt. Distances are Manhattan, and a path between the
north band and the south region goes round the banks through the column. A change of
clock branch inside a piece costs a lockup latch, and the plan prices it as 40 um of wire.

Lockup latches (``sg13g2_dllrq_1``, ``RESET_B`` tied high) go at every segment end that
feeds another clock branch and between scan cells on different clock-gate branches. At
the top a latch follows every lane segment and goes in front of every lane, and the
latches of a join sit in the first row above the lanes' pin keep-out. The last cell before
``scan_out`` is a flop, because a latch there would launch on the falling edge and leave
only about 1.4 ns for the output path. A chain with no top flops east of lane 3 ends on lane
3's last flop, with no latch in front of the port. The TAP's flops stay out of the chains,
and no chain ends on the first stage of a synchronizer.

BIST
~~~~

One March C- engine per lane and one at the top run in parallel at 115 MHz, started by one
TAP instruction. The sequence is up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0),
up(r0), with solid backgrounds, ten operations per word.

.. list-table::
   :header-rows: 1

   * - macros
     - operations
     - cycles
   * - ``u_bank0``, ``u_bank1``, in parallel
     - 10 x 512
     - 5,120
   * - ``u_rowbuf``, port A then port B
     - 2 x 10 x 256
     - 5,120
   * - ``u_parambuf``, ``u_outbuf``, in parallel
     - 10 x 256
     - 2,560

With the idle cycle that the datasheet requires before and after each change of
``BIST_EN``, a run takes about 5,130 cycles against the limit of 20,000. The engines drive
the macros' own BIST ports, so the functional read-modify-write path has no collar
multiplexer. ``BIST_CLK`` takes the same clock as ``A_CLK``. Each collar compares the read
data beside its macro and sends one fail bit to its engine.

March C- overwrites the record ring, the output buffer and the row slots. The top therefore
holds ``param_tready`` low while its own engine runs, and then restarts its ring, dispatch,
merger and output as after a core reset. The lanes' march takes 2,560 cycles longer and
their sweep about 520 more, with ``rec_req`` low, so the ring can take the blocks for the
first rows before dispatch starts row 0.

Floorplan
---------

Lane
~~~~

The lane outline is 1.5 times as tall as wide at 53% utilization at the start of global
placement, counting the macros and the netlist that enters placement. The scan swap after
the floorplan turns every flop into a scan flop (``sg13g2_dfrbpq_1`` to
``sg13g2_sdfrbpq_1`` adds 14.5 um2), so the floorplan counts each flop at its scan twin's
area.

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - two banks, 2 x 784.48 x 191.34
     - 300,200
   * - row buffer, 702.83 x 136.97
     - 96,270
   * - synthesized standard cells
     - 328,695
   * - added by the scan swap
     - 59,019
   * - spare groups, 1.3% of the cells
     - 5,040
   * - total
     - 789,225
   * - core at 53%
     - 1,489,104

With margins of 7.68 um at the sides and 7.56 um at top and bottom, and the width a
multiple of two sites, the die is 1,006.08 x 1,509.12 um (1.518 mm2) for release 1.7's
netlist. Releases 1.4 to 1.6 kept an outline of 997.44 x 1,496.16 um, on which release
1.6's netlist with its spare cells started at 53.85%. The floorplan now counts the spare
groups, which enter the netlist after it (Spare cells). The floorplan check holds the start
of global placement to 53% within half a point, and the placed utilization from 53% to 68%.
Pixels enter on the south edge and every other port is on the north edge. The macros block
Metal1 to Metal4 and Metal5 runs horizontally, so no signal crosses a macro from south to north.

.. code-block:: text

    north: clk rst_n rec_* drain_* bist_* stat_* scan_* test_mode
   +-----------------------------------------------+ 1496
   | records, bank-1 pipeline, drain, BIST, ports  |
   +----------------------------------+- - - - - - + ~955
   | bank 1, 512x64, pins north       |  column    |
   +----------------------------------+  ~185 um   | ~763
   | bank 0, 512x64, pins south       |            |
   +----------------------------------+- - - - - - + ~567
   | pixel history, patch generator, samplers,     |
   | bank-0 pipeline along bank 0's pin edge       |
   +---------------------------+- - - - - - - - - -+ ~150
   | row buffer, pins north    | pixel registers   |
   +---------------------------+-------------------+ 0
    south: pix_* under the pixel registers

The column east of the banks is the only north-south route through the middle of the lane.
It carries the bank-1 update stream (about 70 wires), bank 0's drain data (about 66), the
records (about 45), the BIST engine's address and control to bank 0 and the row buffer with
their fail bits (about 20), and scan and control, about 260 wires in all, each with one
register stage. Its width follows from that count. Metal2 and Metal4 run vertically on a
0.48 um pitch, about 4.2 tracks per um, and after the router's derating for the column's own
cells and the power grid about 2.5 usable tracks per um remain. Keeping global routing at
60% of those tracks needs 260 / 0.6 = 433 tracks, or about 175 um. The outline leaves the
column 200.8 um wide, the rest of the 1,006.08 um width after the 784.48 um banks and their
halos.

Flop-dense units sit as close to the column and the north band as the data flow allows,
because every scan segment starts and ends on the north edge. The 5% scan-wiring limit
counts the scan wire in its own total, so at the lane's routed total of about 1.52 m the
scan wire may take about 76 mm. The chains' crossing of the lane takes 32 x 945 um = 30 mm,
and the eight long segments' trips down the column and back about 14 mm more, which leaves
about 30 mm, or 8 um a flop, for the hops between flops. Chain plans alone on a placement
made for function reached 96 to 102 mm routed, with a mean hop of about 26 um (runs
``scan_a2_chain_plan`` to ``scan_a4_density``). The lane is therefore placed for its chains
as well. Global placement weights the nets behind the clock gates, so each gated branch
lies together, and the stitch stage pulls each chain's hops together in incremental
placement rounds and plans again. The chains then plan at 77.3 mm with a mean hop of
18.4 um and route to 58.5 mm (4.04%, run ``scan_a5_placement_rounds``).

Top
~~~

The four lanes abut the top's south edge from west to east, lane 0 first, with 20 um
channels. That takes 4 x 1,006.08 + 3 x 20 = 4,084.32 um, and the core margins of 7.68 um,
rounded up to whole sites, give a die 4,100.16 um wide. Four rows (15.1 um) under the lanes
hold the pixel port buffers. The strip above the lanes holds the top's logic. It would be
sized for 35% use, but the top's cells (164,800 um2) and its two macros (120,300 um2) need
less than the floor of 200 um, so the strip is 200 um tall at 34.9% use and the top is
1,742.58 um tall. The parameter buffer, parameter input, TAP
and BIST sit on the west, the clock multiplexer and reset synchronizer at the centre by the
clock pins, and the seam merger, normalizer and output buffer on the east.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - west
     - ``param_*``, ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``, ``scan_in``,
       ``scan_en``, ``test_mode``
   * - east
     - ``out_*``, ``scan_out``
   * - north
     - ``clk``, ``test_clk``, ``rst_n``
   * - south
     - ``pix0_*`` to ``pix3_*``, each under its lane

Layers and power
~~~~~~~~~~~~~~~~

The lanes route signals up to Metal5 and place their grid on Metal5, crossing the SRAMs'
Metal4 supply pins, and on TopMetal1, whose straps are the lanes' supply pins. The top routes
signals up to TopMetal1, and TopMetal2 carries power only. TopMetal2 runs east-west, so the
top adds TopMetal1 straps of its own between the lanes' straps to carry current north and
south. Supply enters at five taps per rail on TopMetal2, three on the north edge and two on
the south for ``VDD`` and the reverse for ``VSS``.

The static IR drop must stay under 2% per rail at 1.25 times the heaviest of three
workloads: full-rate rendering at v = 6, random-fill shift, and BIST on all macros at once.
Drop scales with current, so at the heaviest workload itself the limit is 2 / 1.25 = 1.6%.
The drops of the two levels add, and we split the 1.6% into 0.6% in a lane (7.2 mV of 1.2 V)
and 1.0% at the top (12 mV), because the top's grid carries the current of all four lanes
from the edge taps. The project's power script finds the heaviest workload for sign-off and
reports the other two.

Clock tree
~~~~~~~~~~

The core insertion delay must stay at most 5.1 ns from the ``clk`` pin to every flop and
macro, and the skew at most 0.6 ns across both levels.

.. list-table::
   :header-rows: 1

   * - segment
     - target
   * - top ``clk`` pin to the lanes' ``clk`` pins
     - 2.2 ns, matched within 0.05 ns
   * - lane ``clk`` pin to its flops and macros
     - mean 2.2 ns within 0.1 ns, spread at most 0.3 ns
   * - top ``clk`` pin to the top's own flops and macros
     - 4.4 ns within 0.15 ns

A lane sink lies at most 0.1 + 0.3 = 0.4 ns from 2.2 ns, because the spread bounds both
ends of the range around the mean. Against a top sink that gives a skew of at most
0.4 + 0.025 + 0.075 = 0.5 ns, leaving 0.1 ns of margin. Two lanes are one hardened layout,
so their sinks differ by at most 0.3 + 0.05 = 0.35 ns. The latest sink is at
2.225 + 2.6 = 4.825 ns, 0.275 ns under the insertion limit. The trunk is an H-tree from the
centre of the north edge to the middles of the lanes' north edges.

The top's delay comes from three chains of inverter pairs: one behind the clock mux that
brings the lanes' pins to 2.2 ns, and one behind each of the two branch buffers, for the
top's plain sinks and for its clock gates, that brings their sinks to 4.4 ns. The chains
stand in a clock area of ten rows by 60 um under the clock pins, kept free of logic until
the clock tree stage places the mux, the branch buffers and the chains there in signal
order, each stage beside the one before, and holds them. Their wires are then the same at
the clock tree stage and after routing, so the trims there only correct (run record Top
from its own RTL, delay chains in a clock area).

The tree's leaves aim at a slew of 0.13 ns at the registers at the slow corner, rather than
the 0.094 ns that the libraries suggest, which takes 0.42 mW off the lane's clock network in
rendering and stays under the clock-pin slew limit of 0.15 ns at the typical corner. A lane
SRAM's clock pin is brought to the registers' mean both ways: a pin that the tree taps more
than 0.05 ns late moves up the tree, and an early one gets a delay stage only where that
stage brings it nearer.

Macros get no early clock tap, because it would break the skew limit and buys only about
0.14 ns at the fast corner. Hold into the SRAM inputs, up to 0.48 ns at the fast corner, is
met with delay cells on about 260 inputs a lane, about 1.2% of the lane's cell area against
the 8% limit for hold buffers.

Spare cells
-----------

Both levels carry groups of spare cells, so that a small change after tape-out can be made
in metal only. Every group is the same row of cells, all taken from the kit:

.. list-table::
   :header-rows: 1

   * - cell
     - per group
     - serves
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - gates of a changed condition
   * - ``sg13g2_inv_1``
     - 2
     - inversions
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - an enable or a clear on an existing term
   * - ``sg13g2_mux2_1``
     - 1
     - a select between two values
   * - ``sg13g2_dfrbp_1``
     - 1
     - a new register
   * - ``sg13g2_buf_2``
     - 1
     - a repeater or a hold buffer
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 3 and 1
     - the group's own ties

A group is 44.16 um wide and 167 um2 in area. The count of groups is derived from the cell area
that enters global placement, whole groups only. The top's layout adds relatively more
cells to its netlist than the lane's, so its share is set higher to stay above 1% of the
routed cell area.

.. list-table::
   :header-rows: 1

   * - level
     - share set
     - groups
     - spare area (um2)
     - of the cells entering placement
     - of the routed cells
   * - ``carabid_lane``
     - 1.3%
     - 29
     - 4,841
     - 1.26% of 382,739 um2
     - 1.10%
   * - ``carabid``
     - 1.5%
     - 17
     - 2,838
     - 1.47% of 193,667 um2
     - 1.18%

The floorplan sizes the lane with the spare groups' share counted in, so the lane starts
global placement at 53% with them (53.00% in release 1.7). The top's floorplan takes the
lane's size by query and grows with it. A larger share of spares would grow the outline
with it, and the placed utilization is 54.7%.

Placement
~~~~~~~~~

The spares stage runs after the power grid and before global placement, so the placer and
every later step work around the groups. The stage finds the free area from the database
itself: each row is cut into slots of one group's width, and a slot is taken only if it
clears every blockage, every macro with its halo, a band of 80 um in front of each SRAM's pin
edge, and at the top the lanes with 25 um and the channels between them with 50 um to each
side. The pin edge is the side of the macro nearest its signal pins. The free slots are then
halved across the longer side of their box, with the groups shared in proportion, until each
part holds one group, and the group takes the slot nearest the middle of its part. The groups
therefore lie evenly over the free area: in the lane over the south region and the north band,
clear of the column east of the banks, and at the top in one line along the strip above the
lanes. Every cell is placed with its row's orientation and fixed.

The band in front of the pin edges keeps the groups out of the area where the read registers
and collars lie. The data outputs of the banks are left out of repair, because their views
set a capacitance limit below any load, so their nets depend on placement alone. On the lane
with spares, sign-off's electrical check read up to three of them above the 64 fF that the
constraints hold them to (89.97 fF on ``A_DOUT[57]`` at the slow corner), with the band at
40 um and at 80 um alike. This is open.

Ties, clock and reset
~~~~~~~~~~~~~~~~~~~~~

Every input of a spare cell is tied, and every output is left open. ``RESET_B`` of the spare
flop is tied high, so that the flop is out of reset, and all other inputs are tied low. A tie
net takes whole cells up to the Liberty's fanout limit of 8 pins, and each tie cell stands in
the middle of the cells that it serves, so no tie net is longer than about 15 um. The gates,
the tie cells and the tie nets are set dont-touch at the spares stage, and the placement
stage's tie planning leaves tie cells that are dont-touch alone.

The spare flop's clock pin joins the level's core clock net at the spares stage: the ``clk``
port in the lane, and the output of the root clock multiplexer at the top. The tree builder
therefore balances it as one more sink, and the top's clock script moves it behind the branch
buffer of the plain sinks with the top's other registers, so it meets the 4.4 ns target with
them. A flop that is dont-touch cannot have its clock pin moved by the tree builder, so the
spare flops are set dont-touch only once the tree is built.

Scan and ATPG
~~~~~~~~~~~~~

The spares stage runs after the scan swap, so the spare flops stay plain flops and no chain
takes them. The chain check counts them apart and fails a spare flop that is a scan flop or
sits on a chain. Spare cells drive nothing by construction, so their faults can never be
observed. ATPG gives every fault on a spare cell or its tie cell a class of its own,
"on spare cells", which coverage leaves out together with the untestable faults and fault
coverage counts as not detected.

ECOs
~~~~

An ECO takes the group nearest to the change. It lifts dont-touch from the cells and the tie
net that it uses, disconnects the chosen inputs from their tie net and connects them and the
outputs to the logic, and routes only the nets that it touched, so the base layers stay as
they are. A tie net that loses all its loads leaves its tie cell driving nothing, which is
harmless. A spare flop is already on the clock tree, so only its data and its ``RESET_B``
need new wiring. ``RESET_B`` joins the nearest buffer of the reset tree (``rst_n_tree*`` in
the lane, ``u_lane0_rst_n_tree*`` at the top) that has a load to spare under the fanout
limit.
Every spare cell is named ``spare_G_CELL_N`` (group, cell without the kit's prefix, position
in the group), its tie cells ``spare_G_tielo_K`` or ``spare_G_tiehi_K`` and their nets
``spare_G_tieK``, so ``make spare-check`` and the cell counts find them by the prefix.

Verification
------------

The reference model and its own tests come first. The testbench is written from the
interface note and this plan by an engineer other than the RTL's author. It reads the
vectors that ``model/gen_cases.py`` writes into ``tests/cases`` and compares every checked
output beat with the model. The bench computes the sensor images itself with the model's
``pixel`` function.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - what
     - test or run
   * - arithmetic, seams, rounding, sample rate, packet rules
     - model tests (pytest) against hand-computed cases
   * - sustained rendering at v = 6 with offsets over the full range and mixed types,
       throughput and power activity
     - bench run workload, printing ``FIGURE pixels_per_cycle`` (at least 8.0) and
       ``FIGURE lane_pixels_per_cycle`` (at least 2.0)
   * - a full frame at v = 2, mixed depths, frame edges, back-to-back frames
     - bench run depths
   * - focus-table changes between frames
     - bench run config
   * - late, held and malformed packets, bad records, a reset in mid-packet
     - bench run packets
   * - output held off, slot exhaustion in frames of both parities, each frame's error flag,
       recovery
     - bench run backpressure
   * - each reset alone and together, at minimum length, in mid-traffic, from a random
       state, and an access in the first cycle after
     - bench run resets
   * - BIST pass, restart, second run, abort, TAP reset during a run, frames afterwards,
       a run in test mode on ``test_clk`` that reaches no array and fails every SRAM
     - bench run bist, printing ``FIGURE bist_cycles`` (at most 20,000)
   * - TAP registers, pause states and scans joined through Update-DR
     - bench run tap
   * - sensor rows at the row-length bound and one cycle under it, at depth codes of 64
       and 96, and after a frame of 64 lenslet rows
     - bench runs bound and full_frame (``make bench-full-frame``)
   * - short sensor rows, skipped rows and frame starts, lenslet rows skipped whole, jobs
       of zero focus weight past the end of their row, records a lenslet row late
     - bench run short
   * - every chain shifts
     - scan shift simulation on each level's netlist
   * - no control output unknown after reset
     - four-state simulation
   * - chain lengths, scan wiring, hold-buffer share, insertion and skew
     - the project's own scripts on the stitched and routed databases
   * - timing, power grid, IR drop, DRC, LVS and the rest
     - sign-off at each level
