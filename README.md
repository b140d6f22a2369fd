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

**Release 1.6** is declared on commit 4efcad6, which records its figures in `runs/signoff.csv`. A clean checkout of commit bd6e068 ran
`make signoff SIGNOFF_FLAGS=--record`, which gave **SIGNOFF PASS** for `carabid_lane` (run
`lane-full`, 29 checks) and for `carabid` (run `top-full`, 30 checks), and then the
project's own checks, every one of which passed, in 73 min. `signoff run --release` then
passed at both levels in the same clone on 4efcad6 (run record Release 1.6). The figures below come from that clone; the layouts
are those of the first clean run of 89cc511, byte for byte. Release 1.5 (commit 3e205ea)
is rebuilt by `make release-1-5` and release 1.4 (961366c) by `make release-1-4`.

Release 1.6 has release 1.5's RTL and function, laid out afresh:

- Both levels are laid out from synthesis of the current RTL, with no ECO stage. The lane
  keeps release 1.4's outline, 997.44 x 1,496.16 um, which the top abuts, and starts global
  placement at 53.85% utilization. Lane setup is +0.994 ns (release 1.5: +0.381 ns) and the
  timer skew 0.522 ns (0.581 ns). Two settings changed from release 1.4 (run record Fresh
  layout of both levels): the lane's global route repairs hold to the routed margin of
  0.16 ns, and the top's placement weights the SRAM read nets and the collars' fail
  registers, which brings each collar nearer its macro.
- Both levels carry spare cells for metal-only ECOs (plan, Spare cells; integration notes):
  29 groups in a lane and 16 at the top, each of two NAND2, two NOR2, two inverters, an
  AOI21, an OAI21, a MUX2, a resettable flop and a buffer with their own tie cells, 1.3% of
  the lane's and 1.5% of the top's cell area. They are placed by a script that queries the
  free rows away from the SRAMs' pin edges and the lanes' channel, inputs tied and outputs
  open, and the spare flops are sinks of the clock tree, off the scan chains. ATPG counts
  their faults as a class of their own, and `make spare-check` finds every one in place,
  fixed and tied in the final databases (picture: `doc/img/carabid_lane_spares.png`).
- The row-slot margin at a frame start is derived for rows at the length bound (plan, Row
  slots). A full frame followed by rows at the bound passes (`make bench-full-frame`). The
  review of that derivation found three more cases, each confirmed by a run, and no local
  change closes any of the four (open items below).
- The four mutants of release 1.5's new logic with no test are caught (lane 95 and 102,
  top 6 and 105), and a run reaches the generator's job-drop hold register.
- CI runs both levels' function checks side by side with the layout (`make -j4 ci`).

Open, and limits of what was run:

