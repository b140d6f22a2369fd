Lane, functional ECO for short sensor rows
==========================================

Review R37 changed the lane's patch generator and record store: the generator follows every
frame and lenslet-row start of its stream, each lenslet-row start takes one record set, and
skipped rows and missing beats set the job-drop error (interface note, Short rows). We took
the change into release 1.4's routed lane as a functional ECO. The top keeps release 1.4's
layout.

Flow
----

- The base lane is laid out from release 1.4's copies of the three changed files in
  ``rtl/base_lane/`` into ``build/carabid_lane_base``. Its ``final.def``, ``final.v``,
  synthesis netlist, chain report, LEF and slow view are byte for byte release 1.4's.
- The current RTL is synthesized with the base's script. ``flow/lane/eco_patch.py`` finds
  the ends whose function changed: it simulates both syntheses on 4,096 random patterns and
  proves every end whose bits agree with a SAT solver; an unfinished proof counts as
  changed. It copies the new synthesis's fan-in cone of each changed end, from register
  outputs, ports and macro pins of the base.
- ``flow/lane/eco.tcl`` on the base's routed database: dead cells are swept, new cells are
  seeded in waves at the median of their placed pins and refined six times, with every old
  cell locked, then legalized. A new flop takes a copy of the clock leaf whose upper driver
  is nearest, placed within 60 um of that driver. New flops join the lane segments of the
  shortest top chains. Only the new and changed nets are repaired (slew 0.5 ns) and
  rerouted, in rounds that stop once setup gains under 0.01 ns.
- The lane's final stage follows. The routed netlist is proved equal to the lane's RTL by
  the equivalence checker (exit 0), and the check fails on a copy with one new NAND turned
  into a NOR. ``flow/lane/eco_frozen.py`` writes the frozen table, which
  ``signoff/carabid_lane.toml`` includes.
- The top is laid out from the base lane's views, so its DEF is release 1.4's, and its GDS,
  sign-off and own checks take the ECO'd lane. Its frozen table keeps every key against
  ``make release-1-4``'s top.

Rounds
------

The first RTL dropped a job whose beat never came. That changed ``launch`` and ``drop``,
and so the enables of the whole generator pipeline: 545 registers changed, 3,386 cells were
added, and the new cells all started on one point, at -18 ns. Five repair and route rounds
reached -0.43 ns in the router's reading and -1.55 ns at sign-off, with 62 new clock pins at
273 ps of slew. The RTL was revised: such a job now launches as before with zero focus
weight, which leaves the pipeline's enables alone. The 304 tracking registers of the record
store still change, because their data mux selects on the new transfer condition.

.. list-table::
   :header-rows: 1

   * - round
     - change
     - sign-off setup / hold (ns)
     - result
   * - r1
     - median seeding of new cells
     - -0.000 / 0.090
     - clock-check spread 0.310 ns, a new leaf 350 um from its upper driver
   * - r2
     - ECO setup margin 0.9 ns, leaf copied from the nearest upper driver
     - 0.365 / 0.127
     - macro pins' mean 2.319 ns, two new leaves on one branch
   * - r3
     - new leaf within 60 um of its upper driver
     - 0.080 / 0.134
     - macro pins' mean 2.310 ns
   * - r4
     - revised RTL, leaf fanout 10, stitching fix
     - 0.155 / 0.140
     - fanout 10 over the limit of 8, reverted
   * - r5
     - new nets repaired to 0.5 ns slew
     - 0.342 / 0.146
     - 371.7 fF against 300 fF on a re-wired old net
   * - r6
     - repair price 20 to 40 um2 a ns
     - 0.381 / 0.145
     - every timing check passes

The router's setup margin is 0.9 ns, above the lane's 0.5 ns, because sign-off read the new
long wires about 0.5 ns slower than the router did (+0.509 ns in the router was -0.000 ns at
sign-off). The worst paths run from ``job_count`` into ``drop_held_frame``: the new logic
compares job state near y = 1,020 um with ``u_pixel_in.beat_index`` near y = 175 um.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - first RTL
     - revised RTL (r6)
   * - changed registers
     - 545
     - 348 (304 of them ``u_records.g_track``)
   * - registers added / removed
     - 56 / 1
     - 56 / 1
   * - clock-gate enables changed
     - 17
     - 17
   * - cells added
     - 3,386
     - 1,590 (1,100 cone cells, 56 flops, 3 clock leaves, about 431 repair cells)
   * - cells removed
     - 1,484
     - 579
   * - old cells moved or resized
     -
     - 0
   * - cell area
     - +20,345 um2
     - +12,269 um2 (820,397 to 832,666, with fill)
   * - nets added / gone / with changed pins
     -
     - 1,590 / 579 / 561
   * - unchanged nets that the router re-wired
     - 1,173
     - 380 of 20,257 (16 clock nets)

Sign-off timing of r6 in the working build (setup / hold, ns); the clean run of release 1.5
gives its own figures in its release record:

.. list-table::
   :header-rows: 1

   * - mode
     - slow
     - typical
     - fast
   * - func, bist
     - 0.381 / 0.417
     - 2.137 / 0.250
     - 2.563 / 0.145
   * - shift, capture
     - 5.614 / 0.417
     - 6.341 / 0.250
     - 6.746 / 0.145

Lane clock slew 100 ps, clock-check mean 2.253 ns (2.187 to 2.345) and SRAM pins 2.285 ns.
Top chains 562 to 573 flops, within 2%. The top's timing against the ECO'd views passes
(setup +0.468 ns, hold +0.151 ns).

Open
----

- The router re-wires about 380 unchanged nets. In r5 one grew over the capacitance limit,
  which the repair could not mend because old nets are held. r6 has none, but another ECO
  could.
- Setup is 0.03 ns over the guard band, and the router's own hold reading (0.142 ns) is
  under its 0.16 ns margin, while sign-off reads 0.145 ns.
- The ECO carries whole cones from register outputs. Rewiring the base's transfer and
  swap nets at their drivers would have changed far fewer cells, but the patch does not
  match internal nets of the two syntheses.
