Top, functional ECO of the frame flags
=====================================

Review R34 changed the top's output stream: its own errors now keep exact flags for the frame
being sent and the next, and a range for frames two or more ahead, placed by the lead of
dispatch over the output (interface note, Errors). The lanes' layout is unchanged. We took
the change into the routed top of the signed-off layouts (commit 31f8fb4, clean run of
2172352) as a functional ECO, not as a new layout.

Flow
----

The base is rebuilt from committed files: the top's layout stages synthesize the RTL that was
signed off, whose two changed files are kept in ``rtl/base/``, and write ``base.odb``. Its DEF
is byte for byte the DEF of the signed-off top. The ECO then runs as three make steps:

- synthesis of the current RTL into ``eco/synth/netlist.v``, with the base's script;
- ``flow/top/eco_patch.py`` compares the registers of both syntheses and writes the patch:
  registers that go (12: ``frame[7:0]`` and ``frame_err[3:0]``), registers that come (20:
  ``lead[8:0]``, ``frame_ended``, ``near_flags[1:0]``, ``far_reach[7:0]``), and registers
  whose cone reads a register that came or went (``out_tuser[1]``). For those 21 registers
  it copies the fan-in cones of the new synthesis (294 cells) and finds where each cone
  starts in the routed base, by register, port buffer or block pin;
- ``flow/top/eco.tcl`` on ``base.odb``: the removed flops leave their chains (their scan
  loads, buffered or not, move to their scan input), the cones and scan flops are created,
  dead gates are swept from the nets that the patch left, each new flop takes the nearest
  clock leaf of its sibling's branch, reset net and scan-enable net with room under the
  fanout limit of 8, and is stitched between two neighbours of one chain on its branch
  where it adds the least wire, within the chains' 2% balance and never after the last
  flop. The router then places only the new cells, with every other cell locked, repairs
  the limits, setup (0.4 ns in hand, as the top's routed stages) and hold (0.15 ns) with
  every cell and net held that no new cell touches, routes the changed nets, and repairs
  antennas. The final stage writes database, netlist, parasitics and reports as for any
  routed design.

``make eco-frozen`` writes the cells that the ECO removed, moved or resized and the flops it
added into ``signoff/carabid_eco.toml``, which the top's sign-off configuration includes as
``[frozen]`` with its reason. ``equiv`` and ``rtl`` compare the patched netlist with the new
synthesis and with the RTL.

Two faults were found and fixed on the way:

- The first synthesis of the new RTL folded the frame end, and with it ``out_tready``, into
  the lead's adder: the router read -0.16 ns into ``lead[8]``. The lead now takes a frame end
  one cycle late, and the distance of an error uses the lead less that pending end, so the
  function is the same and ``out_tready`` stays out of the adder.
- A removed flop's scan output reached the next flop through a buffer, which the first splice
  missed: ``structure`` reported the buffer's input undriven. The splice now follows buffer
  and inverter chains that lead to a scan input.

A first placement that put every new cell at the mean of its pins stretched the cones along
the 2 mm from the ``out_tready`` port to the output stream (router -6.4 ns). Cells now start
at the mean of their pins with four more pulls towards the removed registers, and
``repair_design`` buffers the long inputs.

Results
-------

The figures after the ECO come from the clean run of commit 1494095 (``top-full``, SIGNOFF
PASS, 31 checks, ``frozen`` among them), those before from the clean run of 2172352.

.. list-table::
   :header-rows: 1

   * - figure
     - before (clean run of 2172352)
     - after the ECO (clean run of 1494095)
   * - cells added / removed / resized / moved (``frozen``)
     -
     - 516 / 146 / 0 / 0
   * - of the added: cone cells and new flops, repair cells
     -
     - 233, 283 (the repair remapped part of the cones)
   * - dead cells swept
     -
     - 134
   * - nets rerouted (``frozen``)
     -
     - 782
   * - setup, slow corner
     - +0.447 ns (``out_tready`` to ``out_tuser[1]``)
     - +0.119 ns (``lead[6]`` to ``near_flags[1]``)
   * - worst path from ``out_tready``
     - +0.447 ns to ``out_tuser[1]``
     - +0.281 ns to ``far_reach[4]``
   * - hold, fast corner
     - +0.124 ns
     - +0.125 ns
   * - routed wire (sign-off's ``wire_length_um``)
     - 1,091.3 mm
     - 1,130.2 mm
   * - cell area
     - 224,744 um2
     - 228,622 um2
   * - DRC, LVS, antennas, router markers
     - 0, clean, 0, 0
     - 0, clean, 0, 0
   * - scan chains
     - 554 to 563 flops, 201 lockup latches
     - 554 to 565 flops, 201 lockup latches
   * - synthesized cells of the top
     - 7,910
     - 7,993

A first layout check of the ECO (``signoff run signoff/carabid.toml --only
logic,timing,layout,decks``, run top-eco-phys) read the same setup and hold; its LVS stopped
on the lane, whose GDS had been written again after the lane's own sign-off, so DRC and LVS
are those of the clean run.

The wire grew by 38.9 mm, 3.6%. The cones start at registers of dispatch, the parameter
input and the BIST control and at the ``out_tready`` buffer on the east edge, up to 2 mm
from the output stream, and the repair buffered those inputs.

What was not done: the cones are copied as the new synthesis built them, so the ECO shares
no logic with the cells that stayed; nothing was tried to shorten the path from ``lead`` to
``near_flags``, which is now the top's worst setup path with +0.119 ns.
