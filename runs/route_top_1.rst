===============================================
Run route-top-1: first routing of the top
===============================================

The top was taken through the clock tree, repair and detailed routing with
the routed slice's views at L = 16, in the CI flow on a clean build. The
flow's own reports gave the figures below, and its final report stopped on
the extraction's check of the layout.

=================================  ==========================================
Figure                             Value
=================================  ==========================================
setup WNS / TNS at placement, SS   -253.0 ps / -2,633 ps, ideal clocks
setup WNS / TNS after repair, SS   -92.6 ps / -1,242 ps
hold WNS after repair              -0.1 ps
router violations                  1,484
=================================  ==========================================

The router's violations were 715 metal spacing, 372 shorts, 300 end-of-line
keep-outs and 97 others. The final report then stopped with::

    [ERROR RCX-0577] 339 faults of the layout; no parasitics are kept.

The worst setup paths ran from the slices' scan outputs to the top's west
scan ports in func, where the chains leave slices up to 450 um away against
a 100 ps outside budget, and then from the west scan inputs into the slices.
The top now holds the slices' scan inputs and outputs at 0 while ``scan_en``
is 0, with one AND gate a chain, so that these paths are constant in func.
Placed again with that change (run place-top-2), the top's worst setup slack
at SS went from -253.0 ps to -57.3 ps and its TNS from -2,633 ps to -228 ps.
The worst paths are now the root's funnel input, from ``u_root.entry_chunk``,
at -57.3 ps, against the trial target of -37 ps. The shorts are open.
