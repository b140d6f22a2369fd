Carabid-PR interface
====================

This note specifies what is seen at the ports and programmer-visible registers of the two
levels, ``carabid`` (the top) and ``carabid_lane`` (the hardened lane, four copies
``u_lane0`` to ``u_lane3``). It is written to be verified from. The arithmetic of rendering is
given in the plan (doc/plan.rst, section Arithmetic) and repeated nowhere else.

All core logic runs on ``clk`` (115 MHz). In the test modes ``test_clk`` replaces ``clk``
through the root clock multiplexer. The TAP runs on ``tck``, asynchronous to both.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     - north
     - core clock, 8.695 ns
   * - ``test_clk``
     - in
     - 1
     - north
     - scan shift and capture clock, 20 ns
   * - ``rst_n``
     - in
     - 1
     - north
     - core reset, active low, asynchronous assertion
   * - ``pixK_data``
     - in
     - 24
     - south
     - column group K (K = 0 to 3): bits 11:0 the even column, bits 23:12 the odd column
   * - ``pixK_valid``
     - in
     - 1
     - south
     - a beat of two pixels is present
   * - ``pixK_sol``
     - in
     - 1
     - south
     - first beat of a sensor row
   * - ``pixK_sof``
     - in
     - 1
     - south
     - first beat of a frame (with ``pixK_sol``)
   * - ``param_tdata``
     - in
     - 32
     - west
     - parameter stream, AXI4-Stream slave
   * - ``param_tvalid``
     - in
     - 1
     - west
     -
   * - ``param_tlast``
     - in
     - 1
     - west
     - last word of a packet
   * - ``param_tready``
     - out
     - 1
     - west
     -
   * - ``out_tdata``
     - out
     - 32
     - east
     - output stream, AXI4-Stream master: bits 11:0 the even pixel, bits 27:16 the odd
       pixel, other bits 0
   * - ``out_tvalid``
     - out
     - 1
     - east
     -
   * - ``out_tready``
     - in
     - 1
     - east
     -
   * - ``out_tlast``
     - out
     - 1
     - east
     - last beat of an output row
   * - ``out_tuser``
     - out
     - 2
     - east
     - bit 0 on the first beat of a frame; bit 1 on the last beat of a frame in which an
       error was seen
   * - ``tck``, ``tms``, ``tdi``, ``trst_n``
     - in
     - 1 each
     - west
     - IEEE 1149.1 test access port
   * - ``tdo``
     - out
     - 1
     - west
     - changes on the falling edge of ``tck``
   * - ``test_mode``
     - in
     - 1
     - west
     - 1 in shift and capture
   * - ``scan_en``
     - in
     - 1
     - west
     - 1 in shift
   * - ``scan_in``
     - in
     - 32
     - west
     - scan chain inputs
   * - ``scan_out``
     - out
     - 32
     - east
     - scan chain outputs

Pixel streams
-------------

Column group K carries sensor columns 512K to 512K + 511. A row is 256 beats, beat b holding
columns 2b and 2b + 1 of the group. A frame is 2048 rows. The stream has no backpressure. A
lane accepts a beat in every cycle, so a frame takes 524,288 cycles, and frames may follow
each other with no blanking. A cycle with ``pixK_valid`` low carries no beat and may come
anywhere, between rows or within them. ``pixK_sol`` and ``pixK_sof`` count only in a cycle with
``pixK_valid`` high. ``pixK_sof`` starts a frame and resets the row count. The beat count
restarts at every ``pixK_sol``, so a row may end early, before its beat 255.

