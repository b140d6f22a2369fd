# Carabid-PR

Carabid-PR is the focused-plenoptic patch renderer of a multi-focus inspection camera. It
takes the four column groups of a 2048 x 2048, 12-bit sensor behind 64 x 64 lenslets, samples
each lenslet's flipped patch at its calibrated center and virtual depth, blends the patches by
feather and focus weight, and streams out a normalized 512 x 512 image. It is built in IHP
SG13G2 at 115 MHz as one top level, `carabid`, with four copies of the hardened lane
`carabid_lane` and 14 SRAM macros, with full production test: 32 scan chains, capture
patterns through the SRAMs' functional ports, and March C- BIST on every SRAM through an
IEEE 1149.1 TAP.

![Routed lane](doc/img/carabid_lane.png)

## Status

**Release 1.5** is declared on commit 3e205ea. A clean checkout of commit dc75894 ran
`make signoff SIGNOFF_FLAGS=--record`, which gave **SIGNOFF PASS** for `carabid_lane` (run
`lane-full`, 30 checks, the frozen check of the ECO among them) and for `carabid`
(run `top-full`, 30 checks), and then the project's own checks, every one of which
passed but `make cell-counts`, which passed on the same build once it counted the ECO'd
lane against its base's synthesis. `signoff run --release` then passed at both levels in the
same clone on 3e205ea (run record Release 1.5). The figures below come from that clone.
Release 1.4 (commit 961366c) can be rebuilt with `make release-1-4`.

Release 1.5 is release 1.4 with one late change, review R37, for sensor rows shorter than
the row-length requirement (interface note, Pixel streams, Short rows):

- Such rows no longer damage frames without a flag. A row that the lane's patch generator
  skips, and a sample that needs a beat that its row never delivered, set the job-drop error
  for their frame.
- The lanes recover at the next frame start with no reset, BIST run or TAP access. Each
  lane follows every frame and lenslet-row start of its stream, also in rows that it skips,
  and takes one record set for each lenslet-row start, so all four lanes stay in step with
  record dispatch. The first clean frame is the first that starts after the last short row,
  or the one after it when that row lay in the last lenslet row before a frame start.
- The row-length requirement stays the condition for exact frames. The note now also says
  what release 1.4's note left out: a row that ends before its beat 255 must last at least
  32 cycles after the last beat that a sample reads.
- The change was carried into release 1.4's routed lane by a functional ECO (run record
  Lane, functional ECO). The ECO added 1,590 cells and removed 579, cell area
  +12,260 um2 (423,930 to 436,190 um2), 1,590 nets were added, 579 removed and 561 kept nets changed pins; no old cell moved or
  was resized. The lane has 22,102 placed cells and the block 99,811. The top's layout is
  release 1.4's, byte for byte, which `make check-top-unchanged` shows against
  `make release-1-4`'s top, since sign-off's frozen check can't take a start that is the final
  layout itself.
- The bench has twelve runs. `bound` sends rows at their bound and one cycle under it, and
  `short` sends rows of 5 beats, a cut row before a frame start and a skipped lenslet-row
  start, in one lane and in all four. `short` fails on release 1.4's lane. `resets` and
  `backpressure` gained checks that catch two of release 1.4's surviving mutants, and
  `ahead` now plays its second segment, which it never did before (runs/mutants.rst,
  runs/top_r37_short_rows.rst).
- Since release 1.5, `short` has a third segment: a frame of 64 lenslet rows that skips five
  lenslet rows whole, records that reach lane 0 in the cycle in which its next lenslet row
  starts, and a frame start skipped while the frame before drops its jobs. It reaches the
  generator's job-drop hold register. In sign-off's mutant runs it caught lane 95, top 6 and
  top 105, while lane 102 survived, because with the mutant in all four lanes every set comes
  one cycle later and misses the row start. A fourth segment repeats the late set one cycle
  earlier and fails on that mutant (runs/mutants.rst, Lane 102 in every lane). The run
  `full_frame` (`make bench-full-frame`) sends two frames of 64 lenslet rows that end at the
  bound, each followed at once by a frame whose first lenslet rows are at the bound, at depth
  codes of 64 and 96, and passes. It stays out of sign-off's runs to keep their time down
  (runs/bench_full_frame.rst).

Open, and limits of what was run:

- **Row slots after a frame cut short.** `make bench-slots` fails, on the lanes of release
  1.4 and 1.5 alike: cut rows at their bound with depth codes of at most 64, right after a
  frame of two lenslet rows, run out of row slots in lanes 2 and 3 with no stall of the
  output, so frame 1 loses contributions and is flagged (slot full). Twelve rows of the cut
  frame wait for the drain, and no local change frees them in time (runs/rtl_row_slots.rst).
  The interface note now lets a frame that follows a frame cut short be flagged slot full
  when the rows of its first lenslet row last less than 176 cycles. The run's check, which
  expects that frame exact, is kept as it was. It stands in `signoff/pending` (`row-slots`), outside sign-off's bench
  runs.