- **Row slots** (review R39, R41 to R43; each a failing run listed in `signoff/pending`,
  outside sign-off's bench runs). The drain can't run faster than the output stream, and
  each bank keeps 15 row slots, so in these cases a lane runs out of slots with no stall of
  `out_tready`, drops contributions and flags the frame slot full. The lanes recover with
  no reset. The interface note now says which frames can be flagged:
  - `make bench-slots`: rows at the bound after a frame cut after two lenslet rows
    (lanes 2 and 3). The note asks 176-cycle rows in the next frame's first lenslet row.
  - `make bench-in-frame`: inside a frame, 114-cycle rows where a lenslet row at v = 2
    samples up to its last sensor row and the next one, at a depth code of at most 64,
    opens its rows early. Rows of 120 cycles pass.
  - `make bench-mid-row`: a frame start inside a lenslet row; the next frame needs rows of
    about 200 cycles.
  - `make bench-half-frame`: a frame cut after lenslet row 31 is still sent as 512 rows, so
    the next frame loses every row from its row 10, whatever its row length. Only an
    interface change or more row slots would close it.
- Both late-set frames of `short` depend on a lag fitted to the cycle in the simulator; a
  change of the record path's latency must be followed by fitting it again
  (runs/mutants.rst). The one-cycle-late `rec_req` that lane mutant 102 also causes has no
  test, since the note gives the records' round trip only as about 70 cycles.
- The twelve bench runs take about 140 s together, over the 40 s that sign-off advises,
  which makes the mutant checks long. CI took 18 min alone on 62c6582, within its aim of 20, and 25 to 32 min beside sign-off
  runs on bd6e068 and 4efcad6.
- A frame cut short in rows still shifts dispatch's numbering against the output frames
  (review R35), and the record blocks must then follow the dispatch order.
- The block has 98,888 placed cells (96,908 without the spare groups), 24% over the
  specification's estimate of about 80,000. The guard bands are kept by the routed repair's
  margins, not by a match of readings. Metal fill, the density rules, the kit's stricter
  antenna deck and at-speed tests were not run. The stuck-at patterns treat the SRAMs as
  black boxes and leave the TAP in reset. Every SRAM figure rests on the kit's Liberty
  views, and the SRAMs' power on their typical view.
- `make flat-timing` failed in the first clean run, because it counted the spare cells' open
  outputs as drivers without parasitics; it passed on the same build once fixed (run record
  Release 1.6).

| target | limit | lane | top | source |
|---|---|---|---|---|
| core clock, slow corner | 8.695 ns, guard band +0.35 ns | setup +0.994 ns | setup +0.509 ns | sign-off slack |
| hold, fast and slow corners, all modes | 0 ns, guard band +0.10 ns | +0.146 ns | +0.135 ns | sign-off slack |
| shift and capture at 20 ns | 0 ns | setup +5.765 ns | setup +2.276 ns | sign-off slack |
| flat timing across both levels | guard bands +0.35 / +0.05 ns | | setup +0.414 ns, hold +0.067 ns | `make flat-timing` |
| insertion delay to every flop and SRAM | 5.1 ns | | 4.768 ns worst (shift, slow) | `make clock-tree` |
| clock skew, spread of arrivals and timer's skew | 0.6 ns | | spread 0.335 ns, timer 0.522 ns | `make clock-tree` |
| spread of the level's own sinks | 0.3 ns | 0.172 ns | 0.135 ns | `make clock-check` |
| own sinks against the plan's insertion budget | 2.2 / 4.4 ns +- 0.15 | mean 2.200 ns, SRAM pins 2.162 ns | 4.368 to 4.503 ns (mean 4.409) | `make clock-check` |
| hold cells, share of cell area | 8% / 10% | 2.82% | 4.75% | `make hold-share` |
| scan chains | 32, within 2% | segments of 74 to 278 flops | 561 to 570 flops | `make chain-check` |
| scan wiring, share of routed wire | 5% | 4.39% (62.2 of 1,418 mm) | 4.31% (45.8 of 1,063 mm) | `make scan-share` |
| static IR drop at 1.25 x the heaviest workload (BIST) | 0.6% / 1.0%, 2% added | 0.049% | 0.683%, 0.732% added (VSS) | `make ir-workloads` |
| throughput, all lanes / slowest lane | 8.0 / 2.0 pixels a cycle | 2.0 | 8.0 | bench run workload |
| BIST of all 14 SRAMs | 20,000 cycles | 5,668 | 5,668 | bench run bist |
| SRAM functional ports in capture | every address and data bit | 82 patterns, 6,113 read bits | 82 patterns, 27,081 read bits, all 14 SRAMs | `make sram-ports` |
| stuck-at coverage of the logic | 99.6% | 99.67% (90.96% of all faults), 609 patterns | 99.66% (90.77%), 1,074 patterns, flat with four lanes | `make atpg` |
| mutants caught, all / control | 85% / 70% | 93.3% / 95% (28 of 30, 19 of 20) | 100% / 95% (30 of 30, 19 of 20) | sign-off mutants |
| line and branch coverage | 90% | 100% / 98.6% | 100% / 99.3% | sign-off coverage |
| DRC, LVS, antennas, router markers | 0 | 0, clean | 0, clean | sign-off |
| die | lane 1.45 to 1.50 mm2 | 997.44 x 1,496.16 um (1.492 mm2) | 4,065.60 x 1,727.46 um | sign-off placement |
| utilization at the start of global placement | 54% (the outline is release 1.4's) | 53.85% | | `make check-floorplan` |
| spare cells | 1 to 2% of cell area | 29 groups, 435 cells with ties | 16 groups, 240 cells | `make spare-check`, `make cell-counts` |
| cells, synthesized / placed | 17,000 / 12,000 / about 80,000 | 16,566 / 21,811 (21,376 without spares) | 8,216 / 11,644; 74,480 / 98,888 with four lanes | `make cell-counts` (the plan's Cell counts section), sign-off size |
| cell area | | 430,782 um2 | 223,661 um2 | sign-off size |
| power, BIST window / rendering at depth 6 | | 35.2 / 23.8 mW | 155.2 / 151.8 mW with the lanes | sign-off power (`lane-full`, `top-full`, `lane-rendering`, `top-rendering`) |

SAMPLERS is 2, the smallest count that sustains depths 2 to 6 at full rate: one sampler
gives 13,456 cells a lane but sustains depths 2 to 4 only (`make trial-samplers`). The top
synthesizes to 8,216 cells against the estimate of 12,000 because its records and output
rows live in SRAMs; no function was added or removed to move the figure (`doc/plan.rst`,
Cell counts). The placed block is 24% above 80,000, mostly the fanout trees that the limit
of 8 needs, the hold buffers of the SRAM inputs and of the guard bands, tie cells, and the
1,980 spare and tie cells of the spare groups.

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
