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

**Release 1.0** is declared on the clean run of commit 848efd9. A clean checkout of that
commit ran `make signoff`, which gave **SIGNOFF PASS** for `carabid_lane` (run `lane-full`,
29 checks) and for `carabid` (run `top-full`, 30 checks, with the lane's run read by the
levels check), and then the project's own checks. The figures below come from that run,
whose layouts are byte for byte those built at commit e7b83bb. Later commits change only
documents, run records and the pending list. The release runs (`signoff run --release`)
are recorded in `runs/release_1_0.rst`.

RTL freeze stands at commit 556558e; the RTL has not changed since.

Open items, each in `signoff/pending`:

- **Scan wiring in the lane is 6.54%** of routed signal wire against 5% (the top meets it
  at 4.89%). Three chain plans were tried after the first; the lane's 32 segments must fan
  out from the west end of its north edge and gather at the east end, eight of them run
  down the column and back, and the mean hop is about 26 um. See `runs/scan_a2_chain_plan.rst`
  to `runs/scan_a4_density.rst`.
- **No logic ATPG** has run, so the stuck-at coverage of the logic is unknown. The
  installed and installable ATPG tools did not finish or crashed on the lane
  (`runs/atpg_trial.rst`). The SRAMs' functional ports are covered by `make sram-ports`.
- **The top's own sinks sit 0.15 ns late** against the plan's budget of 4.40 +- 0.15 ns in
  `make clock-check` (mean 4.552 ns, sinks 4.470 to 4.685 ns, slow corner on the flow's
  SPEF). The targets that the specification sets hold: insertion 4.898 ns against 5.1 ns,
  and the flat spread 0.305 ns and the timer's skew 0.484 ns against 0.6 ns.
- **Two behaviours differ from the interface note** in cases outside the bench's runs:
  with four or more one-lenslet-row frames back to back the output stops inside frame 0,
  and a frame-ahead error flags the wrong frame of the same parity. The RTL is frozen and
  these are not fixed (`runs/mutants.rst`).

Not run: metal fill and the density rules (left to the chip), the kit's stricter antenna
deck, and at-speed or transition tests of any kind. Every SRAM figure rests on the kit's
Liberty views, and the SRAMs' power on their typical view.

| target | limit | lane | top | source |
|---|---|---|---|---|
| core clock, slow corner | 8.695 ns | setup +0.524 ns | setup +0.382 ns | sign-off slack |
| hold, fast corner, all modes | 0 ns | +0.145 ns | +0.129 ns | sign-off slack |
| shift and capture at 20 ns | 0 ns | setup +5.743 ns | setup +2.358 ns | sign-off slack |
| flat timing across both levels | 0 ns | | setup +0.382 ns, hold +0.076 ns | `make flat-timing` |
| insertion delay to every flop and SRAM | 5.1 ns | | 4.898 ns worst (shift, slow) | `make clock-tree` |
| clock skew, spread of arrivals and timer's skew | 0.6 ns | | spread 0.305 ns, timer 0.484 ns | `make clock-tree` |
| clock skew of the level's own sinks | 0.6 ns | 0.293 ns | 0.189 ns | sign-off clocks |
| hold cells, share of cell area | 8% / 10% | 4.79% | 6.06% | `make hold-share` |
| scan chains | 32, within 2% | segments of 67 to 270 flops | 543 to 552 flops | `make chain-check` |
| scan wiring, share of routed wire | 5% | **6.54%** (96.7 of 1,477 mm) | 4.89% (54.0 of 1,104 mm) | `make scan-share` |
| static IR drop at 1.25 x the heaviest workload (BIST) | 0.6% / 1.0%, 2% added | 0.062% | 0.676%, 0.739% added (VSS) | `make ir-workloads` |
| throughput, all lanes / slowest lane | 8.0 / 2.0 pixels a cycle | 2.0 | 8.0 | bench run workload |
| BIST of all 14 SRAMs | 20,000 cycles | 5,668 | 5,668 | bench run bist |
| SRAM functional ports in capture | every address and data bit | 82 patterns, 6,113 read bits | 82 patterns, 27,081 read bits, all 14 SRAMs | `make sram-ports` |
| mutants caught, all / control | 85% / 70% | 90% / 90% (27 of 30, 18 of 20) | 100% / 85% (30 of 30, 17 of 20) | sign-off mutants |
| line and branch coverage | 90% | 100% / 99.7% | 100% / 99.9% | sign-off coverage |
| DRC, LVS, antennas, router markers | 0 | 0, clean | 0, clean | sign-off |
| die | lane 1.45 to 1.50 mm2 | 990.72 x 1,486.08 um (1.472 mm2) | 4,038.24 x 1,719.90 um | sign-off placement |
| utilization at the start of global placement | 53% | 53.07% | | `make check-floorplan` |
| cells, synthesized / placed | 17,000 / 12,000 / about 80,000 | 15,896 / 22,858 | 7,971 / 11,812; 71,555 / 103,244 with four lanes | `make cell-counts` |
| power, BIST window / rendering at depth 6 | | 34.6 / 23.3 mW | 153.0 mW with the lanes in BIST / 104.2 mW | sign-off power (`lane-full`, `top-full`, `lane-rendering`), `make ir-workloads` |

SAMPLERS is 2, the smallest count that sustains depths 2 to 6 at full rate: one sampler
gives 13,456 cells a lane but sustains depths 2 to 4 only (`make trial-samplers`). The top
synthesizes to 7,971 cells against the estimate of 12,000 because its records and output
rows live in SRAMs; no function was added or removed to move the figure (`doc/plan.rst`,
Cell counts). The placed block is 29% above 80,000, mostly repair and hold buffers and 753
scan lockup latches a lane.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers (SRAMs, clock gate, clock mux, synchronizers, BIST collar and March engine), `lane/`, `top/` |
| `tb/` | the self-checking top-level testbench, nine runs |
| `model/` | the bit-exact reference model, its tests, and the generator of the bench's vectors in `tests/cases/` |
| `constraints/` | one SDC per level, for the flow and the four modes (func, shift, capture, bist) |
| `flow/` | the layout scripts, one per stage, the chain planner, the hand-off rules and the floorplan check |
| `tools/` | everything that names the tools: make include, synthesis script, hooks, tool notes |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | the sign-off design descriptions |
| `doc/` | plan, interface (ports, TAP register map, BIST), constraints, integration notes and pin tables, analysis and the design-review table |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | own checks (reset X check, scan shift, chains, SRAM ports, power activity, counts, analysis) and their bad inputs |

## Tools

The project needs the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD and KLayout for pictures, the GDS merge and the hand-off
check, Verilator, Python 3 with NumPy, pytest and python-sat, the IHP SG13G2 PDK under
`PDK_ROOT`, and the machine's `signoff` command, which is the project's sign-off. Only its
SIGNOFF PASS counts as signed off.

## Use

    make ci                 # the CI test: sign-off's function checks, the lane flow through
                            # placement, equivalence, chain and floorplan checks, early checks
    make place              # both levels through placement
    make final              # both levels to routed database, GDS and pictures
    make handoff            # every view of both levels in build/handoff
    make handoff-check      # each view read back by the tool that consumes it
    make signoff            # both levels' whole sign-off, then every own check and the hand-off

`build/` is a link to a folder under `/var/cache`, made by hand and not committed.
