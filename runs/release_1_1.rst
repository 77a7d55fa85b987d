==================================================
Release 1.1, run signoff-9
==================================================

Release 1.1 adds spare cells to both levels and is commit dc0898f. In run
signoff-9, ``make signoff SIGNOFF_FLAGS=--release`` ran as one command on a
fresh clone of that commit, with an empty build folder and an empty home,
from 08:43 to 11:22 UTC, alone on the machine, and ended with exit status
0. The clone lay beside the project's home folder, so the lock check
compared the limits with the locked ones. The run built both layouts from
the RTL, held both floorplans and the spare plan to their targets, ran the
whole sign-off of the slice and then of the top under the release bars, and
ran every own check. Both levels ended SIGNOFF PASS and every own check
passed. ``make handoff`` then ran in the same clone. Timing, power and drop
figures rest on the register files' typical-only models and are estimates.

An earlier release run of the same spare plan (run signoff-8, commit
b3a6129) also ended SIGNOFF PASS at both levels, but its flat timing missed
by 20.2 ps on a raw reset path into slice 3, so it was not released. Section
5 gives the cause and the fix.

1. Changes since release 1.0
============================

The RTL is unchanged (commit 4347cba). Both levels now carry islands of
spare cells for metal-only fixes, as the specification gives in section
10.5, placed by the layout flow after global placement. The top's
constraints also bound the raw resets at each slice's pin (specification,
section 11), and each level's constraints count as settings of every layout
stage. The spares of the final layouts, counted by the floorplan check of
this run, are listed below.

=================================  ==================  ==================
Figure                             mtu_slice           mtu_top
=================================  ==================  ==================
islands                            30                  46
spares in each island              17                  12
spares, of which flops             510, 60             552, 92
tie cells                          90                  92
spare and tie cell area            72.6 um2            84.5 um2
share of the other cells' area     0.55%               1.56%
farthest register or logic gate    23.3 um             25.1 um
farthest spare from its island     3.3 um              2.4 um
=================================  ==================  ==================

The level's figures before and after are listed below, release 1.0's from
run signoff-6.

====================================  ==========  ================  =========  ==============
Figure                                slice, 1.0  slice, signoff-9  top, 1.0   top, signoff-9
====================================  ==========  ================  =========  ==============
placed cells (slices not counted)     82,326      83,298            43,217     44,117
cell area                             13,113 um2  13,210 um2        5,418 um2  5,523 um2
leakage of the level's own cells, TT  1.111 mW    1.107 mW          1.096 mW   1.114 mW
power on the workload, TT             149.0 mW    149.2 mW          695.8 mW   696.7 mW
setup slack, func, SS                 +5.0 ps     +10.3 ps          +6.6 ps    +19.4 ps
hold slack, func, FF                  +2.7 ps     +4.8 ps           +10.9 ps   +10.1 ps
clock transition, TT                  30.6 ps     29.6 ps           36.8 ps    49.2 ps
SLVT share (placed)                   3.2%        3.2%              3.5%       4.4%
====================================  ==========  ================  =========  ==============

The slice's layout is the one of run signoff-8, since none of its inputs
changed in content. Beside the spares, the release adds the ring pair
testbench, with two whole units on one ring, and the top's ``scan_func``
run, which holds ``scan_out`` bits 0 to 79 at 0 while ``scan_in`` toggles
in ``func``. Each fails on its bad-input patches, and both run in CI. The
equivalence netlist leaves out only spares that drive nothing. The
floorplan check holds each final layout to the spare plan, and the flat
timing check leaves out the spare flops' unclocked pins and no others. The
new check ``reset-bounds`` holds the top's reset allowances to the slice's
slow view. CI runs in three lanes side by side and took 42 minutes in run
ci-3 (``runs/ci_time.rst``). Make stops in its tool check, naming each
environment variable that is not set. The comment in the top's supply
script now gives the rail order of both rows of slices.

2. Verdicts
===========

Both levels ended SIGNOFF PASS under the release bars, with nothing open
in ``signoff/pending`` when the run began.

.. code-block:: text

   SIGNOFF PASS mtu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mtu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check compared each level's figures with ``runs/signoff.csv``
and passed at both levels (16 of 16 items each). The top's exception
figures, which the new reset bound moved and which were set before the run
from how the command counts them, matched exactly: 8 exceptions, 860
excepted endpoints and 1.72 ns as the sum of the distinct
``set_max_delay`` values. The main figures of the two reports are listed
below.

