==================================================
Release 1.1 attempt, run signoff-8
==================================================

Release 1.1 was to add spare cells to both levels. It is not released, and
release 1.0 (commit 89a5c62) stays the current release. In run signoff-8,
``make signoff SIGNOFF_FLAGS=--release`` ran as one command on a fresh clone
of commit b3a6129, with an empty build folder and an empty home, from 03:59
to 07:07 UTC, alone on the machine, and ended with exit status 2. The clone lay beside the project's home folder,
so the lock check compared the limits with the locked ones. The run built
both layouts from the RTL, held both floorplans and the spare plan to their
targets, and ran the whole sign-off of the slice and then of the top under
the release bars. Both ended SIGNOFF PASS. The project's flat timing of the
two levels then failed at SS by 20.2 ps on the raw reset path into slice 3,
as section 5 gives, so the release's condition that every own check pass
in the same run was not met. Timing, power and drop figures rest on the
register files' typical-only models and are estimates.

1. Changes since release 1.0
============================

The RTL is unchanged (commit 4347cba). Both levels now carry islands of
spare cells for metal-only fixes, as the specification gives in section
10.5, placed by the layout flow after global placement. The spares of the
final layouts, counted by the floorplan check of this run, are listed
below.

=================================  ==================  ==================
Figure                             mtu_slice           mtu_top
=================================  ==================  ==================
islands                            30                  45
spares in each island              17                  12
spares, of which flops             510, 60             540, 90
tie cells                          90                  90
spare and tie cell area            72.6 um2            82.7 um2
share of the other cells' area     0.55%               1.51%
farthest register or logic gate    23.3 um             25.5 um
farthest spare from its island     3.3 um              2.3 um
=================================  ==================  ==================

The level's figures before and after are listed below, release 1.0's from
run signoff-6.

====================================  ==========  ================  =========  ==============
Figure                                slice, 1.0  slice, signoff-8  top, 1.0   top, signoff-8
====================================  ==========  ================  =========  ==============
placed cells (slices not counted)     82,326      83,298            43,217     44,448
cell area                             13,113 um2  13,210 um2        5,418 um2  5,565 um2
leakage of the level's own cells, TT  1.111 mW    1.107 mW          1.096 mW   1.123 mW
power on the workload, TT             149.0 mW    149.2 mW          695.8 mW   696.9 mW
setup slack, func, SS                 +5.0 ps     +10.3 ps          +6.6 ps    +19.7 ps
hold slack, func, FF                  +2.7 ps     +4.8 ps           +10.9 ps   +8.6 ps
clock transition, TT                  30.6 ps     29.6 ps           36.8 ps    54.0 ps
SLVT share (placed)                   3.2%        3.2%              3.5%       8.8%
====================================  ==========  ================  =========  ==============

Beside the spares, the release adds the ring pair testbench, with two
whole units on one ring, and the top's ``scan_func`` run, which holds
``scan_out`` bits 0 to 79 at 0 while ``scan_in`` toggles in ``func``. Each
fails on its bad-input patches, and both run in CI. The equivalence
netlist leaves out only spares that drive nothing. The floorplan check
holds each final layout to the spare plan, and the flat timing check
leaves out the spare flops' unclocked pins and no others. CI runs in three
lanes side by side and took 42 minutes in run ci-3 (``runs/ci_time.rst``).
Make stops in its tool check, naming each environment variable that is not
set. The comment in the top's supply script now gives the rail order of
both rows of slices.

2. Verdicts
===========

Both levels ended SIGNOFF PASS under the release bars, with nothing open
in ``signoff/pending`` when the run began.

.. code-block:: text

   SIGNOFF PASS mtu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mtu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check compared each level's figures with ``runs/signoff.csv``
and passed at both levels, so every figure lies within its bounds of the
figures recorded before the run (the slice's from run signoff-7, the top's
from the partial runs of the same layouts).