Input requirement, sensor row length. Frames are exact only while every sensor row lasts at
least 210 cycles from its ``pixK_sol`` to the next, or 114 cycles while every record's depth
code is at most 64, and while every row that ends early delivers every beat that a sample
computed on it reads, whatever the sample's focus weight, and lasts at least 32 cycles after
the last of them. Samples computed on the next row read it again from the row buffer, and
only those of focus weight 0 may read beats that it never delivered. A full row of 256 beats
meets this with any blanking. The bound
comes from the lane's patch generator. The generator takes a row once the row's first beat
has arrived and it has finished the row before. If two or more rows have begun in the
meantime, it jumps to the newest and skips the rows between. Its work on a row is one cycle
for each of up to 18 items (a frame mark, 16 lenslets, a lenslet-row mark) and one cycle for
each word job, launched once its beat has arrived or dropped once that beat can no longer
come. A lenslet has up to 12 jobs on a sensor row above v = 4 and up to 6 otherwise (plan,
Sample rate), so a row takes up to 18 + 16 x 12 = 210 cycles, or 18 + 16 x 6 = 114. Rows
that are all at least that long never leave the generator behind. The same bound covers the
records' round trip. A lane asks for the next row's records when its generator starts a
lenslet row, up to 16 cycles after the row's first beat, and dispatch sends the 64 records
about 70 cycles after the last lane asked. A lenslet row that is cut to a single sensor row
by a frame start must therefore last about 90 cycles, which is less than 114.

A row that ends before its beat 255 must also last at least 32 cycles after the last beat
that one of its samples reads. The generator launches a word job only once the job's beats
have arrived, one job a cycle in the samplers' bank order, and a job of lenslets 0 to 14
can't wait into the next row, whose first beats overwrite its slots of the pixel history.
The 12 jobs of the lenslet that reads the last beat can wait behind up to 12 of the lenslet
before, so 32 cycles cover them with the launch pipeline. Lenslet 15's jobs may wait into
the next row until its first beats reach their slots, so a full row meets this too.

Short rows. Rows that break the requirement give flagged frames, never silent damage, and
the lanes recover at the next frame start with no reset:

- A row that the generator skips sets the job-drop error for the frame that holds the row,
  whether or not a sample falls due on it. A job that needs a beat that its own row or the
  row before it never delivered gets a focus weight of 0, so it adds nothing to its pixel,
  and it sets the job-drop error for its frame unless its focus weight was 0 already. This
  holds for jobs that launch on their row and for those that wait into the next.
- Rows past a frame's 2,048th contribute nothing, so the frame is exact. Each of them sets
  the job-drop error for its frame, which flags the frame if the drain has not finished it.
- The lane follows every frame start and lenslet-row start of its stream, also those of
  rows that the generator skips and of rows past a frame's 2,048th. A skipped frame start
  still advances the lane's frame number and ends the frame before. A skipped row 31 of a
  lenslet row still ends that lenslet row for the drain. A skipped lenslet-row start still
  moves the next-row records to the current-row buffer when the generator takes its next
  row.
- Each lenslet-row start of the stream takes exactly one set of 16 records from dispatch.
  Where the generator skips a lenslet row whole (for example a lenslet row cut to one
  sensor row by a frame start), the set meant for it is discarded and the next lenslet row
  starts without records, which sets the record-missing error as a late set does.
- Each lane therefore asks dispatch for records once for every lenslet-row start, as the
  other lanes do, so record dispatch, the parameter stream's record blocks and the lanes'
  frame numbers stay in step through short rows. Dispatch still counts 64 lenslet rows to
  a frame, and a frame of 2048 rows, short rows or not, leaves its numbering on the output
  frames.

The frames that a short row can damage are the frame that holds it and, when the short row
lies in the last lenslet row before a frame start, the next frame, whose lenslet row 0 can
start before its records arrive. Each such frame is either exact or flagged. Every later
frame is exact and unflagged: the first clean frame is the first one that starts after the
last short row, or the one after it when the last short row lay in the last lenslet row
before that frame's start. The sticky bits keep the errors until the TAP or a core reset
clears them.

