# Pumlumon-MTU

Pumlumon-MTU is a GPU memory-access trace unit. It observes one warp memory
instruction per core cycle from each of four processing clusters, codes the
32 lane addresses of each instruction as a stride, bitmap or raw record
against the warp's last base, and streams the records out on a 256-bit
AXI4-Stream trace port. It is built on ASAP7 at a 1.35 GHz core clock as four
identical slice partitions (`mtu_slice`) and a top level (`mtu_top`), with 40
register-file macros. The specification is `doc/specification.rst`.

![Routed slice](doc/images/mtu_slice.png)

**Status: not signed off.** The slice's whole sign-off run (signoff-2)
passed every check but its setup slack at one observation input (-0.9 ps at
SS) and the slew of one data net at SS. The top routes clean and meets setup
and hold at every corner; its static drop (18.8%) and the flat timing of the
slices' observation inputs are open, and its whole run had not finished its
DRC and clock checks when this commit was made. The RTL is frozen at
commit 4347cba. The open items are listed in `signoff/pending`.

## Targets and results

The table gives each target of the requirements against the figure
measured, and the run that gave it. Runs are recorded in `runs/`, and the
whole sign-off runs of both levels (run signoff-2) are recorded in
`runs/signoff_2.rst`, with excerpts of their reports. The figures come from
the flow of commit bbeac89. Figures that rest on the register files'
typical-only timing and power views are estimates.

| Target | Limit | mtu_slice | mtu_top | Run |
|---|---|---|---|---|
| Core clock, setup at SS, 0.63 V, 100 C | 740.7 ps | -0.9 ps slack at one observation input (open) | +14.0 ps slack (estimate) | signoff-2 |
| Hold at every corner | 10 ps uncertainty | +4.5 ps slack (FF) | +11.4 ps slack (FF) | signoff-2 |
| Shift mode, 100 MHz | 10 ns | +197.4 ps setup, +4.5 ps hold | +159.6 ps setup, +11.4 ps hold | signoff-2 |
| Ring clock | 5000 ps | met | met | signoff-2 |
| Trace clock | 1000 ps | n/a | met | signoff-2 |
| Flat timing across the levels | no negative slack | n/a | -16.2 ps setup, -12.8 ps hold at SS, at the observation inputs (open) | flat-timing on signoff-2 |
| Placed timing within about 5% of the period | -37 ps at SS | -0.6 ps | +55.9 ps | route-2, place-top-3 |
| Lanes classified per cycle | 16 to 32 | 16 | 16 | signoff-2 |
| Slice instances | about 68,000 | 82,848 placed cells | n/a | signoff-2 |
| Starting utilization | 58% | 58.3% | n/a (outline set by the slices) | CI utilization |
| SLVT share | at most 32% | 3.2% | 4.8% | CI vt-share |
| Clock transition | 70 ps | 55.8 ps at TT; 83.1 ps at SS in the flow's report (open) | 0 clock pins over 70 ps at SS in the flow's report | signoff-2, route-2 |
| Data transition | 160 ps | 184.6 ps at SS on one net (open) | within 160 ps at every corner | signoff-2 |
| Port skew at the slice's registers | 5% of the period | 15.9 ps at SS | n/a | signoff-2 |
| Clock trunk on M5-M6 (slice), M6-M7 (top) | at least 95% | 98.8% core, 96.1% ring | 96.6% core, 99.8% trace, 99.1% ring | route-2 |
| Static IR drop, slice / top share | 0.5% / 1.5% | 0.43% | 18.8% (open) | signoff-2 |
| Top plain channels | at most 10 um | n/a | 8.3 to 9.7 um | CI channels |
| DRC, LVS, routing | clean | clean | routing and LVS clean; DRC not finished | signoff-2 |
| Power on the workload | none | 147.5 mW at TT (estimate) | 68.0 mW at TT for its own cells and register files, plus 147.5 mW a slice (estimate) | signoff-2 |
| Coverage, lines and branches | 90% | 99.6%, 99.5% | passed (90% bars) | signoff-2 |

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