===============================  ==============  ==========================
Figure                           mtu_slice       mtu_top
===============================  ==============  ==========================
setup slack, func, SS            +10.3 ps        +19.4 ps
hold slack, worst corner (FF)    +4.8 ps         +10.1 ps
setup slack, shift, SS           +201.4 ps       +137.0 ps
static IR drop                   0.39% (2.7 mV)  1.33% (9.3 mV)
power on the workload, TT        149.2 mW        696.7 mW
leakage of own cells, TT         1.107 mW        1.114 mW
clock transition, TT             29.6 ps         49.2 ps
port skew                        9.4 ps          23.6 ps
placed cells                     83,298          44,117, slices not counted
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
     startpoint obs1_addr[968] (input port clocked by core_clk)
     endpoint   u_slice1 (rising edge-triggered flip-flop clocked by core_clk)
     slack      19.4 ps, data arrival 1028.0 ps
       405.0 ps  input external delay
        59.0 ps  core_clk_trunk_spine_1_1/Y (BUFx24_ASAP7_75t_L)
        57.3 ps  core_clk_trunk_middle/Y (BUFx24_ASAP7_75t_L)
        56.5 ps  core_clk_trunk_approach/Y (BUFx24_ASAP7_75t_L)
   mtu_top/timing/func/FF/hold.rpt
     startpoint obs2_addr[188] (input port clocked by core_clk)
     endpoint   u_slice2 (rising edge-triggered flip-flop clocked by core_clk)
     slack      10.1 ps, data arrival 302.8 ps
        36.6 ps  core_clk_trunk_spine_1_0/Y (BUFx24_ASAP7_75t_L)
        34.5 ps  core_clk_trunk_approach/Y (BUFx24_ASAP7_75t_L)
        33.9 ps  core_clk_trunk_middle/Y (BUFx24_ASAP7_75t_L)
        23.3 ps  core_clk_trunk_spine_2_1/Y (BUFx24_ASAP7_75t_L)

All four start at an input port, so their margins are set by the port
budgets of the specification, section 9.3, against the clock arrival that
each budget counts from.

- Slice, setup: the 465 ps input delay counts from the launch clock's
  arrival at its reference pin (300.1 ps at SS). The intake flop of lane 22
  takes the port through three SLVT buffers that repair put on the wire
  from the south pin, and leaves +10.3 ps, against +5.0 ps on
  ``obs_mask[0]`` in release 1.0.
- Slice, hold: the input delay of 0 counts from the launch clock's arrival
  at its reference pin (149.1 ps at FF), while the intake flop of
  ``obs_addr[28]`` is clocked 25 ps later (174.1 ps) through a leaf buffer
  of the south rows. A hold buffer of 25.7 ps covers the difference and the
  10 ps uncertainty with +4.8 ps to spare, against +2.7 ps on
  ``obs_addr[329]`` in release 1.0.
- Top, setup: the 405 ps input delay counts from the launch clock's
  arrival at its reference pin, and the path ends at slice 1's pin, where
  the slice's Liberty view allows the data a setup margin after the pin's
  clock. The three largest delays lie on the top's core clock trunk to the
  reference register.
- Top, hold: ``obs2_addr[188]`` reaches slice 2's pin, where the slice's
  view asks for hold after the pin's clock. The four largest delays lie on
  the core clock trunk. The margin is +10.1 ps, against +8.6 ps in run
  signoff-8 and +10.9 ps in release 1.0.

The top's paths were read from the report's header and largest delays
only. The slice's layout and its reports equal those of run signoff-8.

4. Own checks
=============

Every own check passed on the run's databases.

======================  ================================================================================
Check                   Result
======================  ================================================================================
four-state reset check  0 unknown samples of 13,127 (slice), 17,008 (top)
scan shift              20 chains of 17,928 flops (slice), 85 of 76,983 (top), every length as described
SLVT share              3.2% (slice), 4.4% (top), limit 32%
top plain channels      8 channels, widest 9.720 um, limit 10 um
utilization             slice starting 0.5832 (target 0.58 +- 0.01)
floorplan check         every item at both levels, spare plan included
reset bounds            core 320 ps allowed, 313.0 needed; ring 180 ps allowed, 179.7 needed
flat timing, func, SS   +26.4 ps setup, +15.8 ps hold
flat timing, func, FF   +161.9 ps setup, +7.0 ps hold
flat timing, shift, SS  +137.0 ps setup, +15.8 ps hold
flat timing, shift, FF  +436.3 ps setup, +7.0 ps hold
trunk, slice            core_clk 98.7%, ring_clk 95.7% on M5 and M6
trunk, top              core_clk 97.9%, trace_clk 99.7%, ring_clk 99.4% on M6 and M7
======================  ================================================================================