Frames cut short. A frame that ends before its row 2047, also inside a lenslet row, holds the
contributions of the samples whose two sensor rows arrived, and the cut itself sets no error.
A frame cut short leaves the twelve output rows of its
last lenslet row J (8J - 2 to 8J + 9) waiting for the drain, where a full frame leaves ten
(502 to 511). The next frame's lenslet row 0 opens ten rows of its own in the lanes' 15 row
slots, so the drain must free seven of the twelve while that lenslet row streams in. Its
later lenslet rows need slots that are freed only once the cut frame has been sent whole,
512 rows of 256 beats, including the rows that its missing lenslet rows never fed. A frame
that follows a frame cut short is therefore either exact or flagged, and slot full may be
set in any lane. It can be exact only while every sensor row of its lenslet row 0 lasts at
least 176 cycles from its ``pixK_sol`` to the next (200 cycles where the cut frame ended
inside a lenslet row). A frame of more than one lenslet row that follows a frame cut short
loses contributions from its lenslet row 1 on, whatever its rows, unless the cut frame lacks
only its last few lenslet rows, so that its remaining rows go out while the next frame's
lenslet row 0 streams in (bench runs ``slots``, ``mid_row`` and ``half_frame``). The contributions that find no slot are dropped, the frame
still has 512 rows, and the lanes recover with no reset: slot full flags only the frame
whose contributions it dropped, and later frames are exact under the same rules as any
other frame. After a full frame the rows of the requirement above are enough.

Row slots within a frame. The 114-cycle bound above comes from the patch generator, and the
drain can fall behind it. Where a lenslet row samples up to its last sensor row (v = 2,
dy near +4) and the next one, at a depth code of at most 64, opens its rows early
(dy = -4), rows shorter than about 122 cycles can run a lane out of row slots with no stall
of ``out_tready`` (bench run ``in_frame``: 114 and 118 cycles fail, 120 and 122 pass). Such
a frame is either exact or flagged slot full, and the lanes recover as above.

The row and frame starts of the four groups come within 8 cycles of each other, as the groups
come from one sensor readout, and the row-length bounds above keep their margins at that skew.
Record dispatch serves a lenslet row to all lanes at once, once every lane has asked for it.

Parameter stream
----------------

The parameter stream carries packets. The first word of a packet is a header, and
``param_tlast`` marks the last word.

.. list-table:: Header word
   :header-rows: 1

   * - bits
     - field
   * - 31:24
     - sync code, 0xC5
   * - 23
     - type: 0 record block, 1 configuration
   * - 22:16
     - payload length in words: 64 for a record block, 6 for a configuration packet
   * - 15:8
     - frame number, modulo 256
   * - 7:6
     - 0
   * - 5:0
     - lenslet row (record block), 0 (configuration)

A record block holds the 64 records of one lenslet row, lenslet i = 0 to 63 in order, as
one word each.

.. list-table:: Record word
   :header-rows: 1

   * - bits
     - field
   * - 6:0
     - dx, signed, 1/16 pixel: -4 to +3 15/16 pixels
   * - 13:7
     - dy, signed, 1/16 pixel
   * - 20:14
     - depth code, 16 times the virtual depth: 32 (v = 2.0) to 96 (v = 6.0)
   * - 22:21
     - lens type, 0 to 2
   * - 31:23
     - 0

A record with a depth code outside 32 to 96 or lens type 3 is replaced by the nominal
record (dx = dy = 0, depth code 64, type 0) and sets the bad-record error.

A configuration packet holds the focus table in six words. Entry e = 8 * type + bin is byte
(e mod 4) of word (e div 4), byte 0 in bits 7:0. The bin of a depth code d is
min(7, (d - 32) div 8). The table is written into shadow registers and takes effect when
record dispatch starts lenslet row 0 of the next frame. The reset value of every entry is
255.

Packet rules:

- A packet whose header has a wrong sync code, an unknown length for its type, or whose
  ``param_tlast`` comes early or late, is discarded through its ``param_tlast`` and sets
  the packet error.
- Frame number F and row r make the sequence number s = 64 F + r (modulo 16,384). Let n be
  the sequence number of the next lenslet row that dispatch will start, and
  delta = (s - n) mod 16,384. A record block with delta of 8,192 or more is late: it is
  discarded and sets the late error. A block with delta from 4 to 8,191 is held:
  ``param_tready`` stays low on its first payload word until dispatch reaches s - 3. A block
  with delta from 0 to 3 is written into a free slot of the ring. Once stored, it replaces
  a block already stored for the same row, which serves dispatch until that moment. While all four slots hold blocks, a block waits
  on its first payload word until dispatch has read one of them, so a block that replaces
  the one of row n while rows n to n + 3 are all stored comes too late.