.. code-block:: text

   figures: bench_classified_lanes_per_cycle=16 synth_cells=62375 die_area_um2=23644
     core_area_um2=22945 cell_area_um2=13210 wire_length_um=6.3274e+05 power_mw=149.16
     period_ns=0.7407 setup_slack_ns=0.010319 hold_slack_ns=0.004835 timed_endpoints=75262
     exceptions=7 excepted_endpoints=348 max_delays_ns=0.74
   figures: bench_classified_lanes_per_cycle=16 synth_cells=18793 die_area_um2=1.436e+05
     core_area_um2=1.4189e+05 cell_area_um2=5565.5 wire_length_um=6.1367e+05 power_mw=696.95
     period_ns=0.7407 setup_slack_ns=0.019677 hold_slack_ns=0.008569 timed_endpoints=37207
     exceptions=7 excepted_endpoints=852 max_delays_ns=0.74

The main figures of the two reports are listed below.

===============================  ==============  ==========================
Figure                           mtu_slice       mtu_top
===============================  ==============  ==========================
setup slack, func, SS            +10.3 ps        +19.7 ps
hold slack, worst corner (FF)    +4.8 ps         +8.6 ps
setup slack, shift, SS           +201.4 ps       +112.7 ps
static IR drop                   0.39% (2.7 mV)  1.36% (9.5 mV)
power on the workload, TT        149.2 mW        696.9 mW
leakage of own cells, TT         1.107 mW        1.123 mW
clock transition, TT             29.6 ps         54.0 ps
port skew                        9.4 ps          22.3 ps
placed cells                     83,298          44,448, slices not counted
coverage, lines and branches     99.6%, 99.5%    99.7%, 99.4%
mutants killed, all and control  100.0%, 90%     96.7%, 90%
DRC and router violations        0, 0            0, 0
===============================  ==============  ==========================

3. Worst paths
==============

The worst setup path at SS and the worst hold path at FF of each level,
from the run's timing reports (``timing/func/SS/setup.rpt`` and
``timing/func/FF/hold.rpt`` in each level's sign-off folder), are given
below with the largest delays along each path, as
``scripts/worst_paths.py`` prints them.

.. code-block:: text

   mtu_slice/timing/func/SS/setup.rpt
     startpoint obs_addr[1068] (input port clocked by core_clk)
     endpoint   u_intake.intake_addr[1068]$_DFF_P_
     slack      10.3 ps, data arrival 913.9 ps
       465.0 ps  input external delay
        56.8 ps  rebuffer4160/Y (BUFx2_ASAP7_75t_SL)
        41.6 ps  load_slew24047/Y (BUFx4_ASAP7_75t_SL)
        36.1 ps  core_clk_trunk_0_0/Y (BUFx12f_ASAP7_75t_L)
   mtu_slice/timing/func/FF/hold.rpt
     startpoint obs_addr[28] (input port clocked by core_clk)
     endpoint   u_intake.intake_addr[28]$_DFF_P_
     slack      4.8 ps, data arrival 188.6 ps
        25.7 ps  rebuffer4554/Y (BUFx2_ASAP7_75t_R)
        19.4 ps  core_clk_trunk_0_0/Y (BUFx12f_ASAP7_75t_L)
        19.1 ps  core_clk_trunk_1_0/Y (BUFx12f_ASAP7_75t_L)
        14.8 ps  clock_gate_copy_719/GCLK (ICGx4_ASAP7_75t_L)
   mtu_top/timing/func/SS/setup.rpt
     startpoint obs2_addr[7] (input port clocked by core_clk)
     endpoint   u_slice2 (rising edge-triggered flip-flop clocked by core_clk)
     slack      19.7 ps, data arrival 1008.6 ps
       405.0 ps  input external delay
        60.1 ps  core_clk_trunk_spine_1_0/Y (BUFx24_ASAP7_75t_L)
        58.7 ps  core_clk_trunk_middle/Y (BUFx24_ASAP7_75t_L)
        56.7 ps  core_clk_trunk_approach/Y (BUFx24_ASAP7_75t_L)
   mtu_top/timing/func/FF/hold.rpt
     startpoint obs3_addr[1001] (input port clocked by core_clk)
     endpoint   u_slice3 (rising edge-triggered flip-flop clocked by core_clk)
     slack      8.6 ps, data arrival 302.9 ps
        37.7 ps  core_clk_trunk_spine_1_1/Y (BUFx24_ASAP7_75t_L)
        35.0 ps  core_clk_trunk_middle/Y (BUFx24_ASAP7_75t_L)
        34.9 ps  core_clk_trunk_approach/Y (BUFx24_ASAP7_75t_L)
        24.2 ps  core_clk_trunk_spine_2_2/Y (BUFx24_ASAP7_75t_L)

