==================================================
Release 1.2, run signoff-12
==================================================

Release 1.2 mends the configuration ring's register bridge and is commit
94229e9. In run signoff-12, ``make signoff SIGNOFF_FLAGS=--release`` ran as
one command on a fresh clone of that commit, with an empty build folder and
an empty home, from 04:31 to 06:22 UTC, and ended with exit status
0. The clone lay beside the project's home folder, so the lock check
compared the limits with the locked ones. The run built both layouts from
the RTL, held both floorplans and the spare plan to their targets, ran the
whole sign-off of the slice and then of the top under the release bars, and
ran every own check. Both levels ended SIGNOFF PASS and every own check
passed. The run took 110 minutes. Timing, power and drop figures rest on the
register files' typical-only models and are estimates.

Two earlier release runs of the mend were not released. Run signoff-10, on
commit 60ee2fd, failed the slice's record check, because the new layout's
wire length lay 3.1% above the recorded figure. Run signoff-11, on commit
b5039c8 with the recorded figures renewed, ended SIGNOFF PASS at both levels
and passed the flat timing with +26.8 ps of setup at SS, but the trunk
report failed the slice's ring clock. Section 2 gives the causes and fixes.

1. The bridge fault
===================

A ring read of a core or trace register could return a value that changed
at the ring edge that captured it. The bridge's target side made the access
while the synchronized request was up and its acknowledge was down, and the
target reset cleared the acknowledge. A reset of the target domain of two or
three target cycles that came after the access, and ended while the
synchronized request was still up, therefore made the access a second time
and loaded the read data and status again. The ring side learns of a target
reset only through a two-flop synchronizer, which misses a reset that short
against a 5 ns ring cycle, and it answered from the synchronized acknowledge,
which stayed up through the acknowledge's short drop. One such case, with a
ring read of the slice's ``seen`` and ``core_rst_n`` low for two core cycles,
ran as below.

=========================  =====================================================================
Time                       Event
=========================  =====================================================================
34.2 ns                    The synchronized request reaches the core side, the access is made,
                           the read data takes the count and the acknowledge rises.
42.5 ns, ring edge         The synchronized acknowledge rises.
44.5 ns                    The synchronized core reset rises, and clears the acknowledge at
                           45.3 ns.
46.8 ns                    The synchronized core reset falls, three core cycles after it rose
                           and between two ring edges, so the ring side never sees it.
47.5 ns, ring edge         The ring side answers with status 0 and takes the read data, while
                           the core side makes the access again and loads the reset value.
=========================  =====================================================================

Moving the core clock's phase in small steps moved the second load from
about 490 ps after the capture to 230 ps before it. Each of the 33 bits
crosses under the 740 ps crossing bound alone, so a capture in that window
can take some bits old and some new, or go metastable, and RTL simulation
always shows one clean value. The hub's core and trace bridges are the same
module, with a 1.0 GHz trace clock and a two-cycle trace reset. The cause
broke the rule of the interface behaviour, section 6.5, and the reason of
both levels' crossing entries for the read data.

The mend (commit b43c01b) makes the access once for each request. The
acknowledge is set by the access and cleared only when the synchronized
request falls, no longer by the target reset, so an access made before a
short reset is answered with the value that it read, which section 6.5
allows, and the read data and status do not change from the access until
the request has fallen. It costs no flop. The specification's register
access section, the interface behaviour's row on an access as its target
domain enters reset and the reasons of the crossing entries at both levels
say so (commit 91402e7).

The drain buffer's crossings were read for the same cause, and none was
found. Its words are written only while both sides run with the flush
handshake idle. The write pointer's copy that the trace side reads is not
reset, and goes to zero only once the trace side has stopped. The read
pointer's copy is reset with the trace side, in the same trace edge as the
trace side raises its flush request, so the core side can see a torn read
pointer for at most a core cycle before the request. That can at most let a
word be written into a slot that the flush then discards, or hold a write
back for a cycle.

The testbench run ``bridge_reset``, at both levels, reads a register whose
value differs from its reset value while the target domain alone is reset
for two cycles between the access and the answer. The testbench sees only
the ports, so it orders the access, the reset and the answer by stopping the
target and ring clocks, and then requires status 1 or the value read before
the reset. It also places the reset at steps across the round trip with the
clocks running. It covers the slice's bridge and the hub's core and trace
bridges. On the bridge before the mend it failed with 7 errors in the slice
and 21 at the top, for example

