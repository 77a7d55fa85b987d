==========================================
Run route-3: third routing of both levels
==========================================

Both levels were taken to GDS again with the clock and ECO changes below,
from the RTL of the freeze. The figures are from the flow's reports (timing
at each corner in a session of its own, on extracted parasitics) and from
the sign-off command's slack and electrical checks run alone on the same
layouts; the whole runs on them are run signoff-3.

1. Slice
========

Run signoff-2 left the slice -0.9 ps short of setup at SS at one
observation input (``u_intake.intake_valid``), one data net at 184.6 ps of
slew at SS, and, in the flow's own report at SS, 298 register clock pins
over 70 ps. The clock pins were behind gate copies of 32 registers and on
tap nets that drove every leaf buffer and gate copy of their tap.

Three changes were made:

- Each gate copy drives at most 16 registers (``CLOCK_GATE_FANOUT``), and a
  tap with more than 12 loads drives them through buffers
  (``CLOCK_TAP_LOAD_LIMIT``), as at the top.
- After the hold buffers come off, the routed ECO extracts the layout again,
  repairs data slew at SS, and sizes up what is short of 5 ps of setup at
  SS, with no new buffer, so that the routed nets keep their pins.
- Ends short of 8 ps of hold at SS then get a buffer at the register's data
  pin where their setup slack pays for it.

The sizing step alone, on the clock tree of signoff-2, sized 18 cells and
took the flow's setup at SS from -0.5 ps (the ECO's own figure) to +1.3 ps
(the final report); with buffering allowed as well and an aim of 8 ps, it
sized four cells and ended at -0.3 ps, and was not kept. With the
new tree the observation paths gained setup, and one input,
``u_intake.intake_addr[1507]``, fell to -5.9 ps of hold at SS, which the
last step padded.

=================================  ==============  ==============
Figure                             route-2         route-3
=================================  ==============  ==============
setup WNS at SS, flow's report     -0.3 ps         +9.4 ps
hold WNS at SS, flow's report      not read        +6.1 ps
hold WNS at FF, flow's report      +2.4 ps         +5.3 ps
clock pins over 70 ps at SS        298             0
data pins over 160 ps at SS        2               0
gate leaves, copies included       484             791
tap load buffers                   0               137
hold buffers taken off by the ECO  23              22
ends padded by the ECO             n/a             1
setup, sign-off's slack check      -0.9 ps         +5.0 ps
hold, sign-off's slack check       +4.5 ps         +2.7 ps
router violations                  0               0
=================================  ==============  ==============

2. Top
======

Rebuilt on the new slice views, the top first kept its old placement and
tree: the flow hashed the views only into its first stage, whose database
does not change with them. The views now count as settings of every stage.
Built again from the floorplan, one spine tap took over 180 loads and drove
16 load buffers, whose inputs saw up to 94.6 ps of slew at SS; the tap's
load buffers are now grouped again while they exceed the limit.

That top met the flow's setup at SS by +4.6 ps, and sign-off's slack check
then read -2.8 ps at ``obs2_mask[31]`` into slice 2, behind a hold buffer
(a BUFx2 of the regular threshold, 34.9 ps at SS). The routed ECO now runs
at the top too: an end short of 20 ps of setup at SS loses its hold buffers,
or where hold does not allow that, each buffer takes the next faster
threshold voltage of the same layout while the end keeps 8 ps of hold at
both corners, each under its own derates. Twelve buffers changed.

=================================  ==============  ==============
Figure                             before the ECO  route-3
=================================  ==============  ==============
setup WNS at SS, flow's report     +4.6 ps         +18.2 ps
hold WNS at FF, flow's report      +7.9 ps         +7.9 ps
setup, sign-off's slack check      -2.8 ps         +10.7 ps
hold, sign-off's slack check       +10.4 ps        +10.4 ps
clock or data pins over the limit  0               0
=================================  ==============  ==============

The clock trunk report of route-3 puts 98.8% of the slice's core clock
trunk and 95.8% of its ring clock trunk on M5 and M6, and 98.0% of the
top's core clock trunk and 99.1% of its trace clock trunk on M6 and M7.
The timing figures rest on the register files' typical-only models and
the slice's timing views, and are estimates.
