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

**Release 1.2** is declared on commit bf9a0c1. A clean checkout of commit 48a7472 ran
`make signoff SIGNOFF_FLAGS=--record`, which gave **SIGNOFF PASS** for `carabid_lane` (run
`lane-full`, 29 checks) and for `carabid` (run `top-full`, 31 checks, the frozen check of
the ECO among them), and then the project's own checks; `signoff run --release` then passed
at both levels in the same clone on bf9a0c1 (`runs/release_1_2.rst`). The figures below
come from that clone. Commit bf9a0c1 adds the recorded figures and the pending list's text,
and later commits change only documents, run records, and pictures with their make target.

Changes since release 1.1 (commit 9e59f38, `runs/release_1_1.rst`):

- The lane is placed for its scan chains. Global placement keeps each clock-gate branch
  together, and the stitch stage pulls each chain's hops together in incremental placement
  rounds and plans again. Scan wiring in the lane fell from 6.68% to **4.04%** of routed
  signal wire and its lockup latches from 836 to 297 (`runs/scan_a5_placement_rounds.rst`).
  Pictures 1,600 pixels wide from the clean run: the lane's scan tours
  (`doc/img/carabid_lane_tours.png`, `make scan-tours`), its placement
  (`doc/img/carabid_lane_place.png`) and both routed levels (`doc/img/carabid_lane_routed.png`,
  `doc/img/carabid_routed.png`, `make large-pictures`).
- The lane's pins and outline are unchanged. Its views changed, so the top was laid out
  again by its committed scripts, base and ECO. The ECO script now taps a clock leaf only
  within 60 um and repeats its setup repair after each route (commit 48a7472).

One own check misses its target, so the design is not signed off in full:

- **The top's own clock sinks arrive from 4.448 to 4.618 ns** at the slow corner, against
  the plan's budget of 4.40 +- 0.15 ns each (`make clock-check`). The routed clock trim
  cannot take stages out of a delay chain that ends on a trim buffer behind inverter pairs,
  so it only resized that buffer. A trim that strips such a buffer brought the sinks to
  4.307 to 4.473 ns, but the ECO on that base then missed setup, so it was not taken. Flat
  timing and the specification's insertion and skew limits pass. It stands in
  `signoff/pending`.

Other limits of what was run:

- The top's worst setup path, from `out_tready` into the output stream, has +0.054 ns; the
  lane's worst setup path fell from +0.732 to +0.537 ns with the new placement, and flat
  hold is +0.033 ns. These are the smallest margins of the block.
- The ten bench runs took 62 s (lane) and 60 s (top) in the clean run, over the 40 s that
  sign-off advises, because the checks of frames run ahead of the drain need whole output
  frames.
  The run `far`, which checks a lead of 128 frames and more, takes 23 million cycles and
  runs only in `make bench-far` (13 min).
- Sensor rows cut to a few beats make the lanes' patch generator drop jobs and skip rows,
  so the lanes fall out of step with dispatch; the interface note does not bound how short
  a row may be, and no run checks it (`runs/top_r34_bench.rst`).
- Not run: metal fill and the density rules (left to the chip), the kit's stricter antenna
  deck, and at-speed or transition tests of any kind. The stuck-at patterns treat the SRAMs
  as black boxes and leave the TAP in reset (`runs/atpg_r1.rst`). Every SRAM figure rests on
  the kit's Liberty views, and the SRAMs' power on their typical view.

