Top from its own RTL, delay chains in a clock area
==================================================

Release 1.2 left the top as the routed layout of release 1.0's RTL (``rtl/base``) with the
ECO of release 1.1 on it, laid out again with every build. Its own clock sinks missed the
plan's budget (``make clock-check``: 4.448 to 4.618 ns against 4.40 +- 0.15 ns at the slow
corner) and its setup margin had shrunk from +0.447 ns (1.0) to +0.119 ns (1.1) and
+0.054 ns (1.2). This record covers the top laid out from its current RTL, the clock delay
built in place before routing, and the top's worst paths. The lane's RTL, layout and views
are unchanged: its DEF and slow view are byte for byte those of the clean run of 48a7472.

The top from its RTL
--------------------

The top's layout stages now synthesize ``rtl/top`` as it stands, and its sign-off
configuration reads that synthesis, without the ECO's ``[frozen]`` section. The base and
ECO stages of release 1.1 stay buildable with every setting of the top's, in their own
folder ``build/carabid_base`` (``make base-top eco-top``); they share the top's layout
scripts, so that build now has the clock area below too.

Laid out from its RTL, the output stream's registers and cones are placed with the rest of
the logic by global placement, where the ECO had put them with every other cell locked.
The layout was built in the working tree of commit fdd8513 and again, byte for byte the same
DEF, by the clean checkout of commit 4802580 for release 1.3; the sign-off figures below are
that clean run's (``top-full``), and those of release 1.2 the clean run of 48a7472:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (base of 1.0's RTL, then the ECO)
     - top from its RTL (this record)
   * - flow, worst setup after placement (estimate)
     - +0.18 ns (base, before the ECO)
     - +0.06 ns, ``out_tready`` into the output stream
   * - flow, worst setup and hold after global-route repair
     - +0.425 / +0.101 ns (base)
     - +0.423 / +0.102 ns
   * - flow, worst setup at the slow corner after routing (func)
     - +0.378 ns
     - +0.534 ns
   * - sign-off setup / hold (timing group)
     - +0.054 / +0.144 ns
     - +0.405 / +0.135 ns
   * - flat timing, setup / hold (``make flat-timing``)
     - +0.115 / +0.033 ns
     - +0.405 / +0.053 ns
   * - routed signal wire, scan share (``make scan-share``)
     - 1,159 mm, 4.60%
     - 1,120 mm, 4.77%
   * - hold cells, share of cell area (``make hold-share``)
     - 6.75%
     - 6.74%
   * - placed cells at the top; repair buffers; lockup latches
     - 12,593; 2,349; 208
     - 12,202; 1,890; 199

The estimate after placement is worse than the base's, since the cones of the output
stream now stand among the rest rather than where the ECO put them, but repair at the
clock tree and global route takes both to the same margin, and the routed layout keeps
more of it. Scan wire is the same length (53.4 mm) over less total wire, so its share rose
from 4.60% to 4.77%, still under 5%.

Clock delay in a clock area
---------------------------

Cause. The top's delay chains (``clock_root`` ahead of the trunk, ``clock_top_delay`` for
the top's plain sinks, ``clock_gates_delay`` for its clock gates) are built one inverter
pair at a time, each pair placed on the chain's driver. Legalization then spread the 64
cells of ``clock_top_delay`` over about 40 x 15 um in no order, and the hops added about
0.25 ns (run record Top clock, delay chains trimmed once legal). The trims at the clock
tree stage and after routing had to find that delay again, and after routing the trim
could only resize a trim buffer that ended a chain of pairs: in release 1.2 it added a root
buffer for the lanes' pins and then could not take stages out of ``clock_top_delay``.

Choice. The floorplan keeps an area of ten rows by 60 um free under the clock pins. The
clock tree stage removes that keep-out, builds the chains as before, and then places the
root mux with the root's chain, and each branch buffer with its chain, in the area in
signal order: each chain from a row of its own, every stage beside the one before,
snaking from row to row, and FIRM, so that no legalization moves them. The trim at the
clock tree then measures the wires that routing will give, and the routed trim only
corrects. The routed trim may now take out a trim buffer that ends a chain of inverter
pairs, alone or with pairs behind it (one, three, five or seven stages).

We kept inverter pairs rather than the kit's delay cells: a pair passes both edges alike,
which holds the falling edge that opens the lockup latches in step with the rising edge
(run record Top clock skew, inverter pairs in the delay chains), and the pairs scale over
the corners as the rest of the tree does.

On this layout the area held 17 + 65 + 57 cells in 6 of its 10 rows. The clock tree
stage's trim removed two pairs from each branch chain; the routed trim added one
``sg13g2_buf_2`` behind the root's chain and removed two pairs from each branch chain.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - release 1.2
     - this record
   * - own sinks, ``make clock-check`` (slow corner, derated)
     - 4.40 +- 0.15 ns each
     - 4.448 to 4.618 ns (mean 4.536), FAIL
     - 4.336 to 4.488 ns (mean 4.396), PASS
   * - lanes' clock pins, ``make clock-check``
     - 2.2 ns
     - mean 2.175 ns
     - mean 2.131 ns (2.125 to 2.139)
   * - insertion to every flop and SRAM, ``make clock-tree``
     - 5.1 ns
     - 4.829 ns
     - 4.675 ns (shift, slow)
   * - spread of arrivals (flat) / timer's skew
     - 0.6 ns
     - 0.384 / 0.538 ns
     - 0.265 / 0.406 ns

Worst paths
-----------

``make worst-paths`` lists the top's worst setup paths of each mode at the slow corner and
its worst hold paths at the fast corner, 20 for each path group, one for each endpoint, on
sign-off's parasitics, with the class of each path's cause. In func and bist at the slow
corner:

.. code-block:: text

   class                                                     paths   worst (ns)
   port param_tvalid -> u_param_ring                          4      0.4049
   port param_tvalid -> u_param_input                         5      0.4151
   SRAM u_out_buffer.u_outbuf -> u_out_buffer.u_outbuf_collar  1      0.5037
   u_seam_merger -> u_seam_merger                             1      0.5059
   port out_tready -> u_out_stream                            9      0.5091
   u_test.u_tap_controller -> port tdo                        1      2.2794
   block u_lane3 -> u_test.u_tap_registers                    7      2.7133

The core clock's 20 worst endpoints lie within 0.16 ns of each other in three classes: the
parameter stream's ``param_tvalid`` from the west edge into the input and the ring's slot
flags, the output stream's ``out_tready`` from the east edge into the beat registers, and
one SRAM read into its BIST collar. ``out_tready``, release 1.2's worst path at +0.054 ns,
is now at +0.509 ns. Both port classes are paths from a port budget of the interface note
through the port buffer into a fan-out of a dozen registers; we left them as they are,
since the margin is past release 1.1's +0.119 ns. In shift and capture the worst setup
paths are the TAP's ``tdo`` (+2.279 ns against ``tck``) and lane outputs into lockup latches
(+6.5 ns at 20 ns). At the fast corner the worst hold paths are the parameter data into the
input registers (+0.137 ns), the TAP's shift registers (+0.157 ns), an output-buffer read
into a lockup latch and the SRAMs' inputs (+0.151 to +0.161 ns). The routed repair aims at
0.15 ns of hold, and sign-off's extraction reads the parameter inputs up to 0.013 ns below
that.