All four start at an input port, so their margins are set by the port
budgets of the specification, section 9.3, against the clock arrival that
each budget counts from.

- Slice, setup: the 465 ps input delay counts from the launch clock's
  arrival at its reference pin (300.1 ps at SS). The
  intake flop of lane 22 takes the port through three SLVT buffers that
  repair put on the wire from the south pin, and leaves +10.3 ps, against
  +5.0 ps on ``obs_mask[0]`` in release 1.0.
- Slice, hold: the input delay of 0 counts from the launch clock's arrival
  at its reference pin (149.1 ps at FF), while the intake flop of
  ``obs_addr[28]`` is clocked 25 ps later (174.1 ps) through a leaf buffer
  of the south rows. A hold buffer of 25.7 ps covers the difference and the
  10 ps uncertainty with +4.8 ps to spare, against +2.7 ps on
  ``obs_addr[329]`` in release 1.0.
- Top, setup: the 405 ps input delay counts from the launch clock's
  arrival at its reference pin (536.8 ps at SS), and the path ends at slice 2's pin, where the slice's Liberty view allows the
  data 85.4 ps after the pin's clock. The four largest delays lie on the
  top's core clock trunk to the reference register.
- Top, hold: ``obs3_addr[1001]`` reaches slice 3's pin through one buffer
  13.8 ps after its reference pin's clock (289.1 ps at FF), where the slice's view asks
  for 111.7 ps of hold after the pin's clock (172.6 ps). The margin fell
  from +10.9 ps (on ``ring_in_data[14]`` into the hub) to +8.6 ps, since the
  slice's views changed with its new layout.

4. Own checks
=============

Every own check but one passed on the run's databases.

======================  ================================================================================
Check                   Result
======================  ================================================================================
four-state reset check  0 unknown samples of 13,127 (slice), 17,008 (top)
scan shift              20 chains of 17,928 flops (slice), 85 of 76,983 (top), every length as described
SLVT share              3.2% (slice), 8.8% (top), limit 32%
top plain channels      8 channels, widest 9.720 um, limit 10 um
utilization             slice starting 0.5832 (target 0.58 +- 0.01)
floorplan check         every item at both levels, spare plan included
flat timing, func, SS   -20.2 ps setup (miss), +6.3 ps hold
flat timing, func, FF   +159.3 ps setup, +7.0 ps hold
flat timing, shift, SS  +112.6 ps setup, +6.3 ps hold
flat timing, shift, FF  +432.1 ps setup, +7.0 ps hold
trunk, slice            core_clk 98.7%, ring_clk 95.7% on M5 and M6
trunk, top              core_clk 97.9%, trace_clk 99.7%, ring_clk 99.3% on M6 and M7
======================  ================================================================================

5. The flat timing miss
=======================

The flat timing of the two levels, from both final netlists and their
parasitics, fails at SS in ``func`` on one path:

.. code-block:: text

   Startpoint: core_rst_n (input port clocked by core_clk)
   Endpoint: u_slice3/u_core_reset_sync.stage1$_DFF_P_
      13.5 ^ core_rst_n (in)
      55.0 ^ input629/Y (BUFx2_ASAP7_75t_L)
     ...     eleven repair buffers along the spine
     704.8 ^ rebuffer10806/Y (BUFx4f_ASAP7_75t_R)
     749.1 ^ u_slice3/input540/Y (BUFx2_ASAP7_75t_R)
     749.2 ^ u_slice3/u_core_reset_sync.stage1$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L)
     740.0   max_delay
     -11.0   library setup time
     -20.2   slack (VIOLATED)

