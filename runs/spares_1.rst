===============================================
Runs spares-1 and spares-2: spare cell islands
===============================================

Both levels were laid out again with the spare cell islands of the
specification, section 10.5, placed by the layout flow after global
placement. Nothing ahead of global placement changed, so the slice's global
placement was the one of release 1.0, and the spare stage reported on it:

::

   Spare cells: islands on grid sites 15, pulled onto the core's edge 10, moved out of a block 5
   Spare cells: 33 sites, 30 islands, 50283 registers and logic gates, farthest 23.5 um at (88.4, 89.3)
   Spare cells: 600 cells with their tie cells in 30 islands, 72.6 um2

Run spares-1
============

In run spares-1 the slice's spares had no supply connection. The spare
script marked the logic spares and the tie cells dont_touch before it
applied the grid's connection rules, and those rules skip dont_touch cells
(ODB-0383, one warning a cell in the case layouts of the floorplan check).
The script now joins the islands to the supplies first and marks them
afterwards, and the floorplan check gained its ``spare_supply`` item, which
fails on a spare with a supply pin off its net.

The sign-off command's placement, structure, equiv, electrical and slack
checks were run on the slice of spares-1 (run so-slice-1, ``--only`` with an
output folder of its own) to see how they treat 60 flops whose clock pins
are tied. Each passed, equiv with the note that it compared with ``scan_en``
at 0. The supply pins, which spares-1 left open, were not judged there. The
timing of that run's slice equals that of spares-2, since the supply
connection changes no delay.

Run spares-2
============

Run spares-2 built both levels with the fix, and the floorplan check of the
final layouts then gave the following.

::

   mtu_slice
   PASS spare_islands            30 islands, plan 30
   PASS spare_reach              50309 registers and logic gates, farthest 23.3 um from an island at (88.5, 90.3), limit 30 um
   PASS spare_area               72.6 um2 of spares and tie cells against 13113.8 um2 of other cells, 0.55%, limit 2.0%
   PASS spare_ties               1260 spare inputs, 0 not on a tie net
   PASS spare_supply             0 supply pins of spares and tie cells off their supply net
   mtu_top
   FAIL spare_islands            45 islands, plan 49
   PASS spare_mix                540 spares, 90 of them flops, and 90 tie cells
   PASS spare_spread             farthest spare 2.3 um from its island's centre (spare_35_SDFHx1_0), limit 6.0 um
   PASS spare_reach              16144 registers and logic gates, farthest 25.5 um from an island at (62.9, 157.5), limit 30 um
   PASS spare_area               82.7 um2 of spares and tie cells against 5460.0 um2 of other cells, 1.51%, limit 2.0%

The plan's 49 islands at the top came from the spare stage's report on the
top's global placement of release 1.0. The slice's views changed with its
spares, so the top's global placement moved, and four sites lost the last
register or logic gate within 30 um. The plan now gives 45, with the
specification's figures from this run, and the specification says that the
count follows the placement.

The flow's own timing after routing moved as listed below. Release 1.0's
figures are from its sign-off run, since that run's flow reports were not
kept, so the comparison is loose. The spares change no timing path, and
legalization moved each spare by 2 um at most.

=========  ===========  ===================  ===============
Level      Figure       Release 1.0          spares-2 (flow)
=========  ===========  ===================  ===============
mtu_slice  setup at SS  +5.0 ps (sign-off)   +11.8 ps
mtu_slice  hold at FF   +2.7 ps (sign-off)   +4.8 ps
mtu_top    setup at SS  +6.6 ps (sign-off)   +27.5 ps
mtu_top    hold at FF   +10.9 ps (sign-off)  +9.5 ps
=========  ===========  ===================  ===============

Every repair step warns that the 90 tie outputs of the slice hold too many
pins (RSZ-9918), since they are dont_touch. Their loads are 8.6 to 12.5 fF
against 46 fF allowed, so the warning is left.

Run signoff-7
=============

Before the release run, ``make signoff SIGNOFF_FLAGS=--release`` ran in the
working tree on the layouts of spares-2 with the top's island count
corrected (run signoff-7), beside the CI dry run ci-3. The slice ended
SIGNOFF PASS under the release bars in 80 minutes, with its record check
still against release 1.0's figures, and its figures were then recorded in
``runs/signoff.csv``. The top's whole run was stopped so that the release
run could start, and the top's figures were recorded from partial runs of
the same layouts (the placement, slack and power checks, and the routing
check of ci-3). Its timed endpoints, exceptions and maximum delays were
kept from release 1.0, and the release run's record check found all of them
within bounds.
