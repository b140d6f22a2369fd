Release 1.8
===========

Release 1.8 restores the capture patterns through the SRAMs' functional ports, which release
1.7 lost at both levels. The mend lies in the pattern generator and its benches. The RTL, the
constraints and the flow are release 1.7's, so both levels keep release 1.7's layouts, and
the clean run below builds them again from the committed files.

The miss
--------

Release 1.7's row buffer reads each pair on port B as the pixel input takes its beat
(``lane_row_buffer``): ``B_MEN`` follows ``pix_valid`` through the accept of a beat, and
``B_ADDR`` is the next beat index, 0 on ``pix_sol`` or ``pix_sof``. The capture patterns held
every input low but ``rst_n`` (and ``tms`` at the top), so port B's enable was constant 0 in
capture. The generator then found no reading port on the row buffer and stopped for all 14
macros. The clean run of release 1.7 (commit ef4ecd3) gave:

.. code-block:: text

   carabid_lane: SRAM-PORTS FAIL, u_row_buffer.u_rowbuf.u_macro: no port both writes and reads through its functional pins
   carabid:      SRAM-PORTS FAIL, u_lane0/u_row_buffer.u_rowbuf.u_macro: no port both writes and reads through its functional pins

A trial with ``pix_valid`` held high throughout (not committed) wrote 82 patterns at the lane
but left 144 requirements unmet, the 24 read data bits of the reads at 0x40, 0x80 and 0xff
in both rounds:

.. code-block:: text

   requirement: pattern 64: no scan flop can capture u_row_buffer.u_rowbuf.u_macro B_DOUT[0] after the read at 0x80 of pattern 63
   requirement: pattern 65: no scan flop can capture u_row_buffer.u_rowbuf.u_macro B_DOUT[0] after the read at 0xff of pattern 64
   SRAM-PORTS FAIL, 144 requirements could not be met

Diagnosis
---------

Port B's read data reach scan flops only in the pixel history, whose entry ``beat_index[3:0]``
is clocked only while ``beat_valid`` is 1, and ``beat_valid`` is port A's ``MEN``. So a read is
captured only in a cycle in which port A writes at ``beat_index``. Reads came back to back, and
the next read's address is ``beat_index + 1``, so port A had to write the word just below the
next read. After the reads at 0x40, 0x80 and 0xff the next reads are 0x80, 0xff and 0xfe, and
the words below them (0x7f, 0xfe, 0xfd) are test addresses still to be read. The generator
had already fixed the guard that keeps port A off unread words, without the rewrite of the
same word, when it tried the capture.
With ``pix_valid`` held high port B also read in every cycle, so no idle cycle was possible.

Two causes, both in the generator: it held the inputs that port B reads from, and it scheduled
the row buffer's reads back to back. A third weakness made the miss total: one macro that could
not be tested stopped the patterns of the other 13.

A registered read address and enable in the row buffer was not taken: a read from registers
of this cycle's beat comes a cycle later, on the edge at which port A writes the same beat, so
the pair read would need the whole pixel path one cycle longer. The pixel inputs are inputs of
the block that a tester can drive, and capture mode times them from their ports with the pixel
streams' input budget, so the patterns can drive them.

Mend
----

- ``--drive PORT`` makes an input a variable of each pattern's capture cycle, low in shift.
  The lane drives ``pix_valid``, ``pix_sol`` and ``pix_sof``, the top the same three of each of
  its four streams. The vectors carry the driven bits as a fifth column and the generator
  writes their names to ``inputs.txt``; the player stops if the bench names them otherwise.
- A macro whose read data can't be captured is spaced: each observed read is followed by a gap,
  a cycle in which the reading port is idle and the data are captured, with port A free to
  write any word not still to be read. The generator finds such macros in a first pass and
  generates again. Only the row buffers are spaced.
- A macro whose ports fail a requirement is named untested; the patterns of the others are
  written and run, and the check fails on the generator's verdict (exit 1, against exit 2 when
  no pattern can be written).
- ``make test-sram-ports`` gains a planted fault on the row buffer (``B_ADDR[7]`` tied low) and
  a run with the pixel inputs held low, in which the generator must name the row buffer alone
  untested and its patterns for the two banks must pass.

