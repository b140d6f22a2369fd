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

**Release 1.1** is declared on commit 9e59f38. A clean checkout of commit 1494095 ran `make
signoff SIGNOFF_FLAGS=--record`, which gave **SIGNOFF PASS** for `carabid_lane` (run
`lane-full`, 29 checks) and for `carabid` (run `top-full`, 31 checks, the frozen check of
the ECO among them), and then the project's own checks; `signoff run --release` then passed
at both levels in the same clone (`runs/release_1_1.rst`). The figures below come from that
clone. Later commits change only documents, run records, the recorded figures, the pending
list's text, the cell count's grouping and the scan-floor analysis.

Changes since release 1.0 (commit 848efd9, `runs/release_1_0.rst`):

- The lane counts frames modulo 256 and flags frames that run two or more ahead of the drain
  as a range (commit cf46f19), because with four or more frames cut short back to back the
  output of 1.0 stopped inside frame 0. The lane was laid out again for it.
- The top keeps its own errors the same way, placed by the lead of dispatch over the output
  (review R34, interface note, Errors), so an error four or more frames ahead, or 128 or
  more, no longer flags a clean frame. The bench checks it in run `ahead` and in
  `make bench-far`, and both fail on the previous RTL (`runs/top_r34_bench.rst`).
- That change went into the routed top of the signed-off layouts as a functional ECO:
  `make final` builds the base from the RTL it was signed off with (`rtl/base/`) and the
  stage `eco` takes the changed registers' cones into it (`runs/top_r9_eco.rst`). The
  lane's layout is the same as in the clean run of 2172352.
- The own checks' Python packages are installed by the project (`tests/requirements.txt`).

One own check misses its target, so the design is not signed off in full:

- **Scan wiring in the lane is 6.68%** of routed signal wire against 5% (the top meets it
  at 4.53%). Four chain plans were tried (`runs/scan_a2_chain_plan.rst` to
  `runs/scan_a4_density.rst`). No plan on today's placement and pins can go below 57.0 mm
  of scan wire, 3.7% of the routed total, but the best plan found within the top's chain
  rule needs 90.2 mm, about 5.6% routed (`doc/analysis.rst`, Scan wiring floor). It stands
  in `signoff/pending`.

Other limits of what was run:

- The ten bench runs took 73 s (lane) and 59 s (top) together in the clean run, over the
  40 s that sign-off advises, because the checks of frames run ahead of the drain need
  whole output frames. The run `far`, which checks a lead of 128 frames and more, takes 23
  million cycles and runs only in `make bench-far` (13 min).
- Sensor rows cut to a few beats make the lanes' patch generator drop jobs and skip rows,
  so the lanes fall out of step with dispatch; the interface note does not bound how short
  a row may be, and no run checks it (`runs/top_r34_bench.rst`).
- The top's worst setup path is now inside the output stream, from `lead` to `near_flags`,
  at +0.119 ns; the lane's hold slack at the fast corner is +0.046 ns. These are the
  smallest margins of the block.
- Not run: metal fill and the density rules (left to the chip), the kit's stricter antenna
  deck, and at-speed or transition tests of any kind. The stuck-at patterns treat the SRAMs
  as black boxes and leave the TAP in reset (`runs/atpg_r1.rst`). Every SRAM figure rests on
  the kit's Liberty views, and the SRAMs' power on their typical view.

| target | limit | lane | top | source |
|---|---|---|---|---|
| core clock, slow corner | 8.695 ns | setup +0.732 ns | setup +0.119 ns | sign-off slack |
| hold, fast corner, all modes | 0 ns | +0.046 ns | +0.125 ns | sign-off slack |
| shift and capture at 20 ns | 0 ns | setup +5.746 ns | setup +2.341 ns | sign-off slack |
| flat timing across both levels | 0 ns | | setup +0.117 ns, hold +0.071 ns | `make flat-timing` |
| insertion delay to every flop and SRAM | 5.1 ns | | 4.829 ns worst (shift, slow) | `make clock-tree` |
| clock skew, spread of arrivals and timer's skew | 0.6 ns | | spread 0.351 ns, timer 0.524 ns | `make clock-tree` |
| spread of the level's own sinks | 0.6 ns | 0.181 ns | 0.131 ns | `make clock-check` |
| own sinks against the plan's insertion budget | 2.2 / 4.4 ns +- 0.15 | mean 2.191 ns | mean 4.382 ns (4.337 to 4.468) | `make clock-check` |
| hold cells, share of cell area | 8% / 10% | 4.85% | 5.73% | `make hold-share` |
| scan chains | 32, within 2% | segments of 68 to 277 flops | 554 to 565 flops | `make chain-check` |
| scan wiring, share of routed wire | 5% | **6.68%** (101.6 of 1,521 mm) | 4.53% (51.3 of 1,134 mm) | `make scan-share` |
| static IR drop at 1.25 x the heaviest workload (BIST) | 0.6% / 1.0%, 2% added | 0.039% | 0.687%, 0.726% added (VSS) | `make ir-workloads` |
| throughput, all lanes / slowest lane | 8.0 / 2.0 pixels a cycle | 2.0 | 8.0 | bench run workload |
| BIST of all 14 SRAMs | 20,000 cycles | 5,668 | 5,668 | bench run bist |
| SRAM functional ports in capture | every address and data bit | 82 patterns, 6,113 read bits | 82 patterns, 27,081 read bits, all 14 SRAMs | `make sram-ports` |
| stuck-at coverage of the logic | | 99.17% (90.25% of all faults), 585 patterns | 99.21% (90.15%), 1,021 patterns, flat with four lanes | `make atpg` |
| mutants caught, all / control | 85% / 70% | 86.7% / 85% (26 of 30, 17 of 20) | 100% / 85% (30 of 30, 17 of 20) | sign-off mutants |
| line and branch coverage | 90% | 99.7% / 99.4% | 99.9% / 99.7% | sign-off coverage |
| DRC, LVS, antennas, router markers | 0 | 0, clean | 0, clean | sign-off |
| die | lane 1.45 to 1.50 mm2 | 997.44 x 1,496.16 um (1.492 mm2) | 4,065.60 x 1,727.46 um | sign-off placement |
| utilization at the start of global placement | 53% | 53.11% | | `make check-floorplan` |
| cells, synthesized / placed | 17,000 / 12,000 / about 80,000 | 16,329 / 23,624 | 7,993 for the current RTL (7,910 in the base) / 12,329; 73,226 / 106,825 with four lanes | `make cell-counts`, sign-off size |
| power, BIST window / rendering at depth 6 | | 35.2 / 23.9 mW | 155.1 / 151.9 mW with the lanes | sign-off power (`lane-full`, `top-full`, `lane-rendering`, `top-rendering`) |

SAMPLERS is 2, the smallest count that sustains depths 2 to 6 at full rate: one sampler
gives 13,456 cells a lane but sustains depths 2 to 4 only (`make trial-samplers`). The top
synthesizes to 7,993 cells against the estimate of 12,000 because its records and output
rows live in SRAMs; no function was added or removed to move the figure (`doc/plan.rst`,
Cell counts). The placed block is 33% above 80,000, mostly repair and hold buffers and 836
scan lockup latches a lane.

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

`build/` is a link to a folder under `/var/cache`, made by hand and not committed.
