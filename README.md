# Pumlumon-MTU

Pumlumon-MTU is a GPU memory-access trace unit. It observes one warp memory
instruction per core cycle from each of four processing clusters, codes the
32 lane addresses of each instruction as a stride, bitmap or raw record
against the warp's last base, and streams the records out on a 256-bit
AXI4-Stream trace port. It is built on ASAP7 at a 1.35 GHz core clock as four
identical slice partitions (`mtu_slice`) and a top level (`mtu_top`), with 40
register-file macros. The specification is `doc/specification.rst`.

![Routed slice](doc/images/mtu_slice.png)

**Status: the slice is signed off; the top is not.** The slice's whole
sign-off run (signoff-3) ended SIGNOFF PASS. The top's whole run on it
ended SIGNOFF FAIL: it passed its timing in both modes at every corner, its
clock checks, routing, LVS, crossings, equivalence and the mutants, and its
levels check failed only because the slice's GDS had been written again,
with a new write time, before the run began (run alone on the restored file,
it passed). Open at the top: three DRC rules in its power
grid (the M7 pads and V6 cuts of the via stacks down to M6, and the bumps'
M9 patches), its static drop (19.0% against 1.5%), and the flat timing of
the slices' observation inputs. The whole runs are recorded in
`runs/signoff_3.rst`. The RTL is frozen at commit 4347cba. The open items
are listed in `signoff/pending`.

## Targets and results

The table gives each target of the requirements against the figure
measured, and the run that gave it. Runs are recorded in `runs/`, and the
whole sign-off runs of both levels (run signoff-3) are recorded in
`runs/signoff_3.rst`, with excerpts of their reports. The layouts come from
the flow of commit a339532 (run route-3). Figures that rest on the register
files' typical-only timing and power views are estimates.

| Target | Limit | mtu_slice | mtu_top | Run |
|---|---|---|---|---|
| Core clock, setup at SS, 0.63 V, 100 C | 740.7 ps | +5.0 ps slack (estimate) | +10.7 ps slack (estimate) | signoff-3 |
| Hold at every corner | 10 ps uncertainty | +2.7 ps slack (FF) | +10.4 ps slack (FF) | signoff-3 |
| Shift mode, 100 MHz | 10 ns | +197.4 ps setup, +2.7 ps hold | +132.4 ps setup, +10.4 ps hold | signoff-3 |
| Ring clock | 5000 ps | met | met | signoff-3 |
| Trace clock | 1000 ps | n/a | met | signoff-3 |
| Flat timing across the levels | no negative slack | n/a | -20.3 ps setup, -9.0 ps hold at SS, at the observation inputs (open) | flat-timing on signoff-3 |
| Placed timing within about 5% of the period | -37 ps at SS | -0.6 ps | +55.9 ps | route-2, place-top-3 |
| Lanes classified per cycle | 16 to 32 | 16 | 16 | signoff-3 |
| Slice instances | about 68,000 | 82,326 placed cells | n/a | signoff-3 |
| Starting utilization | 58% | 58.3% | n/a (outline set by the slices) | CI utilization |
| SLVT share | at most 32% | 3.2% | 3.5% | CI vt-share, a339532 |
| Clock transition | 70 ps | 30.6 ps at TT; 0 clock pins over 70 ps at SS in the flow's report | 0 clock pins over 70 ps at any corner in the flow's report | signoff-3, route-3 |
| Data transition | 160 ps | within 160 ps at every corner | within 160 ps at every corner | signoff-3 |
| Port skew at the slice's registers | 5% of the period | 9.3 ps at SS | n/a | signoff-3 |
| Clock trunk on M5-M6 (slice), M6-M7 (top) | at least 95% | 98.8% core, 95.8% ring | 98.0% core, 99.1% trace, 99.2% ring | route-3 |
| Static IR drop, slice / top share | 0.5% / 1.5% | 0.43% | 19.0% (open) | signoff-3 |
| Top plain channels | at most 10 um | n/a | 8.3 to 9.7 um | CI channels |
| DRC, LVS, routing | clean | clean | routing and LVS clean; DRC fails three rules in the power grid's via stacks and bump patches (open) | signoff-3 |
| Power on the workload | none | 149.0 mW at TT (estimate) | 695.9 mW at TT in all, 149.0 mW of it in each slice (estimate; power check run alone, see the record) | signoff-3 |
| Coverage, lines and branches | 90% | 99.6%, 99.5% | passed (90% bars) | signoff-3 |

## Use

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutants
checks at both levels, synthesis and the layout flow of both levels at full
size to GDS, the early sign-off on each placed level, the sign-off command's
macro, grid, routing and slack checks on both routed levels, the equivalence
proofs, the floorplan check and the project's own checks with their
bad-input cases. `make signoff` runs the whole sign-off of both levels, the
slice first, on the layouts that the flow builds; `make flat-timing` then
times the two levels flat from their final netlists and parasitics.

The project needs the `signoff` command, OpenROAD-flow-scripts with the
ASAP7 platform, OpenROAD, Verilator, KLayout and the tools listed in
`tools/README.rst`, which also says which tool runs each step. The build
folder `build/` is created by make.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | RTL, one module per file |
| `models/` | simulation models of the register files and the clock gate |
| `tb/` | reference model and testbenches |
| `flow/` | constraints, grade script and layout flow |
| `scripts/` | the project's own checks, and the generator of the top's feed points |
| `signoff/` | sign-off configurations, limits and the list of open items |
| `designs/` | design descriptions for the sign-off command |
| `doc/` | specification, interface behaviour and review record |
| `runs/` | run table, run records and the sign-off record |
| `tests/` | bad-input cases of the project's own checks |
| `tools/` | tool settings, synthesis and equivalence scripts, tool notes |
