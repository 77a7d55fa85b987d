==================================================
Run signoff-2: whole sign-off of both levels
==================================================

Both levels of run route-2 were signed off in full, in both modes at the SS,
TT and FF corners, the slice first, with ``--record``, by which the sign-off
command writes each run's figures to ``runs/signoff.csv``. Timing and power figures rest on the
register files' typical-only models and are estimates.

1. Slice
========

The verdict was SIGNOFF FAIL on two checks, 26 checks passed, and levels,
record and four others had nothing to judge. The failing lines were::

    slack       setup/func/SS: -0.000889 ns (at least 0), obs_mask[23] to
                u_intake.intake_valid$_SDFF_PP0_/D; 1 of 36977 endpoints miss
    electrical  slew/func/SS: 2 pins over; worst rebuffer14847/A 0.1846 ns
                (at most 0.16), _069979_/Y 0.1845 ns (at most 0.16)
    electrical  slew/shift/SS: the same two pins

The main figures are listed below.

=================================  ==========================================
Figure                             Value
=================================  ==========================================
setup slack, func, SS / TT / FF    -0.9 / +79.1 / +112.5 ps
hold slack, func, SS / TT / FF     +6.6 / +11.2 / +4.5 ps
setup slack, shift, SS             +197.4 ps
clock slew at TT                   55.8 ps (limit 60 ps)
port skew, core_clk, SS            15.9 ps (limit 37.0 ps)
static drop, VDD / VSS             0.40% / 0.43% (limit 0.5%)
placed cells, utilization          82,848, 66.4%
router violations, DRC, LVS        0, 0, clean
power on the workload at TT        147.5 mW, 87.3 mW of it in the macros
mutants caught                     30 of 30 and 18 of 20
line and branch coverage           99.6% and 99.5%
=================================  ==========================================

The setup miss is one observation input, whose path from the mask inputs
through the valid logic is SLVT already and has no hold buffer for the
routed ECO to take off. The slew miss is one net on which repair put a
CKINVDCx20 behind an INVx1. Both are open in ``signoff/pending``. The flow's
own report at SS, which holds clock nets to 70 ps, finds 298 register clock
pins of the slice above it, up to 83.1 ps, where the sign-off command judges
clock slew at TT alone. That is open as the project's own item.

2. Top
======

The top's whole run was started after the slice's, on the routed top of
run route-2 with the slice's views and GDS. The lines below were read while
its DRC and clock checks were still running, and those are given at
the end of this section where the run finished in time.

=================================  ==========================================
Figure                             Value
=================================  ==========================================
setup slack, func, SS / TT / FF    +14.0 / +109.4 / +149.2 ps
hold slack, func, SS / TT / FF     +17.6 / +21.2 / +11.4 ps
setup slack, shift, SS             +159.6 ps
electrical                         13 of 13 items passed
routing, LVS                       clean
equivalence, crossings             passed; crossings after the fix below
mutants                            passed (2 of 2 items), survivors 12,
                                   92 and 99 as in the review record
static drop, VDD / VSS             18.8% / 18.3% (limit 1.5%)
=================================  ==========================================

The crossings check failed on the raw resets' entry, which listed the slices'
reset pins beside the top's synchronizers. A block pin is no flip-flop, so
the slices' pins now have an entry of their own, and the check run alone on
the same netlist then passed (8 of 8 items)::

    FAIL  crossings  reset/core_rst_n: core_rst_n reaches u_slice0.core_rst_n,
                     which is no flip-flop, ... and 5 more

The drop is at the slices' middles::

    ir  drop/VDD: 18.801 % (at most 1.5), 132 mV at u_slice1 (398.682, 61.917)
    ir  drop/VSS: 18.259 % (at most 1.5), 128 mV at u_slice1 (398.682, 61.533)

The check draws each slice's power from its own whole run, 147.5 mW, at the
middle of each of its M6 supply pins. The currents in the top's grid show
those M6 straps carrying some 4.8 mA each over up to 19 um to the nearest via
stack of the M9 mesh, whose straps stand 20 um apart, and that is where the
drop arises. The drain buffer's register files, which dropped 5.07% in the
first top run, dropped 3.5% in a run of the ir check alone with their own M5
straps, before the slices' whole run gave their power. M9 straps over the
middle of each slice, or a denser mesh over the slices, are the next
attempt. The miss is open in ``signoff/pending``.

When this record was written, the top's DRC (on a fifth of the die's 10 um
windows, with the slices' GDS merged, at about two windows a minute),
clocks, exceptions, constraints, levels and record checks had not finished,
so the top has no verdict here. The levels check needs the slice's run to say PASS or OPEN,
and that run said FAIL.

3. Flat timing
==============

``make flat-timing`` timed the top flat, with the four slices' final
netlist and the parasitics of both whole runs, in each mode at SS and FF.
All four sessions failed, each at the slices' observation inputs, which run
from the top's pins straight into the slices. Inside the slices the slack
was positive.

===============  ===============  ==============  ==================================================
Mode, corner     Setup (ps)       Hold (ps)       Worst endpoints
===============  ===============  ==============  ==================================================
func, SS         -16.2            -12.8           ``u_slice3/u_intake.intake_valid``,
                                                  ``u_slice0/u_intake.intake_addr[1409]``
func, FF         +133.7           -2.1            ``u_slice0/u_intake.intake_addr[186]``
shift, SS        +159.3           -12.8           ``u_slice0/u_intake.intake_addr[1409]``
shift, FF        +459.1           -2.1            ``u_slice0/u_intake.intake_addr[186]``
===============  ===============  ==============  ==================================================

Inside the slices the worst slack was +27.6 ps setup and +14.4 ps hold at
SS, and +4.6 ps hold at FF. Flat, the observation inputs count from the
top's budget at its pins and the top's clock, not from the slice's own
budget, and the clock paths to the intake registers then share only the
trunk up to the slices' pins. The split of the misses between the budget
and the derates on those unshared clock paths was not worked out in this
run. The misses are open in ``signoff/pending``.