.. code-block:: text

   ERROR 676 ns, core cycle 727: bridge trial 1: register 2 answered 00000000, its access before the reset read 00000009

and it passes on the mended one. The bad-input case
``tests/cases/ring_bridge/acknowledge_cleared_by_reset.patch`` puts the old
acknowledge back, and ``make bench-cases`` requires both levels' runs to
fail on it. Both runs are in the sign-off command's bench list.

2. Changes to the layout
========================

The routed databases of release 1.1 were not on the machine, so the mend
came into both levels by a new layout run from the committed files, and no
ECO was made. The mend changes the next-state logic of one flop in each
bridge, and the placements of both levels moved with it. Synthesis of the
slice gave 63,077 cells against 62,375 in release 1.1 (1.1% more), so the
slice's core, which the floorplan sizes from the synthesized area, is one
four sites wider, 214.812 um, and its register files stand 0.108 um
further east. The top's outline is unchanged, and its channel between the
slices and its east channel of each row are 8.100 um wide.

In the slice's first layout (run route-4) the intake's valid and drop
registers missed setup at SS by 6.5 ps in the sign-off command's slack
check, on the path from ``obs_mask[29]`` at the east end of the south edge
to ``u_intake.intake_valid``. These registers take the OR of the 32 mask
pins, which lie along the whole 209 um of the south edge, through six gates,
and the placement had put them on a tap about 13 ps earlier than the mean
arrival that the port budget counts from. Their own outputs had 50 ps and
354 ps of setup slack. The clock stage now clocks each of them through a
``BUFx2_ASAP7_75t_L`` of its own, beside it (commit 3e1f23a), and the slack
check on that layout (run route-5) passed with +7.6 ps of setup and +4.6 ps
of hold.

The new top placement gave one grid site fewer within reach of logic, so the
spare stage placed 45 islands, and the floorplan check failed against the
plan of 46 until the plan was brought up to date (commit 60ee2fd).

The recorded figures were then renewed for the new layouts. In run
signoff-11 the trunk report failed the slice's ring clock with 0.0% of
1.2 um on M5 and M6. With the new placement the tree builder drove the six
ring leaf buffers from its root, and the clock stage had moved that root to
the pin's row, so the trunk, from the pin to the last buffer above the leaf
drivers, was only the 1.2 um jog from the pin to the root, on M2. A root
that drives the leaf drivers itself is now placed at their middle (commit
9e6f2aa), and the trunk is the 24.6 um from the pin, 98.9% of it on M5 and
M6 (run route-6). The slice's new view moved the top's placement again, to
44 spare islands (commit b4ea952), and the slice's slack check on that
layout gave +1.8 ps of setup, on an observation input path through a slew
repair buffer. The recorded figures were renewed once more (commit
94229e9) before this run.

The spares of the final layouts, counted by the floorplan check of this
run, are listed below.

=================================  ==================  ==================
Figure                             mtu_slice           mtu_top
=================================  ==================  ==================
islands                            30                  44
spares in each island              17                  12
spares, of which flops             510, 60             528, 88
tie cells                          90                  88
spare and tie cell area            72.6 um2            80.8 um2
share of the other cells' area     0.55%               1.49%
farthest register or logic gate    23.9 um             24.6 um
farthest spare from its island     3.5 um              2.2 um
=================================  ==================  ==================

The level's figures before and after are listed below, release 1.1's from
run signoff-9.