- Dispatch numbers lenslet rows in its own order, 64 to a frame, whatever the pixel streams
  do. A frame cut short, or one that runs longer than 64 lenslet rows, shifts this
  numbering against the output frames. The record blocks must then follow the dispatch
  order, and a new configuration follows the block's frame number, not the output frame.
  The top's errors still flag the output frame that renders their row (Errors).
- Dispatch reads the 64 records of a row on consecutive cycles, and its reads win over
  writes, so a block written into the slot that dispatch has just passed never overtakes
  the reads of that slot.
- Dispatch passes a row when it starts serving it. A block is stored once its last word has
  been taken, and a block still arriving when dispatch passes its row is late. A row whose
  block is not stored by then renders with nominal records and sets the underrun error, and
  a block for that row that comes later is late too. A discarded or late block leaves a
  block stored before it for the same row in place, so that block renders the row and only
  the packet or late error is set.
- After a core reset, and after a BIST run, the input discards words up to and including
  the first word with ``param_tlast``, dispatch expects frame 0, row 0, and the
  configuration returns to its reset values. A source that starts with a header must first
  send one filler word with ``param_tlast`` set. Dispatch starts row 0 as soon as the lanes
  ask for it, about 520 cycles after the release, so the block for row 0 must be stored by
  then or row 0 renders with nominal records.
- Header bits 7:6, record bits 31:23, and the frame and row fields of a configuration
  header are not checked.
- ``param_tready`` is low while the core is in reset, and from the start of a BIST run
  until the top's two SRAMs have been tested (about 2,600 cycles). The lanes are tested and
  swept for about 2,600 cycles more, during which the ring can fill.

Output stream
-------------

The top sends each frame as 512 rows of 256 beats, rows in order, two pixels a beat, the
even column in the low field. ``out_tlast`` marks beat 255 of every row, ``out_tuser[0]``
beat 0 of row 0, and ``out_tuser[1]`` beat 255 of row 511 when an error was recorded for
that frame. The stream follows AXI4-Stream: once ``out_tvalid`` is high, data stay stable
until ``out_tready`` is seen high. When ``out_tready`` is held low the lanes keep rendering,
and every frame still has 512 rows. Frames of full rows stay exact while ``out_tready`` is
high in at least one cycle of every two, unless they follow a frame cut short. The row-length
bounds of the pixel streams assume that ``out_tready`` is high whenever ``out_tvalid`` is, and
other patterns can run the row slots out. Contributions that find no slot are dropped, and
the frames that lose contributions are flagged. Row slots can also run out with no stall
after a frame cut short and, within a frame, behind rows shorter than about 122 cycles (Pixel
streams, Frames cut short and Row slots within a frame).

A pixel is round(S / W) of its weighted sum S and weight sum W, that is
(S + floor(W / 2)) div W, and 0 where W is 0.

Errors
------

.. list-table::
   :header-rows: 1

   * - error
     - where
     - cause
     - frame it flags
   * - packet
     - top
     - malformed packet
     - the frame that renders the last row that dispatch started (the first frame before
       dispatch has started a row)
   * - late
     - top
     - record block for a row already passed
     - the frame that renders the block's row, or the frame being sent if that one has
       already gone out
   * - underrun
     - top
     - row dispatched with nominal records
     - the frame that renders that row
   * - bad record
     - top
     - depth code or lens type out of range
     - the frame that renders that row
   * - job drop
     - lane
     - the patch generator fell more than its pixel history behind the stream, skipped a
       sensor row, met a job whose beat its row or the row before never delivered, or met
       a row past its frame's 2,048th (see Short rows)
     - the contribution's frame, or the frame of the skipped or surplus row
   * - slot full
     - lane
     - no free row slot for a contribution, behind a stall of ``out_tready`` or after a
       frame cut short (see Frames cut short)
     - the contribution's frame
   * - frame ahead
     - lane
     - a contribution two or more frames ahead of the drain, or one for a row of the frame
       being drained that the drain has already answered
     - the contribution's frame
   * - record missing
     - lane
     - no records for a lenslet row when it starts; the lane keeps the previous row's
       records until the new ones arrive
     - that frame

