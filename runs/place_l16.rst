===============================================
Run place-2: placed size at L = 32 and L = 16
===============================================

The slice was synthesized and placed at both values of the sizing parameter
with the same flow settings, to choose L by the placed instance count. The
L = 16 netlist came from the reworked intake and classifier, in which lanes 0
to 15 pass the lane datapath in one cycle and lanes 16 to 31 in the next. The
counts were read from each placed database by a query over its instances.

==========================  ==========  ==========
Figure                      L = 32      L = 16
==========================  ==========  ==========
logic cells                 66,046      61,711
flops                       20,034      17,905
placed instances            84,963      78,831
taps                        3,053       2,957
distance from 68,000        16,963      10,831
==========================  ==========  ==========

L = 16 brings the slice nearest the estimate, so it was chosen. It removes
7% of the slice's logic cells, not the third that the plan expected, because
only the classifier's lane datapath halves (the classifier alone fell from
31,132 to 23,490 cells in unit synthesis). The intake, the base select, the
31-position compaction output and everything from D1 on keep their size.

The synthesis estimate of the L = 16 slice kept 72.8 ps of slack at its
660 ps build period, against 102.8 ps at L = 32, and its unrepaired worst
path lies in the delta coder, which did not change.
