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

**Release 1.3** is declared on commit f3cc59c. A clean checkout of commit 4802580 ran
`make signoff SIGNOFF_FLAGS=--record`, which gave **SIGNOFF PASS** for `carabid_lane` (run
`lane-full`, 29 checks) and for `carabid` (run `top-full`, 30 checks), and then the
project's own checks, every one of which passed; `signoff run --release` then passed at
both levels in the same clone on f3cc59c (`runs/release_1_3.rst`). The figures below come
from that clone. Commit f3cc59c adds the recorded figures and the pending list. Later
commits add documents, pictures, the added-cells analysis and the options of the area
recovery trial, which are off by default: with them off, a clean checkout of e613d9a rebuilt
both levels' synthesis, DEF and the lane's views byte for byte those of the release.

Changes since release 1.2 (commit bf9a0c1, `runs/release_1_2.rst`):

- The top is laid out from its current RTL. Its layout stages synthesize `rtl/top` as it
  stands, and its sign-off reads that synthesis, with no frozen section. Release 1.1's build
  (the routed layout of release 1.0's RTL in `rtl/base`, then the ECO) stays buildable in
  `build/carabid_base` by `make base-top eco-top`, as the record of that release; it is not
  the release. The top's setup margin went from +0.054 to **+0.405 ns**, and flat timing
  from +0.115 / +0.033 to **+0.405 / +0.053 ns** (`runs/top_r10_own_rtl.rst`).
- The top's clock delay chains stand in a clock area of their own under the clock pins,
  placed in signal order and held there, so legalization no longer spreads them; the
  routed trim may now strip a trim buffer at a chain's end. The top's own sinks arrive from
  4.336 to 4.488 ns against the plan's 4.40 +- 0.15 ns (**clock-check passes** at both
  levels), and the timer's skew fell from 0.538 to 0.406 ns. `doc/img/carabid_clock_tree.png`
  shows the tree by arrival, and `doc/img/carabid_routed.png` the routed top (`make
  large-pictures`).
- `make worst-paths` lists the top's worst paths of each mode by class of cause.
- The interface note states how long a sensor row must be for the lanes to stay in step
  with dispatch: at least 210 cycles from one `pixK_sol` to the next, or 114 while every
  depth code is at most 64. Full rows of 256 beats meet it.
- The lane is unchanged: its DEF and views are byte for byte those of release 1.2.

Since release 1.3, area recovery was tried and not released (`runs/area_r1_recovery.rst`).
`make added-cells` traces every cell that the layout adds to its stage, limit, net and place
(`doc/analysis.rst`, Cells added by the layout): most repair buffers sit on the tie nets and
the scan enable, where the fanout limit of 8 was met one repair buffer after another, and on
SRAM outputs whose views set a limit that no load meets; most hold buffers come from the
routed hold margin. Planned trees for those nets took the placed block from 100,730 to
97,300 cells and the lane's cell area from 429,561 to 425,074 um2 (`make final AREA_TRIAL=1`),
but no trial kept every margin of release 1.3 at both levels: in the best one the lane's
SRAM clock pins missed the plan's insertion window by 0.004 ns, and the top's setup fell to
+0.375 ns and one SRAM input broke its slew limit. Release 1.3 stands, and the flow's
defaults build it byte for byte.

Open, and limits of what was run:

- **No run checks the sensor row requirement.** It is derived from the patch generator and
  from the bench's failures on rows of 5 and 32 beats (`runs/top_r34_bench.rst`); it stands
  in `signoff/pending`.
- The smallest margins: the top's worst setup path is now the parameter stream's
  `param_tvalid` into the ring's slot flags (+0.405 ns); flat hold is +0.053 ns, in shift at
  the fast corner; scan wiring at the top is 4.77%, up from 4.60% over less total wire.
- The ten bench runs took 62 s (lane) and 50 s (top) in the clean run, over the 40 s that
  sign-off advises, because the checks of frames run ahead of the drain need whole output
  frames.
  The run `far`, which checks a lead of 128 frames and more, takes 23 million cycles and
  runs only in `make bench-far` (13 min); it was not run for this release (RTL and bench
  unchanged).
- Not run: metal fill and the density rules (left to the chip), the kit's stricter antenna
  deck, and at-speed or transition tests of any kind. The stuck-at patterns treat the SRAMs
  as black boxes and leave the TAP in reset (`runs/atpg_r1.rst`). Every SRAM figure rests on
  the kit's Liberty views, and the SRAMs' power on their typical view.