Results
-------

On the final netlists of release 1.7 in a working tree, and again in the clean run below:

.. list-table::
   :header-rows: 1

   * - level
     - release 1.6
     - release 1.7
     - release 1.8
   * - lane
     - 82 patterns, 6,113 read data bits
     - none (FAIL)
     - 110 patterns, 6,113 read data bits, 33,854 ``test_clk`` cycles
   * - top
     - 82 patterns, 27,081 read data bits
     - none (FAIL)
     - 110 patterns, 27,081 read data bits, 63,935 ``test_clk`` cycles

Every address and data bit of all 14 macros is seen at 0 and 1, and both ports of each row
buffer are tested (port A 8 of 8 address bits and 24 of 32 data bits, port B 8 of 8 and 24 of
32, the others tied). The 28 extra patterns are the row buffers' gaps, 18 in each round.

.. code-block:: text

   test-sram-ports carabid_lane: PASS, the bad input fails with: FAIL u_accum.u_bank0.u_macro A_DOUT[51] after the read at 0x0 of pattern 20, ...
   test-sram-ports carabid_lane row buffer: PASS, the bad input fails with: FAIL u_row_buffer.u_rowbuf.u_macro B_DOUT[16] after the read at 0x80 of pattern 34, ...
   test-sram-ports carabid: PASS, the bad input fails with: FAIL u_out_buffer.u_outbuf.u_macro A_DOUT[17] after the read at 0x1 of pattern 19, ...
   test-sram-ports carabid_lane held: PASS, 82 patterns, 5248 read data bits compared, 25314 test clock cycles

Sign-off
--------

A clean checkout of commit 5f7dbac ran ``make signoff SIGNOFF_FLAGS=--record`` in 105 min,
beside a CI run of the same commit (which passed in 33 min). It built both levels from
synthesis, ran sign-off and then every own check:

.. code-block:: text

   SIGNOFF PASS carabid_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS carabid: 30 passed; not applicable: frozen, rebuilt, faults, record
   sram-ports carabid_lane simulation: PASS, 110 patterns, 6113 read data bits compared, 33854 test clock cycles
   sram-ports carabid_lane: PASS, 110 patterns for 3 macros
   sram-ports carabid simulation: PASS, 110 patterns, 27081 read data bits compared, 63935 test clock cycles
   sram-ports carabid: PASS, 110 patterns for 14 macros
   chain-check carabid: PASS, 32 chains of 566 to 575 flops, 220 lockup latches, 17 spare flops off the chains (29 in each carabid_lane), no faults
   flat-timing: PASS, worst setup 0.435 ns (func slow), worst hold 0.059 ns (shift fast), 8 sessions

Every other own check passed as well (x-check, chain-check, scan-shift, test-sram-ports,
atpg, clock-check, spare-check, bench-full-frame, bench-long-frame, the analysis checks,
cell-counts, handoff, handoff-check). The layouts came out as release 1.7's: each figure of
the four sign-off reports (``lane-full``, ``top-full``, ``lane-rendering``, ``top-rendering``)
equals that of release 1.7's clean run but the bench's simulation time, and the recorded
``runs/signoff.csv`` did not change. The release's figures are therefore release 1.7's:
setup +0.778 / +0.440 ns, hold +0.133 / +0.141 ns, flat +0.435 / +0.059 ns, stuck-at
99.62% / 99.61% with 610 / 1,088 patterns.

``signoff run --release`` then passed at both levels in the same clone on commit e756ffe,
which adds only documents to 5f7dbac, the two levels side by side in 40 min:

.. code-block:: text

   SIGNOFF PASS carabid_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS carabid: 31 passed; not applicable: frozen, rebuilt, faults

Not run
-------

- The RTL did not change, so no bench segment was added; the pair read that release 1.7
  mended is unchanged and its defect tests run in sign-off's bench runs as before.
- No new layout: the RTL, constraints and flow are release 1.7's.
- The kit's stricter antenna deck, metal fill and the density rules, and at-speed patterns.
- The stuck-at patterns (``make atpg``) still hold the pixel inputs low in capture.