The specification bounds the raw reset from the unit's pin to the first
stage of every reset synchronizer at 740 ps (section 11). The top's
constraints bound the path to the slice's pin at 740 ps, and the slice's
constraints bound the path from its pin at 740 ps, so each level spends
the whole bound and neither leaves room for the other. The top reaches
slice 3's pin at 704.8 ps, through a chain of twelve buffers that repair
put along the 450 um to the far slice, and the slice adds 44.4 ps and its
11 ps of setup. In release 1.0 the same path met the bound, since the
top's chain was shorter. The fix is to split the bound between the levels
in the constraints and build both levels again, which needs another
release run. The miss stands in ``signoff/pending``.

The run then measured the mean ``core_clk`` arrival at each slice's
registers from the top's pin:

.. code-block:: text

   mean arrival u_slice0  509.87 ps over 17808 registers
   mean arrival u_slice1  504.38 ps over 17808 registers
   mean arrival u_slice2  509.86 ps over 17808 registers
   mean arrival u_slice3  504.16 ps over 17808 registers

6. Times
========

The layouts of both levels, with the floorplan check, took 19 minutes
(03:59 to 04:18). The slice's whole run took 67 minutes (04:18 to 05:25)
and the top's 98 minutes (05:25 to 07:03). In each, the timing audit
behind the clocks, constrained, exceptions and SDC checks took most of the
time (4,023 s at the slice, 5,847 s at the top), as in run signoff-6.
The own checks then took 4 minutes, and the whole command 188
minutes. Nothing else ran on the machine.


``make handoff`` then ran in the same clone, in 1 minute 50 seconds, and
ran no layout stage again. It wrote every view of the README's list for
both levels into ``build/handoff/``, the netlists with their spare and tie
cells. Since the release was not made, these views are not handed off.

7. Open items
=============

Nothing is open in ``signoff/pending``. The items below are known and are
not judged by the release bars.

- The flat timing miss of section 5, which stands in ``signoff/pending``.
  Release 1.1 needs the raw reset's bound split between the levels, both
  levels built again and another release run.
- The top's thinnest hold margin fell from +10.9 ps to +8.6 ps at FF. It
  now lies on an observation input of slice 3 (``obs3_addr[1001]``), whose
  hold check is the slice's Liberty view at its pin (111.7 ps at FF), where
  in release 1.0 it lay on the ring input into the hub. The slice's views
  changed with its new layout. The margin was read and is positive, but no
  change was made for it, since that would rebuild the top and need another
  release run.
- The SLVT share of the top's placed layout rose from 3.5% to 8.8%, within
  the limit of 32%. In the final layout the SLVT buffers ``BUFx6f`` and
  ``BUFx12f`` rose from 155 and 50 to 497 and 227. The top's placement
  repair now sees the new slice's views, and the cause of the rise within
  the repair steps was not looked into.
- The top's clock transition at TT rose from 36.8 ps to 54.0 ps, within
  the limit of 70 ps. Its cause was not looked into.
- The spare island count follows the level's global placement, so a change
  ahead of placement can change it, and the floorplan check then fails until
  the plan is brought up to date. The stage also stops when a register or
  logic gate lies more than 26 um from an island at global placement.
- dont_touch on the spares is not checked in the final layout, since the
  DEF that the floorplan check reads does not carry it. The counts by island
  and kind show that every spare survived.
- No CI case proves a netlist with a spare in use. One probe by hand showed
  the equivalence netlist keeping a spare buffer wired into logic, with its
  tie cell.
- The timing-model writer takes the grade's derates into the input checks of
  the Liberty views but writes the clock-to-output arcs at nominal delay, as
  in release 1.0. The chip must derate the output arcs itself (1.10 late at
  SS, 1.05 at TT and FF).
- The drop figures, the power and the macro timing rest on the register
  files' typical-only models and are estimates. Current density is not
  checked.
- Five mutants survive, as listed in the design review record, section 5,
  with the reason that each stays.
- The ring pair testbench runs on the RTL only, with one transaction
  outstanding at a time, the core and trace domains idle and one seed. It
  is not part of the sign-off command's bench, coverage, mutants or gatesim
  checks.
- The ``scan_func`` run checks ``scan_out`` bits 0 to 79 only. Bits 80 to 84
  end the top's own chains and carry flop outputs on the netlist, as the
  specification allows.