| target | limit | lane | top | source |
|---|---|---|---|---|
| core clock, slow corner | 8.695 ns | setup +0.537 ns | setup +0.054 ns | sign-off slack |
| hold, fast corner, all modes | 0 ns | +0.142 ns | +0.144 ns | sign-off slack |
| shift and capture at 20 ns | 0 ns | setup +5.630 ns | setup +6.659 ns | sign-off slack |
| flat timing across both levels | 0 ns | | setup +0.115 ns, hold +0.033 ns | `make flat-timing` |
| insertion delay to every flop and SRAM | 5.1 ns | | 4.829 ns worst (shift, slow) | `make clock-tree` |
| clock skew, spread of arrivals and timer's skew | 0.6 ns | | spread 0.384 ns, timer 0.538 ns | `make clock-tree` |
| spread of the level's own sinks | 0.6 ns | 0.124 ns | 0.169 ns | `make clock-check` |
| own sinks against the plan's insertion budget | 2.2 / 4.4 ns +- 0.15 | mean 2.175 ns | **4.448 to 4.618 ns** (mean 4.536) | `make clock-check` |
| hold cells, share of cell area | 8% / 10% | 3.50% | 6.75% | `make hold-share` |
| scan chains | 32, within 2% | segments of 66 to 274 flops | 554 to 565 flops | `make chain-check` |
| scan wiring, share of routed wire | 5% | 4.04% (58.5 of 1,446 mm) | 4.60% (53.3 of 1,159 mm) | `make scan-share` |
| static IR drop at 1.25 x the heaviest workload (BIST) | 0.6% / 1.0%, 2% added | 0.076% | 0.690%, 0.766% added (VSS) | `make ir-workloads` |
| throughput, all lanes / slowest lane | 8.0 / 2.0 pixels a cycle | 2.0 | 8.0 | bench run workload |
| BIST of all 14 SRAMs | 20,000 cycles | 5,668 | 5,668 | bench run bist |
| SRAM functional ports in capture | every address and data bit | 82 patterns, 6,113 read bits | 82 patterns, 27,081 read bits, all 14 SRAMs | `make sram-ports` |
| stuck-at coverage of the logic | | 99.63% (90.58% of all faults), 580 patterns | 99.63% (90.49%), 980 patterns, flat with four lanes | `make atpg` |
| mutants caught, all / control | 85% / 70% | 86.7% / 85% (26 of 30, 17 of 20) | 100% / 85% (30 of 30, 17 of 20) | sign-off mutants |
| line and branch coverage | 90% | 99.7% / 99.4% | 99.9% / 99.2% | sign-off coverage |
| DRC, LVS, antennas, router markers | 0 | 0, clean | 0, clean | sign-off |
| die | lane 1.45 to 1.50 mm2 | 997.44 x 1,496.16 um (1.492 mm2) | 4,065.60 x 1,727.46 um | sign-off placement |
| utilization at the start of global placement | 53% | 53.11% | | `make check-floorplan` |
| cells, synthesized / placed | 17,000 / 12,000 / about 80,000 | 16,329 / 22,132 | 7,990 for the current RTL (7,875 in the base) / 12,593; 73,191 / 101,121 with four lanes | `make cell-counts`, sign-off size |
| power, BIST window / rendering at depth 6 | | 35.2 / 23.9 mW | 155.2 / 151.9 mW with the lanes | sign-off power (`lane-full`, `top-full`, `lane-rendering`, `top-rendering`) |

SAMPLERS is 2, the smallest count that sustains depths 2 to 6 at full rate: one sampler
gives 13,456 cells a lane but sustains depths 2 to 4 only (`make trial-samplers`). The top
synthesizes to 7,993 cells against the estimate of 12,000 because its records and output
rows live in SRAMs; no function was added or removed to move the figure (`doc/plan.rst`,
Cell counts). The placed block is 26% above 80,000, mostly repair and hold buffers.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers (SRAMs, clock gate, clock mux, synchronizers, BIST collar and March engine), `lane/`, `top/`, and in `base/` the two top files as the routed top's base was signed off with |
| `tb/` | the self-checking top-level testbench, ten runs |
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

    make ci                 # the CI test: sign-off's function checks, the lane flow through
                            # placement, equivalence, chain and floorplan checks, early checks
    make place              # both levels through placement
    make final              # both levels to routed database, GDS and pictures, the top
                            # through its base and the ECO
    make eco-frozen         # the ECO's changed cells into signoff/carabid_eco.toml
    make handoff            # every view of both levels in build/handoff
    make handoff-check      # each view read back by the tool that consumes it
    make signoff            # both levels' whole sign-off, then every own check and the hand-off
    make bench-far          # the bench's run far (a lead of 130 frames), 13 min
    make scan-floor         # the least scan wire of any chain plan on the lane's placement
    make scan-tours         # the lane's scan segments drawn over its stitched placement
    make large-pictures     # the lane's placement and both routed levels, 1,600 pixels wide
    make layout-figures     # clock buffers and global-route wire of the lane

`build/` is a link to a folder under `/var/cache`, made by hand and not committed.