The flat timing then measured the mean ``core_clk`` arrival at each slice's
registers from the top's pin:

.. code-block:: text

   mean arrival u_slice0  507.72 ps over 17808 registers
   mean arrival u_slice1  499.33 ps over 17808 registers
   mean arrival u_slice2  507.73 ps over 17808 registers
   mean arrival u_slice3  499.39 ps over 17808 registers

5. The flat timing miss of run signoff-8
========================================

In run signoff-8 the flat timing of the two levels failed at SS in
``func`` on one path:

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

The top's own sign-off had read the same path to slice 3's pin with +230.1
ps, because the slice's timing view checks the reset pin against the
slice's clock pin and so credited the slice's insertion delay to the
synchronizer (252.3 ps) to a bound that ignores clock latency. The top's
repair had therefore left the path as a chain of twelve small buffers. Run
top-rst-1 (``runs/top_rst_1.rst``) gives the diagnosis. The fix bounds each
raw reset at each hardened slice's pin by 740 ps less an allowance for the
slice's insertion delay (420 ps for ``core_rst_n``, 560 ps for
``ring_rst_n``), and the check ``reset-bounds`` holds the allowances to the
view. The first layout with the fix also showed that the placement stages
did not count the constraints among their inputs, which is fixed, and the
new placement gave the top a 46th spare island, for which the plan was
brought up to date. Release run signoff-9 then passed the flat timing with
+26.4 ps of setup at SS.

6. Times
========

The layouts of both levels, with the floorplan check, took 13 minutes
(08:43 to 08:57). The slice's whole run took 62 minutes (08:57 to 09:59)
and the top's 80 minutes (09:59 to 11:19). In each, the timing audit
behind the clocks, constrained, exceptions and SDC checks took most of the
time (3,737 s at the slice, 4,774 s at the top), against 4,023 s and
5,847 s in run signoff-8. The own checks then took 3 minutes, and the whole
command 159 minutes. Nothing else ran on the machine. The cause of the
audit's length lies inside the sign-off command and was not looked into.

``make handoff`` then ran in the same clone, in 1 minute 40 seconds, and
ran no layout stage again. It wrote every view of the README's list for
both levels into ``build/handoff/``, the netlists with their spare and tie
cells.

7. Open items
=============

Nothing is open in ``signoff/pending``. The items below are known and are
not judged by the release bars.

- The top's reset allowances are figures in its constraints. A slice laid
  out again with a longer clock tree fails ``reset-bounds`` until they are
  raised. The ring allowance leaves 0.3 ps over what the view needs, since
  the check takes the largest setup value and insertion delay of the tables
  together.
- The top's clock transition at TT rose from 36.8 ps in release 1.0 to
  49.2 ps (54.0 ps in run signoff-8), within the limit of 70 ps. Its cause
  was not looked into.
- The SLVT share of the top's placed layout was 8.8% in run signoff-8 and is
  4.4% now, against 3.5% in release 1.0, with synthesis giving 3.5%. The
  placement repair sets it, and its spread between layouts was not looked
  into.
- The spare island count follows the level's global placement, as the
  change from 45 to 46 islands at the top showed, and the floorplan check
  fails until the plan is brought up to date. The stage also stops when a
  register or logic gate lies more than 26 um from an island at global
  placement.
- dont_touch on the spares is not checked in the final layout, since the
  DEF that the floorplan check reads does not carry it. The counts by island
  and kind show that every spare survived.
- No CI case proves a netlist with a spare in use. One probe by hand showed
  the equivalence netlist keeping a spare buffer wired into logic, with its
  tie cell.
- The timing-model writer takes the grade's derates into the input checks of
  the Liberty views but writes the clock-to-output arcs at nominal delay, as
  in release 1.0. The chip must derate the output arcs itself (1.10 late at
  SS, 1.05 at TT and FF). The unit's view also credits its insertion delay
  to a latency-free bound on the raw resets, as the integration notes say.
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
