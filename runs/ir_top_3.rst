================================================================
Run ir-top-3: via stacks under the slices' pins, bumps as strips
================================================================

The top's static drop was 19.0% (VDD) and 18.4% (VSS) against 1.5% in run
signoff-3, at the middle of slice 1, and the top's DRC failed three rules,
all in its power grid: M7.W.2 (405 markers), V6.S.1-2-3 (4,505) and M9.W.5
(53). This run redraws the top's grid above M6 from the path that the drop
analysis gives each slice's current, and draws it within the kit's rules.
Each step was judged by the sign-off command's power and ir checks alone
(``--only power,ir``) on the routed top, with each slice at the 149.0 mW of
its own run, and by its DRC alone (``--only drc``).

1. The path of a slice's current
================================

The check puts each slice's current on one node tied to the middle of each
of its M6 supply pins, 20 of each rail, which run the slice's whole width.
At 149.0 mW and 0.7 V a slice draws 213 mA a rail, some 10.6 mA a pin when
the pins share it evenly. The top's share of the drop is 1.5% of 0.7 V, or
10.5 mV, so the 20 paths in parallel must stay well under 0.049 ohm, and
each pin's path from its middle to a supply pin of the top well under 1 ohm.

In run signoff-3 that path went along the pin to the nearest via stack of
the M9 mesh, up to 10 um of 0.288 um M6 at 0.380 ohm a square (about 1.3 ohm
a micron), and then across the mesh's M8 and M9 straps, at most 2 um wide at
0.401 ohm a square, to a bump up to 40 um away. None of the three earlier
changes to the grid (a patch feed, denser M8, M5 every 2.7 um) shortened it.

2. The stack over a pin
=======================

A stack now stands on the middle of every M6 supply pin of each slice and
climbs straight to an M9 landing that is a supply pin of the top and a feed
point of the analysis. The slice's pins come in pairs, VDD 0.384 um above
VSS, so the two landings of a pair stand on either side, 0.2 um apart, and
each is reached by M7 bars that run 0.704 um from the pin to the landing's
middle. The sizes follow the kit's limits: M7 no wider than 0.64 um, cuts
of V6 and V7 at least 45 nm apart and V8 57 nm, M8 and M9 no wider than
2 um, and a run under 1.8 um beside the partner's landing.

The table gives one pin's path with the resistances that the check uses
(M6 0.380 and M7 to M9 0.401 ohm a square, V6 and V7 8.2 and V8 6.3 ohm a
cut).

=========================================  ==============================  ==========
Part                                       Size                            Ohm
=========================================  ==============================  ==========
V6 under one bar                           28 cuts (7 by 4)                0.293
M7 bar, pin to landing's middle            0.544 um wide, 0.704 um long    0.519
V7 under one bar                           140 cuts (7 by 20)              0.059
Middle bar in all                                                          0.871
M6 to a side bar, and M8 back              0.616 um each way               0.813, 0.155
Side bar in all                                                            1.839
Three bars in parallel                                                     0.447
V8 to the landing                          255 cuts (17 by 15)             0.025
Pin to landing                                                             0.472
=========================================  ==============================  ==========

Twenty such paths in parallel give 0.024 ohm, 5.0 mV or 0.72% at 213 mA.
The mesh's own stacks on the same pins lie in parallel and lower that.

The drain buffer's register files get the same stack on each M6 strap over
their middle, where their M5 straps bring the macro's current up. For that
the top's M6 straps of the two rails now stand 2.7 um apart, as one stack
with its landing needs, in place of pairs 0.384 um apart.

3. The rest of the grid
=======================

pdngen's own stacks from M6 to the mesh are gone, since they gave M7 pads
1.58 um wide and V6 cuts 34 nm apart. Where an M9 strap crosses an M6 strap
or a slice pin of its rail, two M7 bars of 0.608 um (32 V6 cuts each) and an
M8 pad 0.8 um tall now join them; a stack whose pad would come near an M8
strap is left out, since the mesh's own V8 arrays fill those crossings (the
first build had drawn both there, and the router's check found 60,954 V8
markers). These stacks also tie each slice to the rest of the grid, which
``check_power_grid`` asks for. The mesh is cut back 1.1 um around each
column of landings. The bumps' 10 um patches are gone: each bump feeds the
M9 strap of its rail under it at three points 4 um apart.

4. Results
==========

The drop was read three times, each on the routed top of the flow named,
with the slices at 149.0 mW each (set in a scratch configuration, since the
slice's own report was being rewritten by its whole run at the time).

===========  ====================================  ==================  ==================  ==================
Layout       Grid                                  Worst drop          At the slices       At the register
                                                                                           files
===========  ====================================  ==================  ==================  ==================
signoff-3    mesh stacks on the pins, 10 um        19.0% VDD, 18.4%    19.0%, 18.4%        1.7%, 2.7%
             patches                               VSS at u_slice1
first build  pin stacks; the mesh ended short of   42.6% VDD, 32.9%    0.55%, 0.55%        0.31%, 0.32%
             the south and north edge channels     VSS, south channel
second       as committed                          1.38% VDD, 0.84%    0.55%, 0.55%        0.31%, 0.32%
build                                              VSS
===========  ====================================  ==================  ==================  ==================

In the first build pdngen, left without joins from M6 to the mesh, had
ended every M9 strap at its last crossing with M8 (19.5 to 261.1 um), so
the cells of the 8.6 um edge channels south and north of the slices had no
stack and drew their current along one M6 strap from the west; the mesh
now reaches the core's edges. The worst drop of the second build is 9.65 mV
at a clock buffer of the drain buffer's macro clocks, between the two
columns of register files at (44.0, 172.5) um, on VDD; on VSS it is 5.9 mV
at the core clock's trunk in the spine. Each slice drops 3.2 to 3.9 mV, as
the path above predicts once the mesh's stacks on the same pins are counted.
Power was 695.8 mW at TT, an estimate since the slices and register files
count only their own figures.

The router's check of the first build found 60,954 V8 markers and two on
M8: where a mesh stack's M8 pad met an M8 strap of its own rail, its V8
array overlapped the mesh's. Such stacks are now left out, and the second
build routed with no violation. Run alone on the first build (``--only
drc``), the deck found none of the three rules of run signoff-3 in the
windows that it finished.

5. What was not checked
=======================

The DRC run alone on the first build was stopped after 175 of its 292
windows, to free the machine for the whole run of the top; in those windows
it found none of M7.W.2, V6.S.1-2-3 and M9.W.5 (405, 4,505 and 53 markers
on all 292 windows in run signoff-3) and no marker of any rule on V6 to V8
or M7 to M9, only rules that the kit's stock blocks break too. The second
build's grid differs from the first only by the mesh's reach into the edge
channels and the stacks there; its DRC is that of the whole run signoff-4.
The drop figures rest on the register files' typical-only power and on each
slice's own run, and are estimates. Current density is not judged by the
check, and was not checked here. The edge channels and the spine still draw
their current through the mesh; the worst drop of the top, 1.38%, leaves
0.12% of the share.
