===============================================
Run signoff-1: first whole sign-off of the slice
===============================================

1. Result
=========

The routed slice at L = 16 was signed off in full, in both modes at the SS,
TT and FF corners. The verdict was SIGNOFF FAIL on three checks, and every
other check passed. The lines below are taken from the run's report.

::

    crossings  unlisted/func: 505 crossings with no [[crossing]] entry
    ir         drop/VDD: 1.9657 % (at most 0.5), 13.8 mV at
               u_chunk_queue.g_column[2].u_regfile.u_macro (180.274, 93.888)
    ir         drop/VSS: 2.1087 % (at most 0.5), 14.8 mV at the same macro
    record     run: runs/signoff.csv has no row for mtu_slice

The main figures are listed below.

=================================  ==========================================
Figure                             Value
=================================  ==========================================
setup slack, func, SS              +0.8 ps, obs_addr[11] to its intake flop
hold slack, func, FF               +4.9 ps, inside the classifier
setup slack, shift, SS             +205 ps
clock slew at TT                   48.7 ps (limit 60 ps)
port skew, core_clk, SS            28.7 ps (limit 37.0 ps)
placed cells                       83,273
die                                216.756 x 109.08 um
utilization                        66.4%
router violations, DRC, LVS        0, 0, clean
power on the workload at TT        147.1 mW, 87.3 mW of it in the macros
mutants caught                     30 of 30 and 18 of 20
line and branch coverage           99.6% and 99.5%
=================================  ==========================================

The timing figures rest on the register files' typical-only models and are
estimates.

2. Diagnosis and fixes
======================

The crossings failed because the configuration had no [[crossing]] entries
yet. The raw resets, the bridge's request and acknowledge, and the data that
the handshake holds stable were entered by scheme, and the crossings check
then passed on the same layout (7 of 7 items).

The static drop reaches 2% on each rail at the chunk queue's register files
in the north band, four times the slice's share of 0.5%. The slice is fed
only over its M6 supply pins, and the macros draw 3 to 4 mW each through the
M5 and M6 straps above them. This miss is open. A denser M5 and M6 grid over
the north band, and supply pins on every M6 strap at both long edges, are
the next attempt.

The run record needs a whole run with ``--record``, which is left to the
next whole run.
