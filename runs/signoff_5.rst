==================================================
Run signoff-5: make signoff from a clean checkout
==================================================

``make signoff`` ran as one command on a fresh clone of commit edcf016,
with an empty build folder and an empty home, from 14:14 to 15:35 UTC. It
built both layouts from the RTL, held both floorplans to their targets, ran
the whole sign-off of the slice and then of the top, in both modes at the
SS, TT and FF corners, and then the project's own checks, the flat timing
and the trunk reports. It ended with exit status 0. Timing and power
figures rest on the register files' typical-only models and are estimates.

1. Verdicts
===========

Both levels ended SIGNOFF PASS. The record check compared each level's
figures with ``runs/signoff.csv`` and passed (16 of 16 items at each level),
so every figure of the table in run signoff-4 stands unchanged.

.. code-block:: text

   SIGNOFF PASS mtu_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mtu_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The clone lay outside the project's home folder, where the sign-off command
finds no locked limits to compare, so its lock check had nothing to judge.
The lock check was run alone in the working tree on the same limits files
(``--only lock``) and passed at both levels (2 of 2 items each).

The slice's run took 32 minutes and the top's 41, 2,376 s of it in the
clocks check. The layouts of both levels took 7 minutes to build.

.. code-block:: text

   figures: bench_classified_lanes_per_cycle=16 synth_cells=62375 die_area_um2=23644
     power_mw=149.01 period_ns=0.7407 setup_slack_ns=0.005039 hold_slack_ns=0.002747
   figures: bench_classified_lanes_per_cycle=16 synth_cells=18793 die_area_um2=1.436e+05
     power_mw=695.82 period_ns=0.7407 setup_slack_ns=0.006584 hold_slack_ns=0.010946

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
flat timing, func, SS          +22.9 ps setup, +18.0 ps hold
flat timing, func, FF          +153.2 ps setup, +5.9 ps hold
flat timing, shift, SS / FF    +123.1 / +437.0 ps setup, +18.0 / +5.9 ps hold
trunk, slice                   core_clk 98.8%, ring_clk 95.8% on M5 and M6
trunk, top                     core_clk 97.1%, trace_clk 99.4%, ring_clk 99.3%
                               on M6 and M7
=============================  ===============================================

3. Not run
==========

The flow's own clock-transition report at SS and FF was not read again in
this run; the clock trees are those of run signoff-4, whose figures stand.
