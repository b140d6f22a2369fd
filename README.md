# Carabid-PR

Carabid-PR is the focused-plenoptic patch renderer of a multi-focus inspection camera. It
takes the four column groups of a 2048 x 2048, 12-bit sensor behind 64 x 64 lenslets, samples
each lenslet's flipped patch at its calibrated center and virtual depth, blends the patches by
feather and focus weight, and streams out a normalized 512 x 512 image. It is built in IHP
SG13G2 at 115 MHz as one top level, `carabid`, with four copies of the hardened lane
`carabid_lane` and 14 SRAM macros, with full production test: 32 scan chains and March C-
BIST on every SRAM through an IEEE 1149.1 TAP.

![Routed lane](doc/img/carabid_lane.png)

## Status

Both levels are **signed off**: the whole `signoff run` gives SIGNOFF PASS for
`carabid_lane` (run `lane-full`, 30 checks) and for `carabid` (run `top-full`, 31 checks,
with the lane's run read by the levels check). The figures below come from those runs and
from the project's own checks (`make analysis`, `make chain-check scan-shift x-check
clock-check`), on layouts built from commit c769dbd; the RTL is unchanged since 556558e.

**RTL freeze** is declared at commit 556558e. A later RTL change needs a reason from a report,
a review or a failing test, and both levels must then be laid out and signed off again.

Two targets are open, and are listed in `signoff/pending`:

- The scan wiring is 11.0% of the lane's routed signal wire and 10.1% of the top's, against
  5% (design review R8). One floorplan and chain plan has been tried.
- The SRAMs' functional ports are reachable in capture, but no capture patterns exist that
  write and read them back (design review R14).

| target | limit | lane | top | source |
|---|---|---|---|---|
| core clock, slow corner | 8.695 ns | setup +0.789 ns | setup +0.153 ns | sign-off slack |
| hold, fast corner, all modes | 0 ns | +0.111 ns | +0.140 ns | sign-off slack |
| shift and capture at 20 ns | 0 ns | setup +5.44 ns | setup +2.33 ns | sign-off slack |
| flat timing across both levels | 0 ns | | setup +0.153, hold +0.111 ns | `make flat-timing` |
| insertion delay to every flop and SRAM | 5.1 ns | 2.21 ns mean | 4.687 ns worst | `make clock-tree` |
| skew | 0.6 ns | 0.14 ns spread | 0.263 ns | `make clock-tree` |
| hold cells, share of cell area | 8% / 10% | 3.2% | 5.1% | `make hold-share` |
| scan chains | 32, within 2% | 122 to 123 flops a segment | 547 to 548 flops | `make chain-check` |
| scan wiring, share of routed wire | 5% | **11.0%** | **10.1%** | `make scan-share` |
| static IR drop at 1.25 x heaviest workload (BIST) | 0.6% / 1.0% | 0.075% | 0.715% | `make ir-workloads` |
| throughput, all lanes / slowest lane | 8.0 / 2.0 pixels a cycle | 2.0 | 8.0 | bench run workload |
| BIST of all 14 SRAMs | 20,000 cycles | 5,668 | 5,668 | bench run bist |
| mutants caught, all / control | 85% / 70% | 86.7% / 80% | 93.3% / 80% | sign-off mutants |
| line and branch coverage | 90% | 100% / 99.7% | 100% / 99.9% | sign-off coverage |
| DRC, LVS, antennas, router markers | 0 | 0, clean | 0, clean | sign-off |
| cells (synthesized) | | 15,896 | 7,856, 67,387 with four lanes | sign-off size |
| die | | 954 x 1,431 um | 3,893 x 1,663 um | sign-off placement |
| power, bench workload | | 22.8 mW | 102.9 mW | sign-off power |

SAMPLERS is 2, which sustains depths 2 to 6 at full rate. The trial synthesis gave about
16,000 cells a lane and 7,900 at the top against the estimates of 17,000 and 12,000; no
function was added or removed to move these figures. Sign-off's own clock skew figure for
the top reads 0.606 ns, from its pairwise report; the registers' arrivals spread by 0.263
ns in the flat check.

What was not run: metal fill and the density rules, the kit's stricter antenna deck, and
ATPG. Shift and BIST power are estimates (`doc/analysis.rst`), and every SRAM figure rests
on the kit's Liberty views.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers (SRAMs, clock gate, clock mux, synchronizers, BIST collar and March engine), `lane/`, `top/` |
| `tb/` | the self-checking top-level testbench, eight runs |
| `model/` | the bit-exact reference model, its tests, and the generator of the bench's vectors in `tests/cases/` |
| `constraints/` | one SDC per level, for the flow and the four modes (func, shift, capture, bist) |
| `flow/` | the layout scripts, one per stage, and the floorplan check |
| `tools/` | everything that names the tools: make include, synthesis script, hooks, tool notes |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | the sign-off design descriptions |
| `doc/` | plan, interface (ports, TAP register map, BIST), constraints, integration notes, analysis and the design-review table |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | own checks (reset X check, scan shift, chains) and their deliberately bad inputs |

## Tools

The project needs the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD and KLayout for pictures and the GDS merge, Verilator, Python 3
with NumPy and pytest, the IHP SG13G2 PDK under `PDK_ROOT`, and the machine's `signoff`
command, which is the project's sign-off. Only its SIGNOFF PASS counts as signed off.

## Use

    make ci                 # the CI test: sign-off's function checks, the lane flow through
                            # placement, equivalence, early constraint checks, floorplan check
    make place              # both levels through placement
    make final              # both levels to routed database and GDS
    make handoff            # GDS, database, LEF, Liberty, netlist, SPEF and SDC of each level
    make signoff            # every level from a clean checkout, the own checks and hand-off

`build/` is a link to a folder under `/var/cache`, made by hand and not committed.
