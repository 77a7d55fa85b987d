# Pumlumon-MTU

Pumlumon-MTU is a GPU memory-access trace unit. It observes one warp memory
instruction per core cycle from each of four processing clusters, codes the
32 lane addresses of each instruction as a stride, bitmap or raw record
against the warp's last base, and streams the records out on a 256-bit
AXI4-Stream trace port. It is built on ASAP7 at a 1.35 GHz core clock as four
identical slice partitions (`mtu_slice`) and a top level (`mtu_top`), with 40
register-file macros. The specification is `doc/specification.rst`.

<img src="doc/images/mtu_top.png" width="480" alt="Routed mtu_top with its four slices">

**Status: release 1.2 is the current release, signed off at both levels.**
`make signoff SIGNOFF_FLAGS=--release`, run as one
command on a clean checkout of commit 94229e9 with an empty build folder
and an empty home (run signoff-12), ended SIGNOFF PASS under the release
bars for the slice and for the top, with the record check of each level
within its bounds, and every own check passed. `runs/release_1_2.rst`
records the release. Both levels carry islands of spare cells for
metal-only fixes (30 in the slice, 44 at the top), as the specification
gives in section 10.5. The RTL is frozen at commit b43c01b.

Release 1.2 is commit 94229e9. Release 1.1 is commit dc0898f, recorded in
`runs/release_1_1.rst`, and release 1.0 is commit 89a5c62, whose layouts
are those of commit fe09cec, recorded in `runs/release_1_0.rst`. Each is
built again as released by checking out its commit and running `make
signoff SIGNOFF_FLAGS=--release`. The table below gives the figures of run
signoff-12.

## Targets and results

The table gives each target of the requirements against the figure
measured, and the run that gave it. Runs are recorded in `runs/`, and the
release run (run signoff-12) is recorded in
`runs/release_1_2.rst`, with excerpts of its reports and the worst paths. Figures that rest on
the register files' typical-only timing and power views are estimates.

| Target | Limit | mtu_slice | mtu_top | Run |
|---|---|---|---|---|
| Core clock, setup at SS, 0.63 V, 100 C | 740.7 ps | +1.8 ps slack (estimate) | +20.9 ps slack (estimate) | signoff-12 |
| Hold at every corner | 10 ps uncertainty | +4.9 ps slack (SS) | +10.0 ps slack (FF) | signoff-12 |
| Shift mode, 100 MHz | 10 ns | +133.7 ps setup, +4.9 ps hold | +107.5 ps setup, +10.0 ps hold | signoff-12 |
| Ring clock | 5000 ps | met | met | signoff-12 |
| Trace clock | 1000 ps | n/a | met | signoff-12 |
| Flat timing across the levels | no negative slack | n/a | +24.6 ps setup and +20.2 ps hold at SS, +6.8 ps hold at FF | flat-timing on signoff-12 |
| Placed timing within about 5% of the period | -37 ps at SS | -0.6 ps | +55.9 ps | route-2, place-top-3 |
| Lanes classified per cycle | 16 to 32 | 16 | 16 | signoff-12 |
| Slice instances | about 68,000 | 83,178 placed cells, 600 of them spare and tie cells | n/a | signoff-12 |
| Die area goal | 23,700 / 143,700 um2 | 23,667 um2 | 143,604 um2 | signoff-12 |
| Starting utilization | 58% | 58.4% | n/a (outline set by the slices) | utilization on signoff-12's layouts |
| SLVT share | at most 32% | 4.0% | 5.9% | vt-share on signoff-12's layouts |
| Clock transition | 70 ps | 30.1 ps at TT | 38.8 ps at TT | signoff-12 |
| Data transition | 160 ps | within 160 ps at every corner | within 160 ps at every corner | signoff-12 |
| Port skew at the slice's registers | 5% of the period | 21.0 ps at SS | n/a | signoff-12 |
| Clock trunk on M5-M6 (slice), M6-M7 (top) | at least 95% | 98.6% core, 98.9% ring | 98.5% core, 99.4% trace, 99.5% ring | trunk reports on signoff-12's layouts |
| Static IR drop, slice / top share | 0.5% / 1.5% | 0.37% (estimate) | 1.48% on VDD, 0.66% on VSS (estimate) | signoff-12 |
| Top plain channels | at most 10 um | n/a | 8.1 to 9.7 um | channels on signoff-12's layouts |
| DRC, LVS, routing | clean | clean | clean (DRC on 292 of 1,456 windows, as the check draws them) | signoff-12 |
| Power on the workload | none | 149.5 mW at TT (estimate) | 698.5 mW at TT in all, 149.5 mW of it in each slice (estimate) | signoff-12 |
| Spare cells | within 30 um of every register and gate, at most 2% of the cells' area | 30 islands, 23.9 um, 0.55% | 44 islands, 24.6 um, 1.49% | floorplan check on signoff-12's layouts |
| Coverage, lines and branches | 90% | 99.6%, 99.5% | 99.7%, 99.4% | signoff-12 |