Each error sets a per-frame flag, reported by ``out_tuser[1]``, and a sticky bit that the TAP
reads and clears. Sticky bits survive a BIST run.

A lane keeps its own flags for the frame being drained and the next one. A lane error in a
frame F two or more frames ahead of the frame D being drained flags every frame from D + 2 to
F, so a frame in that range without an error of its own is flagged too. Every contribution to
such a frame is dropped, so in practice each of them has a frame-ahead error.

The top keeps its own errors (packet, late, underrun and bad record) the same way: exact flags
for the frame being sent and the next one, and a range for frames two or more ahead. Each of
them concerns one row of dispatch's numbering, with its sequence number s (Parameter stream),
and flags the output frame whose lanes render that row. Dispatch's numbering can run apart from
the output frames after a frame cut short, so the top follows pixel stream 0 as lane 0 takes
it: from the first frame start after the lane's zero sweep, every frame start and every 32nd
sensor row after it is a lenslet-row start, and the i-th lenslet-row start since the last
core reset or BIST run (from i = 0) takes the records of row s = i mod 16,384. The frame of
that start is the error's frame G. An error whose lenslet-row start has not come yet waits
for it.

The top places the error by its lead P, the number of frames that have started on pixel
stream 0 since the last core reset or BIST run, less the number of frames that the output has
finished. The first frame after the reset or BIST run does not count. An error of frame G,
placed while the newest frame on pixel stream 0 is C, lies k = P - (C - G) frames ahead of
the frame being sent:

- k of 0 or less flags the frame being sent, or the next frame if the frame being sent ends
  in the same cycle;
- k = 1 flags the next frame;
- k of 2 or more flags every frame from two ahead of the frame being sent up to k ahead.

The top keeps the first lenslet-row start of frame C and of the three frames before it, so
C - G is exact up to 3. A row before the first start f of frame C - 3 is taken to lie in frame
C - 4 - ((f - 1 - s) div 64), as if every earlier frame had 64 lenslet rows. In practice this
concerns late blocks alone, because the other errors concern the row that dispatch started
last, whose lenslet row is the newest or the next on the streams. P must stay
between -256 and 254; beyond that the top's flags are undefined until the next core reset or
BIST run.

Lane ports
----------

All lane ports are synchronous to the lane's ``clk`` except ``rst_n``, which is asserted
asynchronously and released synchronously by the top.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     - north
     - ``clk``, or ``test_clk`` in the test modes
   * - ``rst_n``
     - in
     - 1
     - north
     - synchronized core reset
   * - ``pix_data``, ``pix_valid``, ``pix_sol``, ``pix_sof``
     - in
     - 24, 1, 1, 1
     - south
     - the lane's pixel stream
   * - ``rec_req``
     - out
     - 1
     - north
     - the lane holds no records for its next lenslet row
   * - ``rec_valid``
     - in
     - 1
     - north
     - a record for this lane is on the record bus
   * - ``rec_index``
     - in
     - 4
     - north
     - lenslet within the lane, 0 to 15
   * - ``rec_dx``, ``rec_dy``
     - in
     - 7 each
     - north
     - signed offsets, 1/16 pixel
   * - ``rec_step``
     - in
     - 12
     - north
     - sample step 4 / v, unsigned, 10 fraction bits
   * - ``rec_focus``
     - in
     - 8
     - north
     - focus weight for the lenslet's type and depth
   * - ``drain_req``
     - in
     - 1
     - north
     - one-cycle request for output row ``drain_row`` of the frame being drained
   * - ``drain_row``
     - in
     - 9
     - north
     - output row, 0 to 511
   * - ``drain_valid``
     - out
     - 1
     - north
     - a word of the requested row
   * - ``drain_data``
     - out
     - 64
     - north
     - accumulator word, layout below
   * - ``drain_last``
     - out
     - 1
     - north
     - with the 66th word
   * - ``drain_err``
     - out
     - 1
     - north
     - with ``drain_last``: an error was recorded for the frame being drained
   * - ``bist_start``
     - in
     - 1
     - north
     - one-cycle pulse: start March C- on the lane's three SRAMs
   * - ``bist_busy``
     - out
     - 1
     - north
     - BIST is running or the zero sweep after it is running
   * - ``bist_done``
     - out
     - 1
     - north
     - the last run finished; cleared by ``bist_start`` and by reset
   * - ``bist_fail``
     - out
     - 3
     - north
     - valid with ``bist_done``: ``u_rowbuf``, ``u_bank0``, ``u_bank1``
   * - ``stat_err``
     - out
     - 4
     - north
     - sticky errors: bit 3 job drop, bit 2 slot full, bit 1 frame ahead, bit 0 record
       missing
   * - ``stat_clear``
     - in
     - 1
     - north
     - one-cycle pulse: clear ``stat_err``
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - north
     -
   * - ``scan_in``
     - in
     - 32
     - north, west end, 0.96 um pitch
     - chain segment inputs; eight segments are long and the rest short (see the
       integration notes)
   * - ``scan_out``
     - out
     - 32
     - north, east end, 0.96 um pitch
     - chain segment outputs, each driven by a flop

