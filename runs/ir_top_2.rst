=====================================================
Run ir-top-2: two changes to the top's grid for drop
=====================================================

The top's static drop was 18.8% (VDD) and 18.3% (VSS) against 1.5% in run
signoff-2, at the middle of slice 1. Two changes to the top's grid were
tried on copies of the routed top of run route-2, each judged by the
sign-off command's ir check alone (``--only ir``) with its own output
folder. Neither was kept.

1. What the check draws
=======================

The check gives each slice its own run's power, 147.5 mW at TT, and draws
it at one node on each of the slice's M6 supply pins: the middle of the
pin, which runs the slice's whole width. The slice has 20 such pins of each
rail, so each pin takes some 10 mA at the slice's middle. The top reaches a
pin only through the via stacks under its M9 straps, one of each rail every
20 um. Read from the current file of run signoff-2 (``ir/VDD.current.csv``),
slice 0's pins carried about 10.3 mA over the 6.0 um of M6 (0.288 um wide,
about 1.3 ohm a micron) from the middle to the nearest stack, some 80 mV
before the via stacks and the mesh, whose M8 and M9 straps are at most 2 um
wide at 0.4 ohm a square. Top cells beside slice 1 dropped 86 mV (12.3%) in
the same analysis.

2. Attempts
===========

=======  ============================================  ==================================
Attempt  Change to the top's grid                      Drop read by the ir check
=======  ============================================  ==================================
A        M8 straps 2 um wide, one of each rail every   12.6% VDD, 11.8% VSS at the drain
         10 um (1.6 um every 20 um before), and M5     buffer's register files, in a run
         straps every 2.7 um (5.4 um before)           without the slices' power; 3.5% in
                                                       such a run on route-2's grid
B        as A, with each M9 strap split in two 2 um    not read: the feed points of the
         straps 0.5 um apart                           configuration no longer lay on M9
C        M5 straps every 2.7 um alone                  18.7% VDD, 18.2% VSS at slice 1,
                                                       with the slices' power (18.8% and
                                                       18.3% before)
=======  ============================================  ==================================

Attempt A made the top's own drop worse: a via stack from M6 to M9 cannot
pass an M8 strap of the other rail, and the denser M8 took away about one
stack in eight (5,170 against 5,856 joins from M6 to M7 on VDD in the
current files). M8 and M9 straps can be no wider than 2 um (the flow stops
with PDN-0107 at 4 um), and the M9 patches of the bumps, 10 um wide on a
40 um pitch for each rail, keep the M9 straps of the two rails 10 um apart.

The drop at the slices therefore rests on the M6 pins between the slices'
middles and the nearest stacks, and on the thin mesh that must carry each
slice's 210 mA to that middle. It stays open in ``signoff/pending`` with
the figure of the whole run.