| target | limit | lane | top | source |
|---|---|---|---|---|
| core clock, slow corner | 8.695 ns | setup +0.537 ns | setup +0.405 ns | sign-off slack |
| hold, fast corner, all modes | 0 ns | +0.142 ns | +0.135 ns | sign-off slack |
| shift and capture at 20 ns | 0 ns | setup +5.630 ns | setup +6.659 ns | sign-off slack |
| flat timing across both levels | 0 ns | | setup +0.405 ns, hold +0.053 ns | `make flat-timing` |
| insertion delay to every flop and SRAM | 5.1 ns | | 4.675 ns worst (shift, slow) | `make clock-tree` |
| clock skew, spread of arrivals and timer's skew | 0.6 ns | | spread 0.265 ns, timer 0.406 ns | `make clock-tree` |
| spread of the level's own sinks | 0.6 ns | 0.124 ns | 0.152 ns | `make clock-check` |
| own sinks against the plan's insertion budget | 2.2 / 4.4 ns +- 0.15 | mean 2.175 ns | 4.336 to 4.488 ns (mean 4.396) | `make clock-check` |
| hold cells, share of cell area | 8% / 10% | 3.50% | 6.74% | `make hold-share` |
| scan chains | 32, within 2% | segments of 66 to 274 flops | 554 to 563 flops | `make chain-check` |
| scan wiring, share of routed wire | 5% | 4.04% (58.5 of 1,446 mm) | 4.77% (53.4 of 1,120 mm) | `make scan-share` |
| static IR drop at 1.25 x the heaviest workload (BIST) | 0.6% / 1.0%, 2% added | 0.076% | 0.687%, 0.762% added (VSS) | `make ir-workloads` |
| throughput, all lanes / slowest lane | 8.0 / 2.0 pixels a cycle | 2.0 | 8.0 | bench run workload |
| BIST of all 14 SRAMs | 20,000 cycles | 5,668 | 5,668 | bench run bist |
| SRAM functional ports in capture | every address and data bit | 82 patterns, 6,113 read bits | 82 patterns, 27,081 read bits, all 14 SRAMs | `make sram-ports` |
| stuck-at coverage of the logic | | 99.63% (90.58% of all faults), 580 patterns | 99.63% (90.46%), 1,036 patterns, flat with four lanes | `make atpg` |
| mutants caught, all / control | 85% / 70% | 86.7% / 85% (26 of 30, 17 of 20) | 100% / 85% (30 of 30, 17 of 20) | sign-off mutants |
| line and branch coverage | 90% | 99.7% / 99.4% | 99.9% / 99.2% | sign-off coverage |
| DRC, LVS, antennas, router markers | 0 | 0, clean | 0, clean | sign-off |
| die | lane 1.45 to 1.50 mm2 | 997.44 x 1,496.16 um (1.492 mm2) | 4,065.60 x 1,727.46 um | sign-off placement |
| utilization at the start of global placement | 53% | 53.11% | | `make check-floorplan` |
| cells, synthesized / placed | 17,000 / 12,000 / about 80,000 | 16,329 / 22,132 | 7,990 / 12,202; 73,306 / 100,730 with four lanes | `make cell-counts`, sign-off size |
| power, BIST window / rendering at depth 6 | | 35.2 / 23.9 mW | 155.1 / 151.8 mW with the lanes | sign-off power (`lane-full`, `top-full`, `lane-rendering`, `top-rendering`) |

SAMPLERS is 2, the smallest count that sustains depths 2 to 6 at full rate: one sampler
gives 13,456 cells a lane but sustains depths 2 to 4 only (`make trial-samplers`). The top
synthesizes to 7,990 cells against the estimate of 12,000 because its records and output
rows live in SRAMs; no function was added or removed to move the figure (`doc/plan.rst`,
Cell counts). The placed block is 26% above 80,000, mostly repair and hold buffers.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers (SRAMs, clock gate, clock mux, synchronizers, BIST collar and March engine), `lane/`, `top/`, and in `base/` the two top files of release 1.0, from which release 1.1's build lays out the top's base |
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
    make final              # both levels to routed database, GDS and pictures, each from
                            # its current RTL
    make base-top eco-top   # release 1.1's build of the top in build/carabid_base: the
                            # base from rtl/base, then the ECO (not the release)
    make eco-frozen         # that ECO's changed cells into signoff/carabid_eco.toml
    make handoff            # every view of both levels in build/handoff
    make handoff-check      # each view read back by the tool that consumes it
    make signoff            # both levels' whole sign-off, then every own check and the hand-off
    make bench-far          # the bench's run far (a lead of 130 frames), 13 min
    make scan-floor         # the least scan wire of any chain plan on the lane's placement
    make scan-tours         # the lane's scan segments drawn over its stitched placement
    make large-pictures     # the lane's placement and both routed levels, 1,600 pixels wide,
                            # and the top's clock tree by arrival
    make worst-paths        # the top's worst setup and hold paths by mode, by class of cause
    make added-cells        # every cell that the layout added, by stage, limit, net, place and need
    make final AREA_TRIAL=1 # the area recovery trial's layouts, not the release (its record)
    make layout-figures     # clock buffers and global-route wire of the lane

`build/` is a link to a folder under `/var/cache`, made by hand and not committed.