Record bus
~~~~~~~~~~

``rec_req`` is high while the lane's next-row record buffer is empty and the lane is not in
reset, BIST or its zero sweep. Dispatch starts a lenslet row when ``rec_req`` of all four
lanes is high, and then sends the 64 records of the row on the shared bus in lenslet order,
one a cycle at most, with ``rec_valid`` of lane (i div 16) high for record i. ``rec_req``
falls within two cycles of the lane's 16th record. The lane moves its next-row buffer to its
current-row buffer when its patch generator takes the first row that it works of a lenslet
row (sensor row 32j, or a later row of lenslet row j after a skipped row), which can be up to
16 cycles after the row's first beat while jobs of the previous row finish, and raises
``rec_req`` again. A set meant for a lenslet row that the generator skipped whole is
discarded when it is complete (Short rows). After its zero sweep the lane asks for lenslet
row 0 before the first frame start. Records that arrive after their row has started are
used for the rest of that row, so the lane stays in step with dispatch, and the record
missing error flags the frame. The pixels of that lenslet row are then undefined: sample
rows that fell due before the records arrived are lost, and the lane catches up at most two
sample rows per sensor row.

Drain
~~~~~

Row slots are read and cleared by the drain. The top asks one lane at a time for output row
R of the frame being drained, with a one-cycle ``drain_req``; requests for the rows of a
frame come in order 0 to 511. The lane answers once row R is complete: when lenslet row
min(63, (R + 2) div 8) of that frame has ended, or the lane has started a later frame. A
lenslet row has ended once the patch generator has finished its last sensor row and the
row's last update has reached the accumulator, which can be before that sensor row's last
beat. In a
frame cut short, the rows that need its last lenslet row or a later one complete only when
the lane starts the next frame. A job that waits for a beat of a frame's last sensor row
waits until the next ``pixK_sol``, so a frame whose last row ends before such a beat is
completed only when the next frame starts. The lane then sends words 0 to 65 in order, with
gaps, the last
with ``drain_last``. Word w holds lane columns 2w and 2w + 1; lane column c of lane K is
output column 128K - 2 + c. A complete row that holds no slot is answered with 66 zero
words. A contribution that is dropped takes no slot, so a frame whose contributions are all
dropped is answered with zero rows. After the answer to row 511 the lane moves to the next
frame, and its flags move with it as the error table's notes give. ``drain_req`` while an
answer is in progress is ignored, and so is a request during reset, BIST or the zero sweep.
The top therefore starts draining only after all four lanes have raised ``rec_req`` once
since the last reset or BIST run.

