# Pumlumon-MTU

Pumlumon-MTU is a GPU memory-access trace unit. It observes one warp memory
instruction per core cycle from each of four processing clusters, codes the
32 lane addresses of each instruction as a stride, bitmap or raw record
against the warp's last base, and streams the records out on a 256-bit
AXI4-Stream trace port. It is built on ASAP7 at a 1.35 GHz core clock as four
identical slice partitions (`mtu_slice`) and a top level (`mtu_top`), with 40
register-file macros. The specification is `doc/specification.rst`.

![Routed slice](doc/images/mtu_slice.png)

**Status: not signed off.** The slice has passed one whole sign-off run but
for its static IR drop and its run record, and the top has been placed and
routed once but has not yet completed a whole run. The open items are listed
in `signoff/pending`.

## Targets and results

The table gives each target of the requirements against the figure measured
so far, and the run that gave it. Runs are recorded in `runs/`. The slice's
figures come from the whole sign-off run signoff-1 on the routed slice of
this commit's flow. Figures that rest on the register files' typical-only
timing are estimates.

| Target | Limit | mtu_slice | mtu_top | Run |
|---|---|---|---|---|
| Core clock, setup at SS, 0.63 V, 100 C | 740.7 ps | +0.8 ps slack (estimate) | -57.3 ps placed (open) | signoff-1, place-top-2 |
| Hold at every corner | 10 ps uncertainty | +4.9 ps slack (FF) | open | signoff-1 |
| Shift mode, 100 MHz | 10 ns | +205 ps setup, +4.9 ps hold | open | signoff-1 |
| Ring clock | 5000 ps | met | open | signoff-1 |
| Trace clock | 1000 ps | n/a | open | |
| Lanes classified per cycle | 16 to 32 | 16 | 16 | signoff-1, CI bench |
| Slice instances | about 68,000 | 83,273 placed cells | n/a | signoff-1 |
| Starting utilization | 58% | 58.3% | n/a | CI floorplan check |
| SLVT share | at most 32% | 3.1% | 5.5% (placed) | CI vt-share |
| Clock transition | 70 ps | 48.7 ps at TT | open | signoff-1 |
| Data transition | 160 ps | 147.8 ps at SS | open | signoff-1 |
| Clock trunk on M5-M6 (slice), M6-M7 (top) | at least 95% | 99.3% core, 95.3% ring | open | trunk report |
| Static IR drop, slice / top share | 0.5% / 1.5% | 2.11% (miss) | open | signoff-1 |
| Top plain channels | at most 10 um | n/a | 8.0 to 8.6 um (placed) | CI channels |
| DRC, LVS, routing | clean | clean | 1,484 router violations (open) | signoff-1, route-top-1 |
| Power on the workload | none | 147 mW at TT (estimate) | open | signoff-1 |

## Use

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutants
checks at both levels, synthesis and the layout flow at full size through
detailed routing, the early sign-off on each placed level, the layout checks
of the sign-off command on the routed slice, the equivalence proofs, the
floorplan check and the project's own checks with their bad-input cases.
`make signoff` rebuilds every level from a clean checkout and runs the whole
sign-off.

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
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, limits and the list of open items |
| `designs/` | design descriptions for the sign-off command |
| `doc/` | specification, interface behaviour and review record |
| `runs/` | run table and run records |
| `tests/` | bad-input cases of the project's own checks |
| `tools/` | tool settings, synthesis and equivalence scripts, tool notes |
