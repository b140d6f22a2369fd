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

**Release 1.4** is declared on commit 961366c. A clean checkout of commit 5170606 ran
`make signoff SIGNOFF_FLAGS=--record`, which gave **SIGNOFF PASS** for `carabid_lane` (run
`lane-full`, 29 checks) and for `carabid` (run `top-full`, 30 checks), and then the
project's own checks, every one of which passed. `signoff run --release` then passed at
both levels in the same clone on 961366c, which adds the recorded figures (run record
Release 1.4). The figures below come from that clone. Later commits add documents and
pictures only.

Changes since release 1.3 (commit f3cc59c), from the second area recovery trial (run
record Area recovery, second trial):

- **Placed cells 100,730 to 95,767** with four lanes (lane 22,132 to 21,091, top 12,202 to
  11,403), cell area 429,561 to 423,930 um2 (lane) and 229,714 to 221,090 um2 (top),
  rendering power 23.92 to 23.48 mW (lane) and 151.77 to 150.00 mW (top's run).
- The router's hold repair padded ends that already met its margin, which made most of the
  hold buffers that no mode needed. The repairs now mend only the ends that miss, against
  the plan's guard bands: 0.16 ns in hand after routing (0.18 ns at the top), 0.04 ns more
  at SRAM clock pins. Hold buffers fell from 1,491 to 891 in the lane and from 1,321 to 806
  at the top. `make hold-reading` times the steps from the repair's reading to sign-off's.
- The constants, the scan enable and the reset get planned trees of at most eight loads,
  and no repair times a path from `scan_en`, which every sign-off mode holds. The lane's
  placement takes out global placement's trees on nets of at most eight sinks.
- The flow reads hold and setup closer to sign-off: the port budgets' reference is taken
  once the wires are estimated or extracted, extraction takes the technology LEF's
  resistance, and the delay chains are trimmed ahead of the routed repair, with a repair
  again after any later trim.
- The clock tree's leaves aim at 0.13 ns of slew, which took 0.42 mW off the lane's clock
  network. A lane SRAM clock pin no longer gets a delay stage that would make it late.
- `make power-groups` gives each level's rendering power by group.
- The plan states the sign-off guard bands (Clocks, resets and modes, Sign-off guard bands):
  setup +0.35 ns at each level and flat, hold +0.10 ns at each level and +0.05 ns flat. The
  release keeps them all: setup +0.643 / +0.468 / +0.375 ns (lane, top, flat), hold
  +0.143 / +0.151 / +0.073 ns.
- The RTL, the bench and the SDCs are those of release 1.3.

Open, and limits of what was run:

- The block is 95,767 cells, over the aim of 93,000 of the recovery work and 20% over the
  specification's estimate of about 80,000. The plan's cell-count section gives the placed
  size that this layout needs, class by class.
- The margins of the routed repair, not a match of readings, keep the guard bands: the flow's
  hold reading differed from sign-off's by up to -0.165 ns at the top's SRAM BIST pins and,
  with both corners loaded, by up to -0.107 ns at 108 of the lane's endpoints, which had
  slack to spare. Each re-placement moved the worst paths by tenths of a nanosecond.
- The timer's skew is 0.545 ns and the flat spread 0.341 ns, under the 0.6 ns limit with
  less room than release 1.3's 0.406 and 0.265 ns.
- The top's own cells take 0.012 mW more in rendering; the top's run is lower because it
  counts each lane at its BIST window power, which fell.
- **No run checks the sensor row requirement** (at least 210 cycles from one `pixK_sol` to
  the next, or 114 while every depth code is at most 64). It stands in `signoff/pending`.
- The ten bench runs took 67 s (lane) and 68 s (top) in the clean run, on a machine busy with
  other runs, over the 40 s that sign-off advises, because the checks of frames
  run ahead of the drain need whole output frames. The run `far` runs only in
  `make bench-far` (13 min) and was not run for this release (RTL and bench unchanged).
- Not run: metal fill and the density rules (left to the chip), the kit's stricter antenna
  deck, and at-speed or transition tests of any kind. The stuck-at patterns treat the SRAMs
  as black boxes and leave the TAP in reset. Every SRAM figure rests on the kit's Liberty
  views, and the SRAMs' power on their typical view.

| target | limit | lane | top | source |
|---|---|---|---|---|
| core clock, slow corner | 8.695 ns, guard band +0.35 ns | setup +0.643 ns | setup +0.468 ns | sign-off slack |
| hold, fast and slow corners, all modes | 0 ns, guard band +0.10 ns | +0.143 ns | +0.151 ns | sign-off slack |
| shift and capture at 20 ns | 0 ns | setup +5.622 ns | setup +2.265 ns, `tdo` on `tck` (release 1.3: +2.329 ns) | sign-off slack |
| flat timing across both levels | guard bands +0.35 / +0.05 ns | | setup +0.375 ns, hold +0.073 ns | `make flat-timing` |
| insertion delay to every flop and SRAM | 5.1 ns | | 4.736 ns worst (shift, slow) | `make clock-tree` |
| clock skew, spread of arrivals and timer's skew | 0.6 ns | | spread 0.341 ns, timer 0.545 ns | `make clock-tree` |
| spread of the level's own sinks | 0.3 ns | 0.143 ns | 0.193 ns | `make clock-check` |
| own sinks against the plan's insertion budget | 2.2 / 4.4 ns +- 0.15 | mean 2.222 ns, SRAM pins 2.259 ns | 4.285 to 4.479 ns (mean 4.356) | `make clock-check` |
| hold cells, share of cell area | 8% / 10% | 2.76% | 4.63% | `make hold-share` |
| scan chains | 32, within 2% | segments of 70 to 303 flops | 554 to 563 flops | `make chain-check` |
| scan wiring, share of routed wire | 5% | 4.48% (64.6 of 1,441 mm) | 3.81% (42.4 of 1,113 mm) | `make scan-share` |
| static IR drop at 1.25 x the heaviest workload (BIST) | 0.6% / 1.0%, 2% added | 0.052% | 0.678%, 0.724% added (VSS) | `make ir-workloads` |
| throughput, all lanes / slowest lane | 8.0 / 2.0 pixels a cycle | 2.0 | 8.0 | bench run workload |
| BIST of all 14 SRAMs | 20,000 cycles | 5,668 | 5,668 | bench run bist |
| SRAM functional ports in capture | every address and data bit | 82 patterns, 6,113 read bits | 82 patterns, 27,081 read bits, all 14 SRAMs | `make sram-ports` |
| stuck-at coverage of the logic | | 99.63% (91.65% of all faults), 627 patterns | 99.62% (91.48%), 1,087 patterns, flat with four lanes | `make atpg` |
| mutants caught, all / control | 85% / 70% | 86.7% / 85% (26 of 30, 17 of 20) | 100% / 85% (30 of 30, 17 of 20) | sign-off mutants |
| line and branch coverage | 90% | 99.7% / 99.4% | 99.9% / 99.2% | sign-off coverage |
| DRC, LVS, antennas, router markers | 0 | 0, clean | 0, clean | sign-off |
| die | lane 1.45 to 1.50 mm2 | 997.44 x 1,496.16 um (1.492 mm2) | 4,065.60 x 1,727.46 um | sign-off placement |
| utilization at the start of global placement | 53% | 53.11% | | `make check-floorplan` |
| cells, synthesized / placed | 17,000 / 12,000 / about 80,000 | 16,329 / 21,091 | 8,011 / 11,403; 73,327 / 95,767 with four lanes | `make cell-counts` (the plan's Cell counts section), sign-off size |
| cell area | | 423,930 um2 | 221,090 um2 | sign-off size |
| power, BIST window / rendering at depth 6 | | 34.8 / 23.5 mW | 153.3 / 150.0 mW with the lanes | sign-off power (`lane-full`, `top-full`, `lane-rendering`, `top-rendering`) |

SAMPLERS is 2, the smallest count that sustains depths 2 to 6 at full rate: one sampler
gives 13,456 cells a lane but sustains depths 2 to 4 only (`make trial-samplers`). The top
synthesizes to 8,011 cells against the estimate of 12,000 because its records and output
rows live in SRAMs; no function was added or removed to move the figure (`doc/plan.rst`,
Cell counts). The placed block is 20% above 80,000, mostly the fanout trees that the limit
of 8 needs, the hold buffers of the SRAM inputs and of the guard bands, and tie cells.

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
    make power-groups       # each level's rendering power by group
    make hold-reading       # fast hold from the routed repair's reading to sign-off's, by step
    make layout-figures     # clock buffers and global-route wire of the lane

`build/` is a link to a folder under `/var/cache`, made by hand and not committed.