====================================  ================  =================  ==============  ===============
Figure                                slice, signoff-9  slice, signoff-12  top, signoff-9  top, signoff-12
====================================  ================  =================  ==============  ===============
cells after synthesis                 62,375            63,077             18,793          18,704
placed cells (slices not counted)     83,298            83,178             44,117          44,352
cell area                             13,210 um2        13,202 um2         5,523 um2       5,526 um2
die area                              23,644 um2        23,667 um2         143,604 um2     143,604 um2
wire length                           632,737 um        651,946 um         614,290 um      606,698 um
power on the workload, TT             149.2 mW          149.5 mW           696.7 mW        698.5 mW
setup slack, func, SS                 +10.3 ps          +1.8 ps            +19.4 ps        +20.9 ps
hold slack, worst corner              +4.8 ps           +4.9 ps            +10.1 ps        +10.0 ps
setup slack, shift, SS                +201.4 ps         +133.7 ps          +137.0 ps       +107.5 ps
clock transition, TT                  29.6 ps           30.1 ps            49.2 ps         38.8 ps
port skew, SS                         9.4 ps            21.0 ps            23.6 ps         25.9 ps
====================================  ================  =================  ==============  ===============

Beside the mend, the interface behaviour and the specification now give
seven behaviours at the ports that they had left open (commit 582f92f):
the chunks held behind the chunk queue, a flush against a late record or
chunk, when each side raises its flush request, the first clock edge that
takes input after a reset, the longest restart, which word a write of
``packet_words`` applies to, and the ring cycles to an answer.

3. Verdicts
===========

Both levels ended SIGNOFF PASS under the release bars, with nothing open
in ``signoff/pending`` when the run began.

.. code-block:: text

   SIGNOFF PASS mtu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mtu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check compared each level's figures with ``runs/signoff.csv``
and passed at both levels (16 of 16 items each). The main figures of the
two reports are listed below.

===============================  ==============  ==========================
Figure                           mtu_slice       mtu_top
===============================  ==============  ==========================
setup slack, func, SS            +1.8 ps         +20.9 ps
hold slack, worst corner         +4.9 ps (SS)    +10.0 ps (FF)
setup slack, shift, SS           +133.7 ps       +107.5 ps
static IR drop                   0.37% (2.6 mV)  1.48% (10.4 mV) on VDD
power on the workload, TT        149.5 mW        698.5 mW
leakage of own cells, TT         1.107 mW        1.101 mW
clock transition, TT             30.1 ps         38.8 ps
port skew                        21.0 ps         25.9 ps
placed cells                     83,178          44,352, slices not counted
coverage, lines and branches     99.6%, 99.5%    99.7%, 99.4%
mutants killed, all and control  100.0%, 90%     96.7%, 90%
DRC and router violations        0, 0            0, 0
===============================  ==============  ==========================

The surviving mutants are those of the design review record, section 5:
90 and 96 in the slice, 12, 92 and 99 at the top. The top's drop leaves
0.02% of its 1.5% share on VDD, at a clock buffer of the drain buffer's
macro clocks between the two columns of register files, against 1.33% in
release 1.1.

4. Worst paths
==============

The worst setup path at SS and the worst hold path of each level, from the
run's timing reports, are given below with the largest delays along each
path, as ``scripts/worst_paths.py`` prints them.

.. code-block:: text

   mtu_slice/timing/func/SS/setup.rpt
     startpoint obs_addr[823] (input port clocked by core_clk)
     endpoint   u_intake.intake_addr[823]$_DFF_P_
     slack      1.8 ps, data arrival 902.9 ps
       465.0 ps  input external delay
        85.0 ps  load_slew16851/Y (BUFx4_ASAP7_75t_R)
        38.5 ps  clock_gate_copy_38/GCLK (ICGx4_ASAP7_75t_L)
   mtu_slice/timing/func/SS/hold.rpt
     startpoint obs_addr[1362] (input port clocked by core_clk)
     endpoint   u_intake.intake_addr[1362]$_DFF_P_
     slack      4.9 ps, data arrival 317.1 ps
   mtu_top/timing/func/SS/setup.rpt
     startpoint obs2_addr[1233] (input port clocked by core_clk)
     endpoint   u_slice2 (rising edge-triggered flip-flop clocked by core_clk)
     slack      20.9 ps, data arrival 1005.8 ps
   mtu_top/timing/func/FF/hold.rpt
     startpoint obs2_addr[1322] (input port clocked by core_clk)
     endpoint   u_slice2 (rising edge-triggered flip-flop clocked by core_clk)
     slack      10.0 ps, data arrival 301.4 ps