- The ECO carries whole cones from register outputs, so it changed the 304 tracking
  registers of the record store rather than the one transfer net they select on. The router
  re-wired about 380 unchanged nets. Lane setup is +0.381 ns, close to the guard band
  of +0.35 ns, and the clock tree's timer skew 0.581 ns, close to the limit of 0.6 ns.
- `bound`'s rows at exactly 210 or 114 cycles carry no jobs, and its busiest cut row has 174
  of the generator's 210 cycles of work. Whether a damaged frame is flagged is checked only
  where the model is certain of it.
- Lane 102 survived sign-off's mutant run. The fourth segment of `short` catches it in a
  Verilator build with the mutant in all four lanes, but sign-off's mutant check has not been
  rerun. Both late-set frames of `short` depend on a lag fitted to the cycle in the
  simulator, and a change of the record path's latency must be followed by fitting it
  again (runs/mutants.rst).
- The twelve bench runs took 134 s together, against 119 s for release 1.5's bench in the
  same session (recorded as 111 s at release), over the 40 s that sign-off advises, and CI
  took 29 min against its aim of 20.
- `make cell-counts` failed in the clean run, because it did not yet count the ECO'd lane
  against its base's synthesis; it passed on the same build once that was fixed (run record
  Release 1.5).
- A frame cut short in rows still shifts dispatch's numbering against the output frames, as
  in release 1.4 (review R35), and the record blocks must then follow the dispatch order. The
  fix keeps the lanes in step with dispatch through short rows; it does not realign dispatch
  to the sensor's frames.
- As in release 1.4: the block (99,811 placed cells) is over the aim of 93,000 and 25% over
  the specification's estimate of about 80,000; the guard bands are kept by the routed repair's
  margins, not by a match of readings; timer skew and flat spread have less room than in
  release 1.3; metal fill, the density rules, the kit's stricter antenna deck and at-speed
  tests were not run. The stuck-at patterns treat the SRAMs as black boxes and leave the
  TAP in reset. Every SRAM figure rests on the kit's Liberty views, and the SRAMs' power on
  their typical view.

