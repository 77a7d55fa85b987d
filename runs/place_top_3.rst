==================================================================
Run place-top-3: top placement after the reset and shifter changes
==================================================================

The top was placed again with the routed slice's views after two RTL
changes, each taken from the placement report of the same flow on the
previous RTL. The figures are from that report at the slow corner with
ideal clocks, scan flops, clock gates, derates and uncertainty in.

=================================  ==============  ==============
Figure                             before          after
=================================  ==============  ==============
setup WNS, SS                      -158.6 ps       +55.9 ps
setup TNS, SS                      -1,271.1 ps     0
worst path                         core reset to   root funnel
                                   ``u_link1``     count
placed instances of the top        39,570          40,472
utilization                        71.6%           71.6%
=================================  ==============  ==============

Before the change, the ten worst core-clock endpoints were the chunk links'
and leaf B's registers behind the synchronized core reset, which ran from
the synchronizer in the west column across the spine through some fifteen
buffers (-158.6 ps to ``u_link1.read_pointer``), and then the root's align
register (-40.3 ps to ``u_root.aligned_chunk[474]``), behind the 8-bit shift
of 512 bits. The earlier placement of the same top (run place-top-2) had
shown the shifter at -57.3 ps. The core reset now reaches each unit through
a register of its own, and the shifter is split between the align stage and
the funnel's input (review record, section 3).

After the change the worst core-clock paths end in the root's funnel count
and fill flags, with +55.9 ps. The placement of the final flow, with the
power grid and clock changes of run route-2, gave the same figure.