All four start at an input port, so their margins are set by the port
budgets of the specification, section 9.3. The slice's worst setup path
takes an observation address bit through a slew repair buffer of 85.0 ps
that drives the bit's load, and leaves +1.8 ps. The intake valid path that
missed in run route-4 is no longer among the worst.

5. Own checks
=============

Every own check passed on the run's databases.

======================  ================================================================================
Check                   Result
======================  ================================================================================
four-state reset check  0 unknown samples of 13,127 (slice), 17,008 (top)
scan shift              20 chains of 17,928 flops (slice), 85 of 76,983 (top), every length as described
SLVT share              4.0% (slice), 5.9% (top), limit 32%
top plain channels      8 channels, widest 9.720 um, limit 10 um
utilization             slice starting 0.5840 (target 0.58 +- 0.01)
floorplan check         every item at both levels, spare plan included
reset bounds            core 320 ps allowed, 317.3 needed; ring 180 ps allowed, 123.8 needed
flat timing, func, SS   +24.6 ps setup, +20.2 ps hold
flat timing, func, FF   +162.7 ps setup, +6.8 ps hold
flat timing, shift, SS  +107.1 ps setup, +20.2 ps hold
flat timing, shift, FF  +435.6 ps setup, +6.8 ps hold
trunk, slice            core_clk 98.6%, ring_clk 98.9% on M5 and M6
trunk, top              core_clk 98.5%, trace_clk 99.4%, ring_clk 99.5% on M6 and M7
======================  ================================================================================

6. Times
========

The run took 110 minutes, from 04:31 to 06:22 UTC, against 94 minutes for
run signoff-11, which ran alone. During this run's layouts the project's
equivalence proofs and their bad-input cases ran in the working checkout on
four threads for some seven minutes, on layouts equal to this run's, and
passed at both levels. Otherwise only documents were edited while it ran.
``make handoff`` was not run for this release.

7. Open items
=============

Nothing is open in ``signoff/pending``. The items below are known and are
not judged by the release bars.

- The ``bridge_reset`` run sees the bridge only through the answer, because
  the sign-off command's design check refuses a testbench that reaches
  inside the design. A second load of the read data after the ring side has
  taken its answer, or one of the same value, is not seen. The trials with
  running clocks accept the reset value, since the testbench cannot tell
  there whether the access came first, and they pass on the old bridge. The
  trials with stopped clocks break the five-to-one clock ratio for a while.
  Resets of three cycles and writes are not covered.
- The top's testbench now holds 12 runs, the sign-off command's limit.
- The top's reset allowances are figures in its constraints. With this
  run's slice view the core allowance of 320 ps leaves 2.7 ps over the
  317.3 ps needed, and the ring allowance 56.2 ps. A slice laid out again
  with a longer clock tree fails ``reset-bounds`` until they are raised.
- The top's clock transition at TT (38.8 ps in this run, 49.2 ps in
  release 1.1) and its SLVT share (5.9% in this run, 4.4% in release 1.1)
  vary between layouts. Their cause was not looked into.
- The spare island count follows the level's global placement, as the
  changes from 46 to 45 and then 44 islands at the top showed, and the
  floorplan check fails until the plan is brought up to date.
- The top's static drop on VDD is 1.48% against its 1.5% share, up from
  1.33% in release 1.1, and the slice's setup slack at SS is +1.8 ps. Both
  are estimates on the register files' typical-only models. Their change
  between layouts was not looked into beyond the worst paths of section 4.
- dont_touch on the spares is not checked in the final layout, since the
  DEF that the floorplan check reads does not carry it, and no CI case
  proves a netlist with a spare in use. No ECO has yet used the spares.
- The timing-model writer writes the clock-to-output arcs of the Liberty
  views at nominal delay, so the chip must derate them itself (1.10 late at
  SS, 1.05 at TT and FF). The unit's view also credits its insertion delay
  to a latency-free bound on the raw resets, as the integration notes say.
- The drop figures, the power and the macro timing rest on the register
  files' typical-only models and are estimates. Current density is not
  checked.
- Five mutants survive, as listed in the design review record, section 5.
- The ring pair testbench runs on the RTL only, with one transaction
  outstanding at a time, the core and trace domains idle and one seed. The
  ``scan_func`` run checks ``scan_out`` bits 0 to 79 only.
