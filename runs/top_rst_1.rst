=====================================================
Run top-rst-1: raw resets bounded at the slices' pins
=====================================================

In run signoff-8 the flat timing of the two levels missed by 20.2 ps at SS
on ``core_rst_n`` into the first stage of slice 3's reset synchronizer,
while the top's own sign-off had passed. Both the top's and the slice's
constraints bound a raw reset by ``set_max_delay 740 -ignore_clock_latency``.
Timed with the slice's slow view on the layout of signoff-8, the top read
the same path to slice 3's pin as follows.

::

   710.8   data arrival time
   740.0   max_delay
   200.9   library setup time
   940.9   data required time
   230.1   slack (MET)

The view checks ``core_rst_n`` against the slice's clock pin. Its setup
value (-171.8 to -241.6 ps over the table, -200.9 ps at this path's slews)
is the slice's own path (40.4 ps at nominal delay, 44.4 ps under the flat
timing's derate) plus 11 ps of setup, less the insertion delay of
``core_clk`` to the synchronizer (252.3 ps). A bound that ignores clock
latency must not count that insertion delay, but through the view the top
was credited with it. The top's repair therefore left the path as a chain
of twelve small buffers over some 320 um between the pins, at 704.8 ps to
the pin.

Fix
===

The top's constraints now also bound each raw reset from its pin to each
hardened slice's pin, by 740 ps less an allowance for the slice's insertion
delay: the largest rising-edge insertion delay of that clock in the slice's
slow view plus the slow corner's 10% late derate on the slice's own path
and setup, rounded up to 20 ps (``core_clk`` 300.2 + 12.8 ps, 320 ps
allowed, bound 420 ps; ``ring_clk`` 167.0 + 12.7 ps, 180 ps allowed, bound
560 ps). Through the view's setup value, the check at the pin then holds
the whole path to at most 740 ps while the view's insertion delay stays
within the allowance, and the new check ``reset-bounds`` fails when it does
not (it fails on three small views of its own in ``tests/cases``). The
bound applies only where the slices are hardened, so the flat timing check,
which reads the same constraints with the slices' netlists, still holds the
whole path to 740 ps. Read on the layout of signoff-8, the new bound gave
-89.9 ps at slice 3's ``core_rst_n`` pin, so the top's repair now sees the
path.

The first layout with the change reran synthesis and the stages from the
clock tree on, but not the placement, whose stages read the constraints
without counting them among their inputs. Each level's constraints and
grade script are now settings of every layout stage. The run below built
both levels again from the floorplan on. The slice's final database came
out the same as before, so its views were not written again.

Results
=======

The top was then held to the sign-off command's slack check alone (``--only
slack``, with an output folder of its own), and the flat timing check read
that run's netlist and parasitics with the slice's of run signoff-8.

::

   PASS  slack        36 of 36 items passed, 231 s
   figures: period_ns=0.7407 setup_slack_ns=0.019367 hold_slack_ns=0.010136

   flat timing func slow: PASS setup 26.4 ps, hold 15.8 ps
   flat timing func fast: PASS setup 161.9 ps, hold 7.0 ps
   flat timing shift slow: PASS setup 137.0 ps, hold 15.8 ps
   flat timing shift fast: PASS setup 436.3 ps, hold 7.0 ps

The figures before and after are listed below in ps.

=====================================  ============  ============
Figure                                 signoff-8     top-rst-1
=====================================  ============  ============
top setup slack, func, SS              +19.7         +19.4
top hold slack, func, FF               +8.6          +10.1
flat setup slack, func, SS             -20.2         +26.4
flat hold slack, func, SS / FF         +6.3 / +7.0   +15.8 / +7.0
flat setup slack, shift, SS            +112.6        +137.0
=====================================  ============  ============

No reset path is among the 20 worst of the flat check's path delay group at
SS, whose last lies at +186.6 ps. The other checks of the sign-off command
were not run on this layout; the release run runs them all. The sign-off
command's record check compares the count of exceptions, the endpoints
they cover and the sum of the distinct ``set_max_delay`` values exactly or
within 2%, so the top's rows of ``runs/signoff.csv`` were set by hand to 8
exceptions, 860 endpoints and 1.72 ns, as the new bound adds one
exception over the four slices' pins of each reset. That was worked out
from how the command counts them, not measured before the release run.
