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
value (-200.9 ps here, -210.7 to -241.6 ps over the table) is the slice's
own path of 44.4 ps plus 11 ps of setup, less the insertion delay of
``core_clk`` to the synchronizer. A bound that ignores clock latency must
not count that insertion delay, but through the view the top gained about
255 ps from it. The top's repair therefore left the path as a chain of
twelve small buffers over about 320 um, at 704.8 ps to the pin.

Fix
===

The top's constraints now also bound each raw reset from its pin to each
hardened slice's pin, by 740 ps less the largest insertion delay of that
clock in the slice's slow view, rounded up (``core_clk`` 300.2 ps, bound
420 ps; ``ring_clk`` 167.0 ps, bound 560 ps). Through the view's setup
value, the check at the pin then holds the whole path to at most 740 ps
whenever the slice's insertion delay to the synchronizer stays below that
figure. The bound applies only where the slices are hardened, so the flat
timing check, which reads the same constraints with the slices' netlists,
still holds the whole path to 740 ps. Read on the layout of signoff-8, the
new bound gave -89.9 ps at slice 3's ``core_rst_n`` pin, so the top's
repair now sees the path.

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
were not run on this layout; the release run signoff-9 runs them all. The
bound at the pin rests on the slice's insertion delay as its slow view of
this layout gives it. A slice laid out again with a longer tree would need
new figures, and only the flat timing check would show it.