| target | limit | lane | top | source |
|---|---|---|---|---|
| core clock, slow corner | 8.695 ns, guard band +0.35 ns | setup +0.381 ns | setup +0.468 ns | sign-off slack |
| hold, fast and slow corners, all modes | 0 ns, guard band +0.10 ns | +0.145 ns | +0.151 ns | sign-off slack |
| shift and capture at 20 ns | 0 ns | setup +5.614 ns | setup +2.265 ns, `tdo` on `tck` (release 1.3: +2.329 ns) | sign-off slack |
| flat timing across both levels | guard bands +0.35 / +0.05 ns | | setup +0.341 ns, hold +0.084 ns | `make flat-timing` |
| insertion delay to every flop and SRAM | 5.1 ns | | 4.777 ns worst (shift, slow) | `make clock-tree` |
| clock skew, spread of arrivals and timer's skew | 0.6 ns | | spread 0.383 ns, timer 0.581 ns | `make clock-tree` |
| spread of the level's own sinks | 0.3 ns | 0.158 ns | 0.193 ns | `make clock-check` |
| own sinks against the plan's insertion budget | 2.2 / 4.4 ns +- 0.15 | mean 2.253 ns, SRAM pins 2.285 ns | 4.285 to 4.479 ns (mean 4.356) | `make clock-check` |
| hold cells, share of cell area | 8% / 10% | 2.78% | 4.63% | `make hold-share` |
| scan chains | 32, within 2% | segments of 70 to 307 flops | 562 to 573 flops | `make chain-check` |
| scan wiring, share of routed wire | 5% | 4.30% (68.1 of 1,584 mm) | 3.81% (42.4 of 1,113 mm) | `make scan-share` |
| static IR drop at 1.25 x the heaviest workload (BIST) | 0.6% / 1.0%, 2% added | 0.053% | 0.683%, 0.730% added (VSS) | `make ir-workloads` |
| throughput, all lanes / slowest lane | 8.0 / 2.0 pixels a cycle | 2.0 | 8.0 | bench run workload |
| BIST of all 14 SRAMs | 20,000 cycles | 5,668 | 5,668 | bench run bist |
| SRAM functional ports in capture | every address and data bit | 82 patterns, 6,113 read bits | 82 patterns, 27,081 read bits, all 14 SRAMs | `make sram-ports` |
| stuck-at coverage of the logic | | 99.65% (91.85% of all faults), 614 patterns | 99.64% (91.66%), 1,202 patterns, flat with four lanes | `make atpg` |
| mutants caught, all / control | 85% / 70% | 93.3% / 85% (28 of 30, 17 of 20) | 96.7% / 90% (29 of 30, 18 of 20) | sign-off mutants |
| line and branch coverage | 90% | 99.1% / 97.2% | 99.5% / 98.7% | sign-off coverage |
| DRC, LVS, antennas, router markers | 0 | 0, clean | 0, clean | sign-off |
| die | lane 1.45 to 1.50 mm2 | 997.44 x 1,496.16 um (1.492 mm2) | 4,065.60 x 1,727.46 um | sign-off placement |
| utilization at the start of global placement | 53% | 53.11% (the base lane) | | `make check-floorplan` |
| cells, synthesized / placed | 17,000 / 12,000 / about 80,000 | 16,566 / 22,102 | 8,011 / 11,403; 74,275 / 99,811 with four lanes | `make cell-counts` (the plan's Cell counts section), sign-off size |
| cell area | | 436,190 um2 | 221,090 um2 | sign-off size |
| power, BIST window / rendering at depth 6 | | 35.2 / 24.0 mW | 154.8 / 151.6 mW with the lanes | sign-off power (`lane-full`, `top-full`, `lane-rendering`, `top-rendering`) |

SAMPLERS is 2, the smallest count that sustains depths 2 to 6 at full rate: one sampler
gives 13,456 cells a lane but sustains depths 2 to 4 only (`make trial-samplers`). The top
synthesizes to 8,011 cells against the estimate of 12,000 because its records and output
rows live in SRAMs; no function was added or removed to move the figure (`doc/plan.rst`,
Cell counts). The placed block is 25% above 80,000, mostly the fanout trees that the limit
of 8 needs, the hold buffers of the SRAM inputs and of the guard bands, tie cells, and in
release 1.5 the ECO's 1,087 cone cells and their repair buffers in each lane.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers (SRAMs, clock gate, clock mux, synchronizers, BIST collar and March engine), `lane/`, `top/`, in `base/` the two top files of release 1.0, from which release 1.1's build lays out the top's base, and in `base_lane/` release 1.4's copies of the three lane files that release 1.5 changed, from which `make release-1-4` lays out release 1.4's lane |
| `tb/` | the self-checking top-level testbench: the twelve runs of sign-off, and `far`, `slots` and `full_frame`, each with a make target |
| `model/` | the bit-exact reference model, its tests, and the generator of the bench's vectors in `tests/cases/` |
| `constraints/` | one SDC per level, for the flow and the four modes (func, shift, capture, bist) |
| `flow/` | the layout scripts, one per stage, the chain planner, the hand-off rules and the floorplan check |
| `tools/` | everything that names the tools: make include, synthesis script, hooks, tool notes |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | the sign-off design descriptions |
| `doc/` | plan, interface (ports, TAP register map, BIST), constraints, integration notes and pin tables, analysis and the design-review table |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | own checks (reset X check, scan shift, chains, SRAM ports, stuck-at patterns, power activity, counts, analysis) and their bad inputs |

## Tools

The project needs the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD and KLayout for pictures, the GDS merge and the hand-off
check, Verilator, Python 3.11 with its venv module, the IHP SG13G2 PDK under `PDK_ROOT`,
and the machine's `signoff` command, which is the project's sign-off. Only its SIGNOFF
PASS counts as signed off.

The own checks run in a virtual environment under `build/python`, which make builds with
pip from the pinned packages in `tests/requirements.txt` before the first check that needs
it (`make python-env` builds it alone). The reference model's tests and the case generator
in `model/` are run by hand and need NumPy and pytest besides.

## Use

    make -j4 ci             # the CI test: sign-off's function checks, the lane flow through
                            # placement, equivalence, chain and floorplan checks, early checks
    make place              # both levels through placement
    make final              # both levels from the current RTL to GDS, views and pictures
    make release-1-4        # release 1.4 again: its lane in build/carabid_lane_base and its
                            # top in build/carabid_1_4
    make release-1-5        # release 1.5 again: release 1.4, the lane's ECO to release 1.5's
                            # RTL in build/carabid_lane_1_5 with its equivalence proof and
                            # frozen table, and the top's GDS with that lane in build/carabid_1_5
    make eco-frozen-lane    # that ECO's changed cells into signoff/carabid_lane_1_5_frozen.toml
    make base-top eco-top   # release 1.1's build of the top in build/carabid_base: the
                            # base from rtl/base, then the ECO (not the release)
    make eco-frozen         # that ECO's changed cells into signoff/carabid_eco.toml
    make handoff            # every view of both levels in build/handoff
    make handoff-check      # each view read back by the tool that consumes it
    make signoff            # both levels' whole sign-off, then every own check and the hand-off
    make spare-check        # the spare cells of both levels, placed, held and tied as the
                            # spare stage left them
    make bench-far          # the bench's run far (a lead of 130 frames), 13 min
    make bench-slots        # the bench's run slots, a listed miss (signoff/pending, row-slots)
    make bench-full-frame   # the bench's run full_frame, rows at the bound after full frames
    make scan-floor         # the least scan wire of any chain plan on the lane's placement
    make scan-tours         # the lane's scan segments drawn over its stitched placement
    make large-pictures     # the lane's placement and both routed levels, 1,600 pixels wide,
                            # the top's clock tree by arrival and each level's spare cells
    make worst-paths        # the top's worst setup and hold paths by mode, by class of cause
    make added-cells        # every cell that the layout added, by stage, limit, net, place and need
    make power-groups       # each level's rendering power by group
    make hold-reading       # fast hold from the routed repair's reading to sign-off's, by step
    make layout-figures     # clock buffers and global-route wire of the lane

`build/` is a link to a folder under `/var/cache`, made by hand and not committed.
