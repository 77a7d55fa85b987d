===============================================
Run place-1: first placement of both levels
===============================================

1. Slice
========

The slice netlist of run synth-1 was placed at 58% starting utilization
(58.13% measured at the floorplan) in a core of 222.48 x 111.24 um, with the
eight register files in the north band. Placement was timing driven and ran no
repair of its own. The figures are from the placement report at the slow
corner with ideal clocks.

=================================  ==============
Figure                             Value
=================================  ==============
placed instances                   84,561
scan flops / synchronizer flops    20,024 / 10
taps                               3,053
setup WNS / TNS                    -14.3 / -19.4 ps
scan chains                        18 x 1,047, 1 x 1,046 core, 1 x 132 ring
=================================  ==============

Only two endpoints fail. The worst is ``u_packer.flush_due`` at -14.3 ps from
``idle_cycles[14]``, the flush timer's compare, and the next is
``u_intake.intake_valid`` at -5.1 ps. Both are within the trial target of
-37 ps, and both are left to the repair after the clock tree.

2. Top
======

The top placed the slice's placed abstract four times, in a die of 530.9 x
287.3 um with a 42 um spine. Its setup WNS was -741.1 ps and its TNS
-26,809 ps, but 60 of the failing endpoints were ``scan_out`` ports and 39
were slice ``scan_in`` pins. The func constraints had given the scan ports the
data ports' budgets of about 400 ps, which no path from a west port to a slice
450 um away can meet.

Scan ports carry no data in func, where ``scan_en`` is 0 by case analysis, so
their func budget was set to the whole cycle, and the shift mode keeps the
4 ns budget. The remaining top misses were ``u_link1.read_pointer`` at
-31.1 ps, ``u_root.leaf_b_grant`` at -21.1 ps and ``u_root.aligned_chunk`` at
-19.3 ps. A spine of 22 um had given -367 ps at the root, which set the spine
width.
