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

**Release 1.8** is declared on commit e756ffe, whose figures are those recorded in
`runs/signoff.csv`. A clean checkout of commit 5f7dbac ran
`make signoff SIGNOFF_FLAGS=--record`, which gave **SIGNOFF PASS** for `carabid_lane` (run
`lane-full`, 29 checks) and for `carabid` (run `top-full`, 30 checks) in 105 min
beside a CI run, and every one of the project's own checks passed, `make sram-ports` and
`make test-sram-ports` among them. `signoff run --release` then passed at both levels in the
same clone on e756ffe (lane 30 checks, top 31), in 40 min side by side; later commits change
the README and the run records only. By the specification's rule, SIGNOFF PASS at every
level with every own check of `make signoff` passing, the design is signed off; the listed
misses below (row slots) are runs outside that set. The figures below come from that clone
(run record Release 1.8).

Release 1.8 brings back the capture patterns through the SRAMs' functional ports, which
release 1.7 had lost at both levels, and changes nothing else. The row buffer's port B reads
as the pixel input takes a beat, so the patterns now drive `pix_valid`, `pix_sol` and
`pix_sof` of each stream in the capture cycle, and each row buffer read is followed by a
cycle in which its data are captured. A macro that can't be tested no longer stops the
patterns of the others. The RTL, the constraints and the flow are release 1.7's, so the
layouts are too (integration notes, SRAM functional ports; run record Release 1.8).

Release 1.7, whose RTL and layouts release 1.8 keeps, mended five functional faults of
release 1.6 and two eased targets, and laid out both levels once from synthesis, with no ECO
stage:

- A malformed or late record block leaves the block stored for its row in place, so only
  the packet or late error is set. The ring writes a block into a free slot and lets it
  replace the stored one only once it is stored itself.
- A frame longer than 2,048 rows takes record sets for its extra rows but gets no
  contribution from them and is flagged by job drop, and no contribution opens a row slot
  for a row that the drain has answered. Frame two after it is no longer damaged.
- The top's errors (underrun, bad record, packet, late) flag the output frame that renders
  their row, also after frames cut short (review R35), through a unit that follows pixel
  stream 0.
- A job is short when the row before it, read from the row buffer, never delivered a beat it
  needs, and the row buffer reads each pair as its beat comes in. The second change mends a
  fault found with the first: after a row that ended early, beat 0 of the next row was
  paired with a word from two rows back.
- `trst_n` resets the TAP's flops directly, so the first rising edge of `tck` after its
  release moves the controller. Its release is timed against `tck`.
- `scan_en` is timed from its port in shift and capture, at 8 ns of the 20 ns `test_clk`
  period, to every scan flop, clock gate and SRAM enable, and the flow no longer takes its
  paths out. On release 1.6's layout capture read -5.347 ns at the top; release 1.7 reads
  +3.692 ns at the top and +2.075 ns in the lane (constraints note, Scan enable).
- The lane is sized for 53% starting utilization again, with the spare groups counted:
  1,006.08 x 1,509.12 um, starting global placement at 53.00%. The top grows with it to
  4,100.16 x 1,742.58 um.
- Each fault has a bench test that failed on release 1.6 (run record Bench tests for the
  five functional defects of release 1.6): segments of the sign-off runs `packets`, `skew`,
  `short` and `tap`, and `make bench-long-frame` among the own checks. Three more segments
  catch the mutants of the new logic that first survived.
- The interface note states ten rules that a reader had to guess, among them the row
  requirement whatever a sample's focus weight, and two runs outside sign-off check two of
  them: `make bench-group-skew` (8 cycles between the groups) and `make bench-ready-half`
  (`out_tready` high one cycle in two).

Open, and limits of what was run:

- The SRAM port patterns drive the twelve pixel inputs that start a beat, a row and a frame
  in the capture cycle, so the chip must let the tester drive them while the patterns run
  (integration notes, SRAM functional ports). The patterns and the generator are checked in
  simulation without delays; capture mode times those inputs in sign-off.
