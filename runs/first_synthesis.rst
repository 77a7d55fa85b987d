===============================================
Run synth-1: first full synthesis at L = 32
===============================================

1. Result
=========

Both levels were synthesized at full size from the complete RTL with the
project's synthesis script at the slow corner (SS Liberty of LVT, RVT and SLVT,
registers kept, flops limited to those with a scan twin). The counts below come
from the script's summary report.

============================  ============  ============
Figure                        mtu_slice     mtu_top
============================  ============  ============
logic cells                   66,046        17,130
flops                         20,034        5,323
clock gates                   15            15
buffers                       1,117         not read
cell area (um2)               10,753        2,807
macro area (um2)              2,018         2,202
LVT / RVT / SLVT area (%)     62 / 33 / 5   66 / 31 / 4
estimated slack at 660 ps     +103 ps       +156 ps
unrepaired slack at period    -20 ps        -89 ps
============================  ============  ============

The top's figures leave out the four slices, which stand as black boxes.

The units' shares were read from unit synthesis runs with the hierarchy kept.
They are listed below for the slice.

==============================================  ===============  ======
Unit                                            Cells            Flops
==============================================  ===============  ======
intake                                          3,176            1,582
classifier (C1 to C4)                           32,762           7,091
delta coder with table control                  12,794           5,672
record buffer                                   5,264            2,969
packer                                          6,078            1,311
chunk queue control                             3,390            1,073
ring node, bridge and registers                 1,091            288
==============================================  ===============  ======

2. Choice of L
==============

The first placement of this netlist (run place-1) held 84,561 placed
instances, against the estimate of 68,000. The plan expected L = 16 to remove
about a third of the total, which would give about 56,000, so the slice was
built and placed at L = 16 as well. Run place-2 compares the two and records
the choice of L = 16.

The flop count of the slice is 20,034 against the 18,000 of the first size
table. The classifier's stage registers carry the offsets of 31 lanes from C1
on, and the record buffer's raw slot and eight entries hold about 3,000 flops.