Each lane counts frames modulo 256 and may run up to 254 frames ahead of the frame being
drained, for example behind a long stall of ``out_tready`` or a run of frames cut short. A
lane that has not yet started the frame being drained holds the request until it has. A
lead of more than 254 frames is outside the interface: output data and flags are then
undefined until the next core reset or BIST run.

.. list-table:: Accumulator word
   :header-rows: 1

   * - bits
     - field
   * - 21:0
     - weighted sum, even column
   * - 31:22
     - weight sum, even column
   * - 53:32
     - weighted sum, odd column
   * - 63:54
     - weight sum, odd column

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - row buffer ``u_rowbuf``
     - port B reads the pair of the beat that the pixel input takes, while port A writes
       the beat taken a cycle before
     - the ports address one word in one cycle only when a row of one beat is followed at
       once by the next row, and port B then leaves out its read
   * - accumulator bank
     - two updates of one word in flight
     - the later update takes the sum from the write register, so both count
   * - accumulator bank
     - an update and a drain read in one cycle
     - the update goes first; the drain waits for the bank's next read cycle
   * - accumulator bank
     - an update of a slot just cleared by the drain
     - the update takes zero from the write register
   * - output buffer ``u_outbuf``
     - a write from the normalizer and a read for the output stream in one cycle
     - the write goes first; the read waits a cycle
   * - parameter buffer ``u_parambuf``
     - a write from the parameter input and a read by dispatch in one cycle
     - the read goes first; the input holds ``param_tready`` low for that cycle
   * - ring slot
     - a block arrives for a row that dispatch is passing in the same cycle
     - dispatch wins: the block is late
   * - ring slot
     - a block for a row that is already stored
     - the new block is written into another slot, and dispatch reads the stored one until
       the new block's last word has been taken

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``rst_n``
     - 4 cycles of ``clk``
     - clears the core (lanes, top datapath and BIST engines) and the sticky error bits, and
       aborts a BIST run. After
       release each lane writes zeros to both accumulator banks (520 cycles) and then waits
       for the next frame start; pixels before it are ignored. ``param_tready`` and
       ``out_tvalid`` stay low in reset.
   * - ``trst_n``
     - 2 cycles of ``tck``
     - resets the TAP to Test-Logic-Reset with IDCODE selected, and clears the BIST run and
       error-clear bits, asynchronously. The release must meet the TAP's input timing
       against the rising edge of ``tck``, and the controller moves by ``tms`` from the
       first rising edge after it. The core keeps running; a BIST run in progress
       completes.

The reset of one domain never starts BIST, and no port accepts a transfer while the logic
behind it is in reset.

Test access port
----------------

The TAP is an IEEE 1149.1 controller on ``tck`` with a 4-bit instruction register and no
boundary-scan register. Every register shifts least significant bit first. Capture-IR loads
0001, and Test-Logic-Reset, entered through ``trst_n`` or ``tms``, selects IDCODE and clears
both bits of BIST_CTRL. ``tdo`` is driven at all times; outside Shift-IR and Shift-DR its value
has no meaning.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - length
     - Capture-DR loads
     - Update-DR
   * - IDCODE
     - 0001
     - 32
     - 0x0CA8B001
     - no effect
   * - BIST_CTRL
     - 0010
     - 2
     - the present run and error-clear bits
     - writes both bits
   * - BIST_STATUS
     - 0011
     - 16
     - done, busy and the 14 fail bits
     - no effect
   * - ERR_STATUS
     - 0100
     - 20
     - the sticky error bits
     - no effect
   * - BYPASS
     - 1111 and every code not listed
     - 1
     - 0
     - no effect

.. list-table:: IDCODE
   :header-rows: 1

   * - bits
     - field
     - value
   * - 31:28
     - version
     - 0
   * - 27:12
     - part number
     - 0xCA8B
   * - 11:1
     - manufacturer identity
     - 0 until chip integration assigns it
   * - 0
     - fixed
     - 1

.. list-table:: BIST_CTRL
   :header-rows: 1

   * - bit
     - field
   * - 0
     - run: a rising edge starts March C- on all 14 SRAMs
   * - 1
     - error clear: a rising edge clears every sticky error bit

