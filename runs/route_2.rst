==========================================
Run route-2: second routing of both levels
==========================================

Both levels were taken from synthesis to GDS with the reset and shifter
changes of run place-top-3 and the power grid, clock and ECO changes below.
The figures are from the flow's reports (timing at each corner in a session
of its own, on extracted parasitics) and, for the drop, from the sign-off
command's ir check on the same slice layout.

1. Slice
========

The register files dropped up to 1.97% of the supply in run signoff-1. The
current of a register file enters the grid along its M4 rails, which reached
M6 only through the one or two core straps that crossed the macro. Each
register file first got M5 straps of its own every 1.08 um, joined to M4 and
M6, which brought the drop to 0.57%. The current then split between the M4
rails on their way to the nearest strap and the thin M5 straps on their way
up to M6, so the straps were set every 0.54 um.

After routing, four observation inputs were up to 5.5 ps short of setup at
SS, each behind three to five hold buffers, while their hold slack at FF was
over 20 ps. The routed ECO takes such buffers off while the hold slack at
both corners stays above 8 ps, and routes the changed nets again.

=================================  ==============  ==============
Figure                             signoff-1       route-2
=================================  ==============  ==============
static drop VDD / VSS              1.97% / 2.11%   0.40% / 0.43%
setup WNS at SS, flow's report     +0.8 ps         -0.3 ps
hold WNS at FF, flow's report      +4.9 ps         +2.4 ps
hold buffers taken off by the ECO  n/a             23
router violations                  0               0
=================================  ==============  ==============

The one endpoint left short at SS is ``u_intake.intake_valid``, behind the
OR of the observation mask, which has no hold buffer to take off.

2. Top
======

The first routing (run route-top-1) left 1,484 router violations and a final
report that stopped on extraction faults. The M5 blocks along the drain
buffer's pin edges, as in the slice, and the slice's routed views cleared
both. The sign-off command's electrical check then found clock pins at up to
238 ps of slew at SS, at gate copies that hung by the dozen on one spine tap,
at gate copies driving 32 registers, on the 220 um from the spine's entry to
its middle, and on the trace clock, whose root at the middle of its
registers left the port's own net long. The clock trunk script now buffers
every tap with more than 12 loads, gives a gate copy at most 16 registers,
puts a repeater halfway along the spine, and builds the trace clock from a
root at the pin with four register taps and two taps for the drain buffer's
read clocks.

=================================  ==============  ==============
Figure                             route-top-1     route-2
=================================  ==============  ==============
setup WNS at SS after routing      -92.6 ps        +23.4 ps
hold WNS at FF after routing       -0.1 ps         +6.9 ps
router violations                  1,484           0
clock pins over 70 ps at SS        not read        0
trunk on M6 and M7                 not read        96.6% core,
                                                   99.8% trace,
                                                   99.1% ring
final report                       stopped         finished
=================================  ==============  ==============

The timing figures rest on the register files' typical-only models and the
slice's timing views, and are estimates.