- **Row slots** (review R39, R41 to R43; each a failing run listed in `signoff/pending`,
  outside sign-off's bench runs). The drain can't run faster than the output stream, and
  each bank keeps 15 row slots, so in these cases a lane runs out of slots with no stall of
  `out_tready`, drops contributions and flags the frame slot full. The lanes recover with
  no reset. The interface note says which frames can be flagged:
  - `make bench-slots`: rows at the bound after a frame cut after two lenslet rows
    (lanes 2 and 3). The note asks 176-cycle rows in the next frame's first lenslet row.
  - `make bench-in-frame`: inside a frame, 114-cycle rows where a lenslet row at v = 2
    samples up to its last sensor row and the next one, at a depth code of at most 64,
    opens its rows early. Rows of 120 cycles pass.
  - `make bench-mid-row`: a frame start inside a lenslet row; the next frame needs rows of
    about 200 cycles.
  - `make bench-half-frame`: a frame cut after lenslet row 31 is still sent as 512 rows, so
    the next frame loses every row from its row 10, whatever its row length. A run on a
    bench copy, not in the repository, showed the same loss after a frame cut after one
    sensor row of its lenslet row 1. Only an interface change or more row slots would close
    it.
- A frame cut short still shifts dispatch's numbering against the output frames, and the
  record blocks must then follow the dispatch order. The error flags no longer shift with it.
- Lane mutant 26 (the drain's answered-row check stuck) has no test: with rows past the
  2,048th adding nothing, no stream inside the interface note reaches it.
- Both late-set frames of `short` depend on a lag fitted to the cycle in the simulator; a
  change of the record path's latency must be followed by fitting it again
  (runs/mutants.rst). The one-cycle-late `rec_req` that lane mutant 102 also causes has no
  test, since the note gives the records' round trip only as about 70 cycles.
- The twelve bench runs take about 220 to 240 s together, over the 40 s that sign-off
  advises, which makes the mutant checks long. CI passed on 5f7dbac in 33 min beside the
  clean sign-off run and on 0c5a8f8 in 26 min alone; the mutants of both levels take most of it.
- The builds of earlier releases (`make base-top eco-top`, `make release-1-4`,
  `make release-1-5`) reproduce them at commit eb4bfce. Release 1.7 changed the RTL of both
  levels, the constraints and the flow, so at later commits they lay out other netlists, and
  release 1.1's base no longer elaborates.
- The block has 101,700 placed cells (99,705 without the spare groups), 27% over the
  specification's estimate of about 80,000. The guard bands are kept by the routed repair's margins, not by a match of readings, and
  flat hold has 0.009 ns over its guard band. Metal fill, the density rules, the kit's
  stricter antenna deck and at-speed tests were not run. The stuck-at patterns treat the
  SRAMs as black boxes, hold the pixel inputs low and leave the TAP in reset. Every SRAM figure rests on the kit's
  Liberty views, and the SRAMs' power on their typical view.

| target | limit | lane | top | source |
|---|---|---|---|---|
| core clock, slow corner | 8.695 ns, guard band +0.35 ns | setup +0.778 ns | setup +0.440 ns | sign-off slack |
| hold, fast and slow corners, all modes | 0 ns, guard band +0.10 ns | +0.133 ns | +0.141 ns | sign-off slack |
| shift and capture at 20 ns, `scan_en` timed from its port | 0 ns | setup +2.075 ns | setup +2.329 ns (`scan_en` +3.692 ns) | sign-off slack |
| flat timing across both levels | guard bands +0.35 / +0.05 ns | | setup +0.435 ns, hold +0.059 ns | `make flat-timing` |
| insertion delay to every flop and SRAM | 5.1 ns | | 4.711 ns worst (shift, slow) | `make clock-tree` |
| clock skew, spread of arrivals and timer's skew | 0.6 ns | | spread 0.319 ns, timer 0.489 ns | `make clock-tree` |
| own sinks against the plan's insertion budget | 2.2 / 4.4 ns +- 0.15 | within targets, 4,404 sinks | within targets, 2,233 sinks | `make clock-check` |
| hold cells, share of cell area | 8% / 10% | 2.99% | 5.14% | `make hold-share` |
| scan chains | 32, within 2% | segments of 66 to 304 flops | 566 to 575 flops | `make chain-check` |
| scan wiring, share of routed wire | 5% | 4.46% (63.3 of 1,420 mm) | 4.07% (45.6 of 1,121 mm) | `make scan-share` |
| static IR drop at 1.25 x the heaviest workload (BIST) | 0.6% / 1.0%, 2% added | 0.044% | 0.675%, 0.706% added (VSS) | `make ir-workloads` |
| throughput, all lanes / slowest lane | 8.0 / 2.0 pixels a cycle | 2.0 | 8.0 | bench run workload |
| BIST of all 14 SRAMs | 20,000 cycles | 5,668 | 5,668 | bench run bist |
| SRAM functional ports in capture | every address and data bit | all 3 macros, both row buffer ports: 110 patterns, 6,113 read data bits | all 14 macros: 110 patterns, 27,081 read data bits | `make sram-ports`, `make test-sram-ports` |
| stuck-at coverage of the logic | 99.6% | 99.62% (90.71% of all faults), 610 patterns | 99.61% (90.66%), 1,088 patterns, flat with four lanes | `make atpg` |
| mutants caught, all / control | 85% / 70% | 90% / 100% (27 of 30, 20 of 20) | 100% / 95% (30 of 30, 19 of 20) | sign-off mutants |
| line and branch coverage | 90% | 100% / 98.9% | 100% / 99.2% | sign-off coverage |
| DRC, LVS, antennas, router markers | 0 | 0, clean | 0, clean | sign-off |
| die | lane 1.500 to 1.532 mm2 | 1,006.08 x 1,509.12 um (1.518 mm2) | 4,100.16 x 1,742.58 um | sign-off placement |
| utilization at the start of global placement | 53% within half a point | 53.00% | | `make check-floorplan` |
| spare cells | 1 to 2% of cell area | 29 groups, 435 cells with ties | 17 groups, 255 cells | `make spare-check`, `make cell-counts` |
| cells, synthesized / placed | 17,000 / 12,000 / about 80,000 | 16,864 / 22,288 (21,853 without spares) | 8,810 / 12,548; 76,266 / 101,700 with four lanes | `make cell-counts` (the plan's Cell counts section), sign-off size |
| cell area | | 438,865 um2 | 240,348 um2 | sign-off size |
| power, BIST window / rendering at depth 6 | | 35.4 / 24.1 mW | 156.9 / 153.4 mW with the lanes | sign-off power (`lane-full`, `top-full`, `lane-rendering`, `top-rendering`) |

SAMPLERS is 2, the smallest count that sustains depths 2 to 6 at full rate: one sampler
gives 13,456 cells a lane but sustains depths 2 to 4 only (`make trial-samplers`). The top
synthesizes to 8,810 cells against the estimate of 12,000 because its records and output
rows live in SRAMs; no function was added or removed to move the figure (`doc/plan.rst`,
Cell counts). The placed block is 27% above 80,000, mostly the fanout trees that the limit
of 8 needs, the hold buffers of the SRAM inputs and of the guard bands, tie cells, and the
1,995 spare and tie cells of the spare groups.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers (SRAMs, clock gate, clock mux, synchronizers, BIST collar and March engine), `lane/`, `top/`, in `base/` the two top files of release 1.0, from which release 1.1's build lays out the top's base, and in `base_lane/` release 1.4's copies of the three lane files that release 1.5 changed, from which `make release-1-4` lays out release 1.4's lane |
| `tb/` | the self-checking top-level testbench: the twelve runs of sign-off, and `far`, `slots`, `full_frame`, `long_frame`, `group_skew`, `ready_half` and the review runs, each with a make target |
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
    make handoff            # every view of both levels in build/handoff
    make handoff-check      # each view read back by the tool that consumes it
    make signoff            # both levels' whole sign-off, then every own check and the hand-off
    make spare-check        # the spare cells of both levels, placed, held and tied as the
                            # spare stage left them
    make bench-far          # the bench's run far (a lead of 130 frames), 13 min
    make bench-slots        # the bench's run slots, a listed miss (signoff/pending, row-slots)
    make bench-full-frame   # the bench's run full_frame, rows at the bound after full frames
    make bench-long-frame   # the bench's run long_frame, a frame 40 rows past its row 2047
    make bench-group-skew   # run group_skew: group 0's starts 8 cycles ahead, then behind
    make bench-ready-half   # run ready_half: full rows with out_tready high one cycle in two
    make scan-floor         # the least scan wire of any chain plan on the lane's placement
    make scan-tours         # the lane's scan segments drawn over its stitched placement
    make large-pictures     # the lane's placement and both routed levels, 1,600 pixels wide,
                            # the top's clock tree by arrival and each level's spare cells
    make worst-paths        # the top's worst setup and hold paths by mode, by class of cause
    make added-cells        # every cell that the layout added, by stage, limit, net, place and need
    make power-groups       # each level's rendering power by group
    make hold-reading       # fast hold from the routed repair's reading to sign-off's, by step
    make layout-figures     # clock buffers and global-route wire of the lane

At commit eb4bfce, and not later, these rebuild earlier releases:

    make release-1-4        # release 1.4 again: its lane in build/carabid_lane_base and its
                            # top in build/carabid_1_4
    make release-1-5        # release 1.5 again: release 1.4, the lane's ECO to release 1.5's
                            # RTL in build/carabid_lane_1_5 with its equivalence proof and
                            # frozen table, and the top's GDS with that lane in build/carabid_1_5
    make eco-frozen-lane    # that ECO's changed cells into signoff/carabid_lane_1_5_frozen.toml
    make base-top eco-top   # release 1.1's build of the top in build/carabid_base: the
                            # base from rtl/base, then the ECO (not the release)
    make eco-frozen         # that ECO's changed cells into signoff/carabid_eco.toml

`build/` is a link to a folder under `/var/cache`, made by hand and not committed.
