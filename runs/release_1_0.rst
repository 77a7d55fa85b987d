==================================================
Release 1.0 and run signoff-6
==================================================

Release 1.0 is the commit that adds this record. Its RTL, constraints and
layout settings are those of commit fe09cec, and it rests on run
signoff-6, in which ``make signoff SIGNOFF_FLAGS=--release`` ran as one
command on a fresh clone of commit fe09cec, with an empty build folder and
an empty home, from 18:12 to 21:08 UTC. The clone lay beside the project's
home folder, so the lock check compared the limits with the locked ones. The
run built both layouts from the RTL, held both floorplans to their targets,
ran the whole sign-off of the slice and then of the top under the release
bars, and then the project's own checks, the flat timing and the trunk
reports. It ended with exit status 0. Commits fe09cec and 36a8f25 differ
only in documents and in the hand-off views' make file and script, which no
layout stage reads. Timing, power and drop figures rest on the register
files' typical-only models and are estimates.

1. Verdicts
===========

Both levels ended SIGNOFF PASS under the release bars, with nothing open.

.. code-block:: text

   SIGNOFF PASS mtu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mtu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check compared each level's figures with ``runs/signoff.csv``
and passed (16 of 16 items at each level), so every figure of the README's
table, first recorded in run signoff-4, came out of this run again.

.. code-block:: text

   figures: bench_classified_lanes_per_cycle=16 synth_cells=62375 die_area_um2=23644 core_area_um2=22945
     cell_area_um2=13113 wire_length_um=6.3046e+05 power_mw=149.01 period_ns=0.7407
     setup_slack_ns=0.005039 hold_slack_ns=0.002747 timed_endpoints=75268 exceptions=7
   figures: bench_classified_lanes_per_cycle=16 synth_cells=18793 die_area_um2=1.436e+05 core_area_um2=1.4189e+05
     cell_area_um2=5418.4 wire_length_um=6.0379e+05 power_mw=695.82 period_ns=0.7407
     setup_slack_ns=0.006584 hold_slack_ns=0.010946 timed_endpoints=37193 exceptions=7

The main figures of the two reports are listed below.

==================================  ========================  ========================
Figure                              mtu_slice                 mtu_top
==================================  ========================  ========================
setup slack, func, SS               +5.0 ps                   +6.6 ps
hold slack, worst corner (FF)       +2.7 ps                   +10.9 ps
setup slack, shift, SS              +197.4 ps                 +123.7 ps
static IR drop                      0.43% (3.0 mV)            1.38% (9.7 mV)
power on the workload, TT           149.0 mW                  695.8 mW
clock transition, TT                30.6 ps                   36.8 ps
port skew                           9.3 ps                    22.1 ps
placed cells                        82,326                    43,217, slices not counted
coverage, lines and branches        99.6%, 99.5%              99.7%, 99.4%
mutants killed, all and control     100%, 90%                 96.7%, 90%
DRC and router violations           0, 0                      0, 0
==================================  ========================  ========================

The worst paths of the two reports are listed below, from the slack items
of each level's report. The run's timing reports, which gave the delays
along each path, were not kept, so those delays are not given here.

=========  ==========  =========  ========================  ==========================================
Level      Check       Slack      Startpoint                Endpoint
=========  ==========  =========  ========================  ==========================================
mtu_slice  setup, SS   +5.0 ps    ``obs_mask[0]``           ``u_intake.intake_valid$_SDFF_PP0_/D``
mtu_slice  hold, FF    +2.7 ps    ``obs_addr[329]``         ``u_intake.intake_addr[329]$_DFF_P_/D``
mtu_top    setup, SS   +6.6 ps    ``obs2_mask[31]``         ``u_slice2/obs_mask[31]``
mtu_top    hold, FF    +10.9 ps   ``ring_in_data[14]``      ``u_hub_control.u_hold.held_flit[14]$_DFF_P_/D``
=========  ==========  =========  ========================  ==========================================

Each of the four starts at an input port, so its margin is set by the
port budget of the specification, section 9.3, against the clock's
arrival at the registers that the budget is referred to.

The slice's run took 72 minutes and the top's 84, against 32 and 41 in run
signoff-5. Most of the difference lies in the timing audit behind the
clocks, exceptions and SDC checks (4,315 s at the slice, 5,028 s at the
top). During the command's first hour the machine also ran a build of the
layouts and views in the working tree. The cause of the longer audit was
not looked into. The whole command took 176 minutes.

