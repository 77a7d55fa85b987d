===============================================
Pumlumon-MTU integration of mtu_top
===============================================

``mtu_top`` holds four slices, the packing tree, the drain buffer, the paced
drain, the AXI4-Stream trace port and the hub of the configuration ring. Its
die is 515.376 x 278.640 um. Figures below name the run that gave them, and
those that rest on the register files' typical-only models are estimates.
Run signoff-6 is the whole sign-off of both levels with the release bars,
made by ``make signoff`` on a clean checkout, from which release 1.0 is cut.
Run signoff-9 is the same for the layouts with spare cells, from which
release 1.1 is cut, and run signoff-12 for the layouts with the mended
register bridge, from which release 1.2 is cut.

1. Pins
=======

The pins by interface are listed below. Observation pins stand straight
across the channel from the matching slice pin, so each bus runs in lane
order from west to east with each lane's 48 address pins together. The west
pins are spread evenly along the edge from south to north in the order of
the table, 566 pins over 270.64 um at a pitch of 0.478 um, alternating M4
and M6, and the clock pins are on M6.

=========================  =====  =====  =====  ===================================
Interface                  Width  Dir    Edge   Order on the edge
=========================  =====  =====  =====  ===================================
``obs0_*``, ``obs1_*``     1582   in     south  slice 0 (west), slice 1 (east)
``obs2_*``, ``obs3_*``     1582   in     north  slice 2 (west), slice 3 (east)
``trace_tdata``            256    out    west   1st (southmost), bit 0 first
``trace_tvalid``           1      out    west   2nd
``trace_tlast``            1      out    west   3rd
``trace_tready``           1      in     west   4th
``trace_rst_n``            1      in     west   5th
``trace_clk``              1      in     west   6th
``core_clk``               1      in     west   7th
``core_rst_n``             1      in     west   8th
``ring_clk``               1      in     west   9th
``ring_rst_n``             1      in     west   10th
``ring_in_valid``          1      in     west   11th
``ring_in_data``           64     in     west   12th, bit 0 first
``ring_out_valid``         1      out    west   13th
``ring_out_data``          64     out    west   14th, bit 0 first
``scan_en``                1      in     west   15th
``scan_in``                85     in     west   16th, bit 0 first
``scan_out``               85     out    west   17th (northmost), bit 0 first
=========================  =====  =====  =====  ===================================

Each ``obsK_`` port carries ``valid`` (1), ``mask`` (32), ``warp`` (9),
``op`` (4) and ``addr`` (1536) for slice K.

2. Clocks
=========

The three clocks are asynchronous to each other.

=============  =========  ========  ===============================================
Port           Frequency  Period    Contents
=============  =========  ========  ===============================================
``core_clk``   1.35 GHz   740.7 ps  slices, packing tree, drain buffer write side
``trace_clk``  1.0 GHz    1000 ps   drain buffer read side, pacer, trace port
``ring_clk``   200 MHz    5000 ps   ring transport
=============  =========  ========  ===============================================

In the ``shift`` mode every clock port carries a 100 MHz scan clock. The
core and trace clocks must run at least five times as fast as the ring
clock, because the ring bridge relies on it.

The observation inputs run from the pins straight into the slices' intake
flops. Their budget of 405 ps counts from the mean clock arrival at each
slice's own registers, so each bus must be launched by its processing
cluster on a clock balanced with the ``core_clk`` arrival inside the slice
that it feeds. The top's own registers are delayed to the slices' insertion
delay less 35 ps for the same reason. The chip's clock tree must therefore
deliver ``core_clk`` at the pin early by the unit's insertion delay, so that
the cluster's launch and the slice's capture see the same mean arrival.

The insertion delay from the ``core_clk`` pin to the mean of each slice's
registers is given below, from the flat timing of the two levels on the
final netlists and parasitics of run signoff-12. Each figure is the mean over
the slice's 17,808 registers of the clock arrival midway between early and
late, with the grade's derates.

=========  ===========  ===========  ===========  ===========
Corner     Slice 0      Slice 1      Slice 2      Slice 3
=========  ===========  ===========  ===========  ===========
SS         505.6 ps     497.1 ps     505.6 ps     497.0 ps
FF         321.1 ps     313.5 ps     321.1 ps     313.4 ps
=========  ===========  ===========  ===========  ===========