In run signoff-12 the top's drop leaves 0.02% of its share. Its worst point
is a clock buffer of the drain buffer's macro clocks between the two columns
of register files, which the mesh feeds, while each slice drops 0.55% and
each register file 0.31% through the via stacks under their pins (run
ir-top-3).

## Use

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutants
checks at both levels, synthesis and the layout flow of both levels at full
size to GDS, the early sign-off on each placed level, the sign-off command's
macro, grid, routing and slack checks on both routed levels, the equivalence
proofs, the floorplan check and the project's own checks with their
bad-input cases. `make signoff` builds both layouts to GDS and holds their
floorplans to the floorplan targets, runs the whole sign-off of both levels,
the slice first, and then the project's own checks, the flat timing of the
two levels from their final netlists and parasitics, and the trunk reports.
`make signoff SIGNOFF_FLAGS=--release` holds both whole runs to the release
bars, as run signoff-12 did, and `make handoff` writes the hand-off views
listed below.

`make ci` runs its steps in three lanes side by side: the checks that read
no layout, the layout flow with the checks and proofs on it, and the
sign-off command on the layouts. Each step's start and end times, seconds
and result are written to `build/ci_times.txt`, which `.ci/run` prints as a
table at the end, whether CI passes or fails.

The project needs the `signoff` command, OpenROAD-flow-scripts with the
ASAP7 platform, OpenROAD, Verilator, KLayout and the tools listed in
`tools/README.rst`, which also says which tool runs each step. The build
folder `build/` is created by make. The build reads three environment
variables, and make stops before any step, in the tool check, when one is
not set or names a folder that lacks what the table gives.

| Variable | Names | On the project's machines |
|---|---|---|
| `FLOW_HOME` | the `flow` folder of OpenROAD-flow-scripts, which holds `platforms/asap7` | `/opt/orfs/flow` |
| `PDK_ROOT` | the folder of the process kits, which holds `asap7` and is read by the sign-off command | `/opt/pdk` |
| `PYTHON_EXE` | the Python interpreter that runs the layout flow's helper scripts | `/opt/eda/bin/python3` |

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
| `doc/` | specification, interface behaviour, integration notes and review record |
| `runs/` | run table, run records and the sign-off record |
| `tests/` | bad-input cases of the project's own checks, in `tests/cases/` |
| `tools/` | tool settings, synthesis and equivalence scripts, tool notes |

## Hand-off views

`make handoff` writes the views of both levels from their final routed
databases into `build/handoff/LEVEL/`, building the layouts first where they
are missing. Nothing under `build/` is committed. The views of one level
alone are made by `make handoff-mtu_slice` or `make handoff-mtu_top`.

| View | Path under `build/handoff/LEVEL/` |
|---|---|
| GDS, the top with the slices merged | `LEVEL.gds` |
| LEF abstract with pins, obstructions and supply pins | `LEVEL.lef` |
| Liberty, SS, TT and FF, one corner a session | `LEVEL_slow.lib`, `LEVEL_typical.lib`, `LEVEL_fast.lib` |
| SPEF of each corner | `LEVEL_slow.spef`, `LEVEL_typical.spef`, `LEVEL_fast.spef` |
| final Verilog netlist | `LEVEL.v` |
| SDC of each mode | `LEVEL_func.sdc`, `LEVEL_shift.sdc`, reading `constraints/LEVEL.sdc` |
| grade script | `grade.tcl` |
| clock trunk report | `trunk.rpt` |
| sign-off configurations and limits | `signoff/` |

The Liberty views are written from constraints without the ports' driving
cell, with the grade's derates in force. The timing-model writer applies
the derates to the setup and hold checks of the inputs but writes the
clock-to-output arcs at nominal delay, so those arcs
must be derated late by the chip (1.10 at SS, 1.05 at TT and FF), as the
top's sign-off derates the slice's view. The kit has one
set of extraction rules, so the SPEF of the three corners differ only in
rounding. The top's SPEF holds the top's own nets, and the slices' nets are
in the slice's SPEF. Each mode's SDC sets the mode and reads the level's
constraints, which source the grade script beside them and the sign-off
command's SDC helper (`/opt/signoff/sdc.tcl`) for the mean clock arrival
that the port budgets count from. `doc/integration.rst` gives the pins,
clocks, resets, budgets, supply, scan and ring use for the chip.