2. Own checks
=============

Every own check passed on the run's databases:

=============================  ===============================================
Check                          Result
=============================  ===============================================
four-state reset check         0 unknown samples of 13,127 (slice), 17,008 (top)
scan shift                     20 chains of 17,928 flops (slice), 85 chains of
                               76,983 flops (top), every length as described
SLVT share                     3.2% (slice), 3.5% (top), limit 32%
top plain channels             8 channels, widest 9.720 um, limit 10 um
utilization                    slice starting 0.5832 (target 0.58 +- 0.01)
floorplan check                every item at both levels
flat timing, func, SS          +22.9 ps setup, +18.0 ps hold
flat timing, func, FF          +153.2 ps setup, +5.9 ps hold
flat timing, shift, SS / FF    +123.1 / +437.0 ps setup, +18.0 / +5.9 ps hold
trunk, slice                   core_clk 98.8%, ring_clk 95.8% on M5 and M6
trunk, top                     core_clk 97.1%, trace_clk 99.4%, ring_clk 99.3%
                               on M6 and M7
=============================  ===============================================

The flat timing gives the mean ``core_clk`` arrival at each slice's
registers from the top's pin, which the integration notes hand to the chip:

.. code-block:: text

   Flat mtu_top with 4 mtu_slice netlists, mode func, corner slow, propagated clocks
     mean arrival u_slice0  513.52 ps over 17808 registers
     mean arrival u_slice1  507.00 ps over 17808 registers
     mean arrival u_slice2  513.50 ps over 17808 registers
     mean arrival u_slice3  506.88 ps over 17808 registers
   flat timing func slow: PASS setup 22.9 ps, hold 18.0 ps

3. Hand-off views
=================

``make handoff`` then ran in the same clone after it was brought to commit
36a8f25. It took 2 minutes and ran no layout stage again, since no input
of one had changed. It wrote every view of the README's list for both
levels into ``build/handoff/``. Each LEF holds ``VDD`` and ``VSS`` pins, on
M6 for the slice and M9 for the top. The rule's supply-pin test, run by
hand on a copy of the slice's LEF whose ``VDD`` pin was renamed, rejected
it. The slice's GDS and the top's merged GDS are byte for byte those of a
second build of the same layout inputs in the working tree.

The Liberty views differ by corner as expected. The clock-to-output arc of
the slice's ``chunk_valid`` at its smallest load is given below.

=========  ========================
Corner     ``chunk_valid`` rise
=========  ========================
SS         371.8 ps
TT         268.9 ps
FF         211.0 ps
=========  ========================

4. Open items
=============

Nothing is open in ``signoff/pending``. The items below are known and are
not judged by the release bars.

- The timing-model writer takes the grade's derates into the input checks of
  the Liberty views but writes the clock-to-output arcs at nominal delay. In
  a session on the slice's final database at SS, ``chunk_valid`` arrived
  464.0 ps after the clock with the derates and 421.8 ps without, while its
  arc was the same in both views. OpenROAD's writer, tried on the same
  database, gave the same result. The chip must derate the output arcs
  itself (1.10 late at SS, 1.05 at TT and FF), as the top's sign-off
  derates the slice's view. The layout tool's writer also leaves out the
  crossings' ``set_max_delay`` exceptions, which it reports as a warning.
- The drop figures, the power and the macro timing rest on the register
  files' typical-only models and are estimates. Current density is not
  checked.
- The top's DRC ran the kit's deck on 292 of its 1,456 windows, as the
  check draws them, and found no marker outside the rules that stock blocks
  break.
- Five mutants survive, as listed in the design review record, section 5,
  with the reason that each stays.
- The top's testbench ties ``scan_en`` and ``scan_in`` to 0 and does not
  read ``scan_out``, so no simulation shows the top's scan outputs held at
  0 in ``func``.
- The two-unit ring case is covered by flits of a second unit sent through
  one unit in the top's ``ring_nodes`` test. No bench chains two units.
- The specification, the interface and the integration notes cite runs
  signoff-4, signoff-5 and signoff-6 for figures that these runs gave alike.
- A comment in the top's supply script says that each slice's ``VDD`` pin
  lies 0.384 um below its ``VSS`` pin, which holds only for the mirrored
  slices 2 and 3. It was left as it is, because any change to that file
  would run the top's layout again.