The four slices lie within 8.6 ps of each other at SS. A cluster clock
that arrives later than the slice's mean takes slack from the 405 ps input
budget, and one that arrives earlier takes it from the hold margin of the
intake flops. In the flat timing of run signoff-12 the worst setup path at
SS ends inside slice 2, at ``u_classifier.c1_second_low[9]``, with +24.6 ps,
and the worst hold at FF is +6.8 ps.

The trace port is timed against the mean arrival at the top's trace
registers, and the ring ports against the mean arrival at the top's ring
registers, so the chip's ``trace_clk`` and ``ring_clk`` must reach the
partner logic balanced with those arrivals in the same way.

3. Resets
=========

Each domain has its own active-low reset. ``core_rst_n`` and ``ring_rst_n``
can be asserted asynchronously and are synchronized with two flops inside.
``trace_rst_n`` is the AXI4-Stream ARESETn and must be released
synchronously to ``trace_clk``. A reset must be held for at least two cycles
of its own clock. At power-up the three resets must be asserted together for
at least three ring cycles (15 ns).

A reset of one domain alone has the effect listed below.

=======  ======================================================================
Reset    Effect
=======  ======================================================================
core     slices, tree and drain-buffer write side return to idle, the per-warp
         tables are invalidated, ``obs*_valid`` is ignored, and the drain
         buffer is flushed on both sides
trace    pacer and trace port return to idle with ``trace_tvalid`` at 0, the
         drain buffer is flushed on both sides, and the core side restarts
ring     the ring transport returns to idle and drops any transaction in
         flight, and every register keeps its value
=======  ======================================================================

No port accepts a transfer while the logic behind it is in reset.

Inside the unit, the raw ``core_rst_n`` and ``ring_rst_n`` reach the first
stage of every reset synchronizer within 740 ps of the pin, with clock
latency not counted. The unit's Liberty view checks both resets against the
unit's own clock pins, so its setup value for a reset already credits the
unit's insertion delay to its synchronizers. A chip that bounds its raw
resets without clock latency must therefore lower its bound at the unit's
pins by that insertion delay, as the top does at the slices' pins.

4. Port budgets
===============

The budgets are the specification's and count from the mean clock arrival
at the registers.

=======================================  ==========  ============
Ports                                    Clock       Budget
=======================================  ==========  ============
``obs*_``                                core        405 ps in
``trace_tdata``, ``tvalid``, ``tlast``   trace       400 ps out
``trace_tready``, ``trace_rst_n``        trace       450 ps in
``ring_in_*``, ``ring_out_*``            ring        2.5 ns
``scan_in``, ``scan_out`` (shift)        scan        4 ns
=======================================  ==========  ============

The observation budget leaves 740.7 - 405 - 22.2 (setup uncertainty)
= 313.5 ps inside the unit. The top takes 60 ps of this for its port buffer
and the channel, and the slice's own input delay is 465 ps, with its intake
flops a few microns from its pins. The flat timing of run signoff-6 met the
budgets with +22.9 ps setup and +18.0 ps hold at SS (estimate).

5. Supply
=========

The unit has one supply pair, ``VDD`` and ``VSS``, at 0.7 V. The supply
pins are the M9 landings of the via stacks over the slices' supply pins and
over the register files' straps, and the M9 straps of the top's mesh. The IR
figure assumes ideal supplies at 389 feed points on VDD and 350 on VSS: the
middle of every M9 landing, and three points 4 um apart on the M9 strap
under each bump, with a bump of each rail every 40 um. The chip must
therefore place a bump, or a grid connection as stiff, at least every 40 um
on each rail over the unit.

The specification gives the slice 0.5% and the top 1.5% of the supply as
their shares of static drop. Run signoff-6 measured 0.43% in the slice alone,
and 1.38% on VDD (9.7 mV) and 0.84% on VSS at the top, slices included
(estimates). The rest of the chip's drop budget lies above these feed points
and is the chip's own.

6. Grade
========

The unit is signed off at the seven-year service grade. The grade script is
sourced after the stock kit's corners and changes only the derates and the
transition limits.

==================================  ===========  ===========
Derate                              SS           TT and FF
==================================  ===========  ===========
cells and nets, early               0.95         0.95
cells and nets, late                1.10         1.05
register files, early               0.90         0.90
register files, late                1.15         1.10
==================================  ===========  ===========

The maximum transition is 160 ps on data and 70 ps on clock paths. The
script reads the corner's role (slow, typical or fast) from ``SIGNOFF_ROLE``
and takes the slow role when none is set, which is the pessimistic side for
setup and hold.