Update-DR writes both bits, so a scan that changes one bit must shift in the present value of
the other. Each bit reaches ``clk`` through a two-stage synchronizer, and only its rising edge
acts.

.. list-table:: BIST_STATUS
   :header-rows: 1

   * - bit
     - meaning
   * - 0
     - done: the run that the last rising edge of the run bit started has finished
   * - 1
     - busy: a run or the lanes' zero sweep after it is in progress
   * - 2
     - fail, ``u_param_ring.u_parambuf``
   * - 3
     - fail, ``u_out_buffer.u_outbuf``
   * - 3K + 4
     - fail, ``u_laneK.u_row_buffer.u_rowbuf`` (K = 0 to 3)
   * - 3K + 5
     - fail, ``u_laneK.u_accum.u_bank0``
   * - 3K + 6
     - fail, ``u_laneK.u_accum.u_bank1``

.. list-table:: ERR_STATUS
   :header-rows: 1

   * - bit
     - sticky error
   * - 0
     - bad record
   * - 1
     - underrun
   * - 2
     - late
   * - 3
     - packet
   * - 4K + 4
     - record missing, lane K (K = 0 to 3)
   * - 4K + 5
     - frame ahead, lane K
   * - 4K + 6
     - slot full, lane K
   * - 4K + 7
     - job drop, lane K

Done, busy and the error bits reach ``tck`` through two-stage synchronizers, so a capture can
show them up to three ``tck`` cycles late. The fail bits are captured without a synchronizer,
because they hold still while done is 1, and they read 0 while done is 0.

Memory BIST
~~~~~~~~~~~

One March C- engine in each lane and one at the top test all 14 SRAMs at once on ``clk``
through the macros' own BIST ports. The sequence is up(w0), up(r0, w1), up(r1, w0), down(r0,
w1), down(r1, w0), up(r0) with solid data, ten accesses a word, and the two ports of a row
buffer are tested one after the other. A fail bit is set by the first read in which any bit of
the word differs from the expected value. A run takes these steps, with ``clk`` running and
``test_mode`` at 0:

1. Select BIST_CTRL and write the run bit 0, unless it is 0 already, and then 1.
2. Select BIST_STATUS and capture it until done is 1 and busy is 0.
3. Bits 15:2 of that capture are all 0 when every SRAM passed.

The lanes' engines take longest: 5,120 accesses on the banks and 2 x 2,560 on the row buffer,
which with the idle cycles around each change of ``BIST_EN`` make 5,126 cycles. The lanes then
write zeros to both banks for 512 cycles, and busy falls about 5,650 ``clk`` cycles after the
rising edge of the run bit reaches ``clk``. In the testbench the first capture with done 1 and
busy 0 comes 5,668 ``clk`` cycles after the Update-DR that set the run bit (bench run bist),
against the specification's limit of 20,000 cycles. The top's engine tests its two SRAMs in
2,564 cycles.

The edge detectors of both bits reset to 1, so a bit that is already high when the core leaves
reset does nothing, and a new run or clear needs its bit written 0 and then 1. A rising edge
of the run bit during a run restarts it. Done is held low while the synchronized run bit is
low, so the status always refers to the run that the last rising edge started. After a core
reset has aborted a run, done and busy read 0. In test mode the wrappers hold ``BIST_EN`` low,
so a run reaches no array and sets every fail bit.

.. list-table:: What a run overwrites
   :header-rows: 1

   * - state
     - after a run
   * - every word of the 14 SRAMs
     - 0, because the last write of the march is 0; the lanes' sweep writes the banks 0 again
   * - parameter ring, dispatch, configuration, merger and output of the top
     - restarted as after a core reset: the input discards words up to the first
       ``param_tlast``, dispatch expects frame 0, row 0, and the focus table takes its reset
       values
   * - row slots, records and frame state of the lanes
     - cleared: each lane asks for lenslet row 0 and waits for the next frame start
   * - TAP registers
     - kept

An output beat offered when BIST starts completes first, and ``out_tvalid`` then stays low
until the top restarts.