On the stock kit the script needs nothing but the kit's Liberty. It is
sourced after the design's clocks are defined, in a session that has one
corner loaded, with ``SIGNOFF_ROLE`` set in the environment or as a global
variable to the role of that corner. Each mode's SDC of the hand-off views
does this already: it reads the level's constraints, which source the grade
script from the folder above them. A session that loads several corners
under one SDC gets the slow derates at every corner.

7. Scan
=======

The top has 85 chains, which shift while ``scan_en`` is 1 in the
``shift`` mode, with every clock port at 100 MHz and the three resets held
released. A chain's input is ``scan_in[N]`` and its output ``scan_out[N]``,
and each chain is clocked by the domain given below, on the rising edge.
The lengths are those of the chain descriptions that the layout of run
signoff-6 wrote.

==========  ========================  =======  ==================
Chains      Owner                     Domain   Flops a chain
==========  ========================  =======  ==================
20k-20k+18  slice k, k = 0 to 3       core     936 or 937
20k+19      slice k                   ring     132
80 to 82    top                       core     1,487 or 1,488
83          top                       trace    673
84          top                       ring     135
==========  ========================  =======  ==================

The spare flip-flops of both levels (specification, section 10.5) are on
no chain. Their clock, data and scan inputs are tied low, so they hold no
state and take no part in shift or capture. The chains hold 76,983 flops in all. The top holds the slices'
``scan_in`` and its own ``scan_out`` bits 0 to 79 at 0 while ``scan_en`` is
0. Shift through every chain of both levels passed on the netlists of run
signoff-6, and the ``shift`` mode met timing with +123.7 ps setup and
+10.9 ps hold at the top.

8. Two units on one ring
========================

Two units share one configuration ring by chaining their ring ports:
``ring_out_valid`` and ``ring_out_data`` of the first unit drive
``ring_in_valid`` and ``ring_in_data`` of the second, and the second unit's
outputs return to the ring master. Both units take the same ``ring_clk``.
A unit whose ring domain is in reset passes no flit, so the master must wait
until both units' ring resets are released before it sends. The release
passes through the unit's reset synchronizer, so a flit that arrives in the
first ring cycles after ``ring_rst_n`` rises is lost, and the specification
gives the first edge that takes one in its section 7 (Resets). A request
carries a unit hop count of the units that it must pass, so the master sends
0 for the first unit and 1 for the second. A hub takes a request off when
the count is 0, and otherwise decrements it and passes it on, and every
response is passed on unchanged, so a response of the first unit passes the
second on its way back. The ring master keeps at most one transaction
outstanding for each unit.

The top's testbench covers the second unit with its ``ring_nodes`` test.
It sends a unit's own requests among flits that belong to the other unit,
requests with a unit hop count of 1 to 15 and responses of either count,
and requires each such flit to come out exactly once, with a request's
count decremented and a response unchanged, while the unit's own requests
are answered as the specification gives.

The ring pair testbench (``make ring-pair``, run in CI) chains two whole
units on one ring as described above. Its master reads and writes the
registers of both units by hop count, gets status 2 for a write to a
read-only register and status 1 from a unit whose core domain is in reset
while the other unit answers, and resets one unit's ring domain while a
transaction is in flight, at each ring edge from the second after the
request to two edges before its response would leave. The transaction is
then dropped with no response, and after the release the first access, on
the first ring edge that takes a flit, reaches both units. The testbench runs
on the RTL only, with one transaction outstanding at a time and the core and
trace domains idle.

9. Known limits
===============

The figures of run signoff-12, the release run of release 1.2, are listed
below. Both levels passed sign-off under the release bars
and every own check passed.

==================================  ===============================
Figure                              Value
==================================  ===============================
setup slack, func, SS               +20.9 ps (estimate)
hold slack, func, FF                +10.0 ps
setup slack, shift, SS              +107.5 ps
static drop, VDD / VSS              1.48% / 0.66% (estimate)
power on the workload at TT         698.5 mW (estimate)
clock transition at TT              38.8 ps
flat timing, func, SS               +24.6 ps setup, +20.2 ps hold
DRC                                 judged on 292 of 1,456 windows
==================================  ===============================

The Liberty views of the hand-off carry the grade's derates on their input
checks, but their clock-to-output arcs are written at nominal delay, so the
chip must derate those arcs late by 1.10 at SS and 1.05 at TT and FF. The
views also leave out the crossings' ``set_max_delay`` exceptions, which
apply only inside the unit.

Raw traffic beyond the slice's output path is dropped at admission, which
is the raw-rate limit of the unit.
