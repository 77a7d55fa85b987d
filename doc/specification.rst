===============================================
Pumlumon-MTU memory-access trace unit
===============================================

1. Design
=========

Pumlumon-MTU observes the memory instructions of four GPU processing
clusters, codes the lane addresses of each instruction as a compact record,
and streams the records out on a 256-bit AXI4-Stream trace port. A GPU debug
fabric holds two units on one configuration ring, and each unit serves four
clusters. The unit stays powered for in-field debug and is signed off at the
seven-year service grade.

The unit is built as two levels on ASAP7. The slice partition ``mtu_slice``
is hardened once and placed four times. The top level ``mtu_top`` holds the
four slices, the packing tree, the drain buffer, the paced drain, the AXI4-Stream
port and the hub of the configuration ring.

The three clocks below are asynchronous to each other.

=====  =============  =========  ========  ===============================================
Clock  Port           Frequency  Period    Contents
=====  =============  =========  ========  ===============================================
core   ``core_clk``   1.35 GHz   740.7 ps  slices, packing tree, drain buffer write side
trace  ``trace_clk``  1.0 GHz    1000 ps   drain buffer read side, pacer, AXI4-Stream port
ring   ``ring_clk``   200 MHz    5000 ps   ring transport in the hub and in every slice
=====  =============  =========  ========  ===============================================

Two modes are signed off. In ``func`` the clocks run as above. In ``shift``
every clock port carries a 100 MHz scan clock, ``scan_en`` is 1 and the resets
are inactive.

Trace data crosses between clocks only through the two-clock drain buffer.
Configuration accesses cross by a four-phase handshake, and pointers and
resets by two-flop synchronizers.

2. Classification
=================

2.1 Observation
---------------

Each slice observes one warp memory instruction per core cycle on a
valid-only port and never stalls the cluster. An instruction is offered when
``obs_valid`` is 1, ``obs_mask`` is not zero, the slice's ``enable`` bit is 1
and the core domain is out of reset. Any other cycle is ignored and counted
nowhere. Every offered instruction counts in ``seen``.

An offered instruction is taken when no instruction was taken in the cycle
before. Otherwise the classifier is busy, and the instruction is dropped
whole and counted in ``intake_drops``. With an instruction offered in every
cycle, every other one is taken.

The opcode ``obs_op`` is coded as follows.

========  ===========  ==============================================
Bits      Field        Values
========  ===========  ==============================================
1:0       size code    access size z = 1, 2, 4 or 8 bytes (z = 2^code)
3:2       kind         0 load, 1 store, 2 atomic, 3 reduction
========  ===========  ==============================================

Lane i's address is ``obs_addr[48i+47:48i]``. The active lanes are those whose
mask bit is 1, taken in lane order as lanes i(0) < i(1) < ... < i(n-1), where n
is the number of active lanes. The base b is the address of lane i(0). The
offset of the k-th active lane is o(k) = a(i(k)) - b, modulo 2^48.

2.2 Forms
---------

The classifier handles 16 lanes a cycle (the sizing parameter L = 16, set in
section 12), so an instruction occupies it for two cycles. It gives each
taken instruction one of three forms, and every form decodes back to the
exact address of every active lane.

The stride form is chosen when n = 1, or when the stride s = o(1) lies in the
signed 16-bit range and o(k) = k * s, modulo 2^48, for every k from 2 to n-1.

The bitmap form is chosen when the stride form is not, and every o(k) with
k >= 1 is a multiple of z, is below 64 * z, and is larger than o(k-1) (all
offsets read as unsigned, o(0) = 0). The bitmap holds bit j = o(k) / z for
every k, so bit 0 is always set and the k-th set bit belongs to the k-th
active lane.

Otherwise the record is raw and carries o(1) to o(n-1) in full.

2.3 Base and stride reference
-----------------------------

Each slice keeps, for each of its 512 warps, the base and stride of the
warp's last admitted record and a valid bit. A warp whose valid bit is 0 has
the reference base 0 and the reference stride 0. The record codes the base as
the signed delta d = b - (reference base), modulo 2^48, in the shortest of 8,
16, 32 or 48 bits that holds it as a two's complement number. A stride-form
record with n >= 2 carries its stride unless it equals the reference stride.

An admitted record writes its own b as the warp's base, sets the valid bit,
and writes s as the warp's stride when it has the stride form with n >= 2.
Otherwise the stride keeps its reference value.

3. Record format
================

Records are bit strings sent least significant bit first. The header is 50
bits long and the fields below follow it without gaps.

=========  ===================  ===============================================================
Bits       Field                Meaning
=========  ===================  ===============================================================
1:0        form                 0 stride, 1 bitmap, 2 raw (3 is never sent)
10:2       warp                 ``obs_warp``
14:11      op                   ``obs_op``
46:15      mask                 ``obs_mask``
48:47      base length code     delta length Lb: 0 is 8, 1 is 16, 2 is 32, 3 is 48 bits
49         stride present       1 when a 16-bit stride field follows (stride form only)
50 on      base delta           Lb bits, low bits of d
next       payload              stride form: 16-bit s when bit 49 is 1, else nothing;
                                bitmap form: 64-bit bitmap; raw form: o(1) to o(n-1), 48 bits each
=========  ===================  ===============================================================

The record length is 50 + Lb + P, where P is the payload length. Stride
records are 58 to 114 bits long, bitmap records 122 to 162 bits and raw
records up to 50 + 48 + 31 * 48 = 1,586 bits. A decoder finds every length
from the header.

4. Slice
========

4.1 Pipeline
------------

The slice pipeline is listed below. Every stage is one core cycle. The
classifier's lane datapath is 16 lanes wide and takes lanes 0 to 15 through C2
and C3 in one cycle and lanes 16 to 31 in the next, so a record leaves C3 four
cycles after I0. Every stage register from C3 to D4 carries the base and the
offsets of 31 lanes, because any instruction may become raw.

=======  ==============  ===================================================================
Stage    Unit            Work
=======  ==============  ===================================================================
I0       intake          registers ``obs_*`` in flops next to the south pins, take or drop
C1       classifier      first active lane, base select (32:1 of 48 bits), lane ranks, half hold
C2       classifier      16 lane subtractors o = a - b, steps from the previous active lane
C3       classifier      compaction to rank order, window, stride and order tests, form select
D1       delta coder     admission, table read, warp compare against D2 and D3
D2       delta coder     forward select of base, stride and valid behind the table's read data
D3       delta coder     table write, base subtraction, length codes
D4       delta coder     record assembly
B        record buffer   eight record entries and one raw record slot
P        packer          shifts records into the open chunk, writes full chunks
Q        chunk queue     64 x 256-bit queue with a registered link output
=======  ==============  ===================================================================

4.2 Per-warp table and forwarding
---------------------------------

The table holds the 48-bit base and the 16-bit stride of each warp in four
``fakeregfile_128x64`` macros, with bank = warp[1:0] and row = warp[8:2]. The
valid bits are a 512-bit flop vector that the core reset and the restart
clear.

A record reads its row at the end of D1 and writes it at the end of D3. The
records in D2 and D3 during a record's D1 cycle are the ones whose writes have
not landed before its read, so the warp compare is made against those two in
D1 and registered. In D2 the record takes the value of the younger matching
record, else of the older one, else the macro's read data, and registers it.
Back-to-back records of one warp therefore code against each other, and the
macro's read-during-write result is never used.

4.3 Admission and record buffer
-------------------------------

Admission in D1 is the only point at which a record is dropped in normal
operation. The record buffer has eight entries, and one of them at a time can
be the raw record slot, which holds a raw record of up to 1,586 bits. The
slice counts the entries reserved, which are those held in the buffer and
those admitted records still in D2 to D4.

A record is admitted when fewer than eight entries are reserved, it is not
raw or no raw record is reserved, and no restart is active. The chunk queue
does not count towards admission, so that an admitted record is never lost
for lack of space. A record that is not admitted is dropped whole, is counted
as an admission drop, and leaves the table unchanged.

The packer needs up to seven cycles for a raw record, and the slice takes
at most one instruction every two cycles. Raw traffic at that rate exceeds the
slice's 256-bit output path about three and a half times over, so a raw record
that meets another raw record still reserved is dropped. This is the raw-rate
limit of the unit.

4.4 Packer and chunk queue
--------------------------

The packer takes one record a cycle from the record buffer and writes up to
256 bits of it into the open chunk. A record may end in a later chunk than it
began. The slice's record stream is the concatenation of the valid bits of its
chunks in the order sent, with chunk bit 0 first.

A chunk is closed when it holds 256 bits, or when it holds fewer and no record
bit has been added for ``flush_cycles`` core cycles (0 turns this off). A
closed chunk is written into the chunk queue with its bit count. The packer
stalls while the queue is full.

The chunk queue holds 64 chunks of 256 bits in four ``fakeregfile_64x64``
macros side by side, and their bit counts in flops.

4.5 Chunk link
--------------

A chunk moves from a slice to the top in every core cycle in which
``chunk_valid`` and ``chunk_ready`` are both 1. ``chunk_valid``,
``chunk_data`` and ``chunk_bits`` (1 to 256) come from slice flops, and
``chunk_ready`` and ``chunk_restart`` from top flops.

While ``chunk_restart`` is 1 the slice empties D1 to D4, the record buffer,
the packer, the chunk queue and its link register, and clears the table's
valid bits. It holds ``chunk_valid`` at 0 and counts every record that
reaches D1 as an admission drop. The classifier keeps running.

5. Top
======

5.1 Packing tree
----------------

Leaf node A merges slices 0 and 2, and leaf node B merges slices 1 and 3. Each
takes whole chunks by round robin. The root merges A and B by round robin and
puts each chunk behind an 11-bit tag into its funnel. A chunk with its tag is
at most 267 bits long.

=====  ========  ============================================
Bits   Field     Meaning
=====  ========  ============================================
1:0    slice     slice that sent the chunk
10:2   bits      valid bits of the chunk that follows (1 to 256), 0 in a pad tag
=====  ========  ============================================

The root writes 256-bit words. Each word starts with a 10-bit header, and its
246-bit payload carries tagged chunks densely, least significant bit first. A
tag or a chunk may continue into the next word.

======  ==============  ======================================================================
Bits    Field           Meaning
======  ==============  ======================================================================
0       restart         1 in the first word after a reset or a restart
1       close           1 when the word was closed by flush and padded
9:2     first tag       payload bit at which the first tag that starts in the word begins,
                        or 246 when none starts in it (a pad tag does not count)
255:10  payload         tagged chunks
======  ==============  ======================================================================

The root takes a chunk through an entry register and an align register into
its funnel. The align stage shifts the tagged chunk to its offset in whole
steps of 16 bits, and the last 0 to 15 bits of the shift follow at the
funnel's input, so that the shifter is split between the two stages.

The funnel holds 512 bits. The root writes a word whenever it holds 246
bits or more, and accepts a chunk in a cycle in which at most 245 bits remain
after that cycle's write. Since 245 + 267 = 512, the funnel never overflows
and the tree never stops with data in it. A fill above 491 bits gives two
words in consecutive cycles.

A funnel that holds some bits but has taken no chunk for ``root_flush_cycles``
core cycles (0 turns this off) is closed, one or two cycles after the limit. Its word is padded with zeros and
has the close flag. A decoder reading a close word skips the rest of the word
after the last whole chunk, where it finds a pad tag or fewer than 11 bits.

The tree never drops a chunk. The root writes at most one word per core cycle
and stops while the drain buffer is full, and the slices' chunk queues then
fill.

5.2 Drain buffer
----------------

The drain buffer is a two-clock FIFO of 256 words of 256 bits in eight
``fakeregfile_128x64`` macros, four wide and two deep. Its 9-bit pointers are
Gray coded and cross through two-flop synchronizers. The buffer is full when
the write pointer is 256 ahead of the synchronized read pointer.

A reset of either domain flushes both sides. Each side leaves its own reset
in a flush state with its pointer at zero and raises a flush request to the
other side. The other side, on the synchronized request, sets its own pointer
to zero and answers with an acknowledge, and the four phases of the handshake
then complete. A side runs again only when its own request and its answers to
the other side's requests have completed. This covers a reset of one cycle
that the other side never samples.

When the core side answers a request from the trace side, it restarts the
slices and the tree (section 5.5). A flush caused by the core reset never
withdraws a word that the AXI4-Stream port already presents, and words that
were completely written before a core reset may still leave ahead of the
word with the restart flag. The write pointer's synchronized copy keeps its
value until the trace side has stopped reading, so that the trace side never
reads a slot that the flush has emptied.

5.3 Paced drain
---------------

A token bucket limits the words that leave the drain buffer. The bucket is
counted in 1/256 of a word. In each trace cycle it gains ``pace_rate`` units,
up to ``pace_burst`` x 256, and a word can leave when it holds 256 units or
more, which it then loses. A ``pace_rate`` of 0 turns pacing off. The bucket
is full after the trace reset.

5.4 AXI4-Stream port
--------------------

The port is a registered slice with a skid register, so ``trace_tdata``,
``trace_tvalid`` and ``trace_tlast`` come from flops and ``trace_tready``
goes into a flop. A word is transferred in each trace cycle in which
``trace_tvalid`` and ``trace_tready`` are both 1, and a presented word stays
unchanged until it is transferred. ``trace_tlast`` is 1 on the last word of
each packet of ``packet_words`` words (0 turns packets off) and on every word
whose close flag is set. A word with ``trace_tlast`` starts a new packet
count.

5.5 Restart
-----------

A restart empties the core side of the trace path. The top raises
``chunk_restart`` to every slice for at least four core cycles, clears both
leaf nodes, the chunk link registers and the root's funnel, and holds the
drain-buffer write pointer at zero. The restart ends only when all of these
are empty and the flush handshake has completed. The first word that the root
then writes has the restart flag, and so does the first word after a core
reset.

On a restart flag the decoder drops any partial record of every slice and
every per-warp base and stride. Records that were admitted and then discarded
by a restart are the difference between a slice's admitted-record counter and
the records delivered.

6. Configuration ring
=====================

6.1 Flits
---------

The ring is valid-only and carries one 64-bit flit per ring cycle. Each
transaction is a single request flit, which comes back as a single response
flit.

=======  =====================  ====================================================
Bits     Field                  Meaning
=======  =====================  ====================================================
31:0     data                   write data, or read data in a response
39:32    index                  register index
42:40    node hop count         0 the hub, 1 to 4 slices 0 to 3
46:43    unit hop count         units to pass on the outer ring
48:47    status                 0 done, 1 target in reset, 2 no such register
49       response               0 request, 1 response
50       write                  1 write, 0 read
63:51    tag                    returned unchanged
=======  =====================  ====================================================

The hub and the slice nodes forward every response unchanged. A request that
reaches the hub on the outer ring with a unit hop count of 0 is taken off,
and any other has its count decremented and is passed on. The hub carries out
a request with a node hop count of 0 itself, and sends the others round the
local loop hub, slice 0, slice 1, slice 2, slice 3, hub. Each slice node
decrements the node hop count of a request, takes it off when the count
reaches zero, and otherwise passes it on. A request that comes back to the
hub on the local loop is answered with status 2.

A node that takes a request answers it in the next idle slot of its output.
The response is the request with the response bit set and the status filled
in, and a read answered with status 0 carries the read data in place of the
request's data. The hop counts stay as they were when the request was taken,
which is 0 for both. A request that comes back round the local loop keeps
its decremented node hop count. The ring master keeps at most one
transaction outstanding for each unit, so no node holds more than one flit,
and a request that reaches a node already holding one is dropped.

6.2 Register access
-------------------

Registers live in the domain that they control and reset with it. A ring
access to a core or trace register crosses by a four-phase request and
acknowledge handshake, and a counter read takes its snapshot in the target
domain in the same way. While the target domain's reset, synchronized into
the ring domain, is active, the node answers at once with status 1 and starts
no handshake. A write to a read-only register or an access to an unused index
is answered with status 2 and changes nothing. No register has a read side
effect and every write is idempotent, so a handshake replayed after a reset
of one side is harmless. Status 1 takes priority over status 2, since the
index is decoded in the target domain. The bridge expects the core and trace
clocks to run at least five times as fast as the ring clock, because a
request withdrawn by a reset can still draw an acknowledge of up to four
target cycles. Unused bits of a register read as 0 and ignore
writes. Counters are 32 bits wide and wrap.

The slice's registers are listed below.

=====  ======================  ======  ======  =========  ===============================================
Index  Name                    Domain  Access  Reset      Meaning
=====  ======================  ======  ======  =========  ===============================================
0x00   ``control``             core    RW      0x1        bit 0 ``enable``: take instructions
0x01   ``flush_cycles``        core    RW      0x40       bits 15:0, chunk flush time in core cycles
0x02   ``seen``                core    RO      0          instructions offered at the intake
0x03   ``admitted``            core    RO      0          records admitted
0x04   ``admission_drops``     core    RO      0          records dropped at admission
0x05   ``intake_drops``        core    RO      0          instructions dropped at the intake
=====  ======================  ======  ======  =========  ===============================================

The hub's registers are listed below.

=====  ======================  ======  ======  =========  ===============================================
Index  Name                    Domain  Access  Reset      Meaning
=====  ======================  ======  ======  =========  ===============================================
0x00   ``root_flush_cycles``   core    RW      0x40       bits 15:0, word flush time in core cycles
0x01   ``packet_words``        trace   RW      0x10       bits 15:0, words in a packet
0x02   ``pace_rate``           trace   RW      0x0        bits 7:0, bucket units gained per trace cycle
0x03   ``pace_burst``          trace   RW      0x10       bits 7:0, bucket depth in words (0 reads as 1)
0x04   ``words_written``       core    RO      0          words written into the drain buffer
0x05   ``words_sent``          trace   RO      0          words transferred on the trace port
0x06   ``restarts``            core    RO      0          restarts requested by the trace side
=====  ======================  ======  ======  =========  ===============================================

7. Resets
=========

Each domain has its own active-low reset port. ``core_rst_n`` and
``ring_rst_n`` are asserted asynchronously, and each level synchronizes them
locally with two flops into a synchronous reset, because no ASAP7 scan flop
has an asynchronous reset. ``trace_rst_n`` is the AXI4-Stream ARESETn. It is
released synchronously to ``trace_clk`` and resets the port's flops at the
first ``trace_clk`` edge at which it is low, so ``trace_tvalid`` is 0 through
the reset. The rest of the trace domain takes it through a synchronizer. A
reset must be held for at least two cycles of its own clock. At the top, the
synchronized core reset reaches each unit (the four chunk links, both leaf
nodes, the root, the drain buffer's write side, the restart control and the
hub) through a register of its own beside the unit, since the way from the
synchronizer in the west column to the far links takes most of a cycle. The
top's core units therefore leave reset together, one core cycle after the
synchronizer. The interfaces between the levels tolerate releases that differ
by up to two cycles: a slice sends no chunk until many cycles after its
release.

At power-up the three resets are asserted together and held for at least
three ring cycles (15 ns). The ring domain's flops are unknown until its own
synchronized reset has acted, and a core or trace domain that left reset
earlier would sample the ring side's unknown request through its bridge.

The effect of each reset alone is listed below.

=======  ==========================================================================================
Reset    Effect
=======  ==========================================================================================
core     slices, tree and drain-buffer write side return to idle, the table is invalidated, the
         observation ports ignore ``obs_valid``, and the drain buffer is flushed on both sides
trace    pacer and AXI4-Stream port return to idle with ``trace_tvalid`` at 0, the drain buffer is
         flushed on both sides, and the core side restarts
ring     the ring transport returns to idle and drops any transaction in flight, and every
         register keeps its value
=======  ==========================================================================================

No port accepts a transfer while the logic behind it is in reset.

8. Memories
===========

All 40 macros are the kit's two-port register files, each with its own read
and write clock, a one-cycle synchronous read, a per-bit write mask and
typical-only timing (218 ps clock to output, 50 ps setup and hold). Each sits
behind a wrapper of the project's own, with the project's own simulation
model.

==================  ======  ======================  =====  ===========  ======================================
Use                 Level   Macro                   Count  Clocks       Organization
==================  ======  ======================  =====  ===========  ======================================
per-warp table      slice   ``fakeregfile_128x64``  4      core, core   bank warp[1:0], row warp[8:2]
chunk queue         slice   ``fakeregfile_64x64``   4      core, core   four side by side, 64 x 256 bits
drain buffer        top     ``fakeregfile_128x64``  8      core, trace  four wide, two deep, 256 x 256 bits
==================  ======  ======================  =====  ===========  ======================================

9. Interfaces
=============

9.1 Slice ports
---------------

The slice's ports are listed below. Every ``obs_`` and ``chunk_`` signal is in
the core domain, and every ``ring_`` signal in the ring domain.

===================  =========  =====  ===========  ========================================
Port                 Width      Dir    Edge         Meaning
===================  =========  =====  ===========  ========================================
``core_clk``         1          in     north        core clock
``ring_clk``         1          in     west         ring clock
``core_rst_n``       1          in     west         core reset
``ring_rst_n``       1          in     west         ring reset
``obs_valid``        1          in     south        instruction valid
``obs_mask``         32         in     south        active lanes
``obs_warp``         9          in     south        warp ID
``obs_op``           4          in     south        kind and access size
``obs_addr``         1536       in     south        lane i at bits 48i+47:48i
``chunk_valid``      1          out    north        chunk valid
``chunk_data``       256        out    north        chunk bits
``chunk_bits``       9          out    north        valid bits of the chunk
``chunk_ready``      1          in     north        top takes the chunk
``chunk_restart``    1          in     north        restart
``ring_in_valid``    1          in     west         local ring in
``ring_in_data``     64         in     west
``ring_out_valid``   1          out    west         local ring out
``ring_out_data``    64         out    west
``scan_en``          1          in     west         scan shift enable
``scan_in``          20         in     west         chains 0 to 18 core, 19 ring
``scan_out``         20         out    west
===================  =========  =====  ===========  ========================================

The observation pins run along the south edge in lane order from west to
east, with each lane's 48 address pins together.

9.2 Top ports
-------------

The top's ports are listed below. Each slice's observation port appears as
``obs0_`` to ``obs3_`` with the fields of section 9.1.

=======================  =======  =====  =====  ==============================================
Port                     Width    Dir    Edge   Meaning
=======================  =======  =====  =====  ==============================================
``core_clk``             1        in     west   core clock
``trace_clk``            1        in     west   trace clock
``ring_clk``             1        in     west   ring clock
``core_rst_n``           1        in     west   core reset
``trace_rst_n``          1        in     west   AXI4-Stream ARESETn
``ring_rst_n``           1        in     west   ring reset
``obs0_*``, ``obs1_*``   1582     in     south  observation of slices 0 and 1
``obs2_*``, ``obs3_*``   1582     in     north  observation of slices 2 and 3
``trace_tdata``          256      out    west   trace word
``trace_tvalid``         1        out    west
``trace_tlast``          1        out    west
``trace_tready``         1        in     west
``ring_in_valid``        1        in     west   outer ring in
``ring_in_data``         64       in     west
``ring_out_valid``       1        out    west   outer ring out
``ring_out_data``        64       out    west
``scan_en``              1        in     west   scan shift enable
``scan_in``              85       in     west   slice k chains at 20k+19:20k, top chains 84:80
``scan_out``             85       out    west
=======================  =======  =====  =====  ==============================================

The top's own scan chains are 80 to 82 in the core domain, 83 in the trace
domain and 84 in the ring domain. The top holds the slices' ``scan_in`` pins
and its own ``scan_out`` bits 0 to 79 at 0 while ``scan_en`` is 0, so that the
chains between the west ports and the slices carry no timed path in
``func``.

9.3 Port budgets
----------------

The top's budgets are the specification's and count from the mean clock
arrival at the registers: 405 ps on the observation inputs, 400 ps on the
AXI4-Stream outputs, 450 ps on ``trace_tready`` and 2.5 ns on the ring each
way. The slice's budgets are derived from them below.

An observation input at the top leaves 740.7 - 405 - 22.2 (setup uncertainty)
= 313.5 ps for the top's port buffer, the channel, the slice's intake flop
setup and the clock skew. The top takes 60 ps for its port buffer and the
channel, so the slice's own input delay on ``obs_*`` is 465 ps, and its intake
flops stand within a few microns of the pins.

The chunk link is registered on both sides, and the leaf nodes sit in the
spine next to the slices' north edges. The slice's output delay on
``chunk_valid``, ``chunk_data`` and ``chunk_bits``, and its input delay on
``chunk_ready`` and ``chunk_restart``, is 400 ps each. That leaves each side
about 318 ps for a flop, its buffers and the wire to the pin after uncertainty.
The top times the link through the slice's own timing views.

The slice's ring ports get 2.5 ns each way, as the top's do. The scan ports of
both levels get 4 ns each way in the ``shift`` mode.

The flat timing of the top, which reads each slice's netlist and parasitics
under its instance, keeps these budgets but counts the observation inputs of
each slice from that slice's own mean clock arrival, given as a number,
because each slice's observation bus comes from its own processing cluster.
A reference register would not serve, since the timer gives an input delay
with a reference pin no reconvergence credit and would take the clock path
that the reference shares with the capturing register late on one side and
early on the other. The mean of slice k is taken over its rising-edge
``core_clk`` registers other than macros, clock gates and dividers, each at
its arrival midway between early and late. It is added to the input delays of
the top's constraints, so the launch carries no derate while the capturing
register keeps its own. The flat timing fails when a slice has no such
register.

10. Floorplan
=============

The slice is about 2:1 with its long edges horizontal. The observation pins
run along the south edge in lane order, so that lane i's intake flops,
subtractor and comparator form a column above its own pins. The compaction
crossbar and form select occupy the middle band. The delta coder, its four
table macros, the record buffer, the packer and the four chunk-queue macros
occupy the north band, with the chunk link pins at the middle of the north
edge. The ring node, registers and counters sit at the west end. Macros stay
clear of the south pin band, face their pins to the logic that they serve, and
are placed R0 or MY.

The starting utilization is 58%, measured at the floorplan with the
synthesized cells after the scan swap, the taps and the macros over the core.

The top is about 2:1. A west column holds the eight drain-buffer macros in
two columns of four, the drain, the pacer, the AXI4-Stream port flops and the
ring hub, next to the west-edge ports. Slices 0 (west) and 1 (east) form the
lower row in R0 with their observation ports south. Slices 2 (west) and 3
(east) form the upper row in MX with their observation ports north. The spine
between the rows holds leaf node A between slices 0 and 2, leaf node B
between slices 1 and 3, and the root at its west end beside the drain buffer,
so that trace data flows east to west. The channels between slices and
between a slice and the die edge are plain, at most 10 um wide, and hold only
port buffers and repeaters.

The slice's ``core_clk`` is distributed by an H-tree of 64 taps from the pin
at the middle of the north edge, on M5 and M6. Each tap drives leaf buffers
and copies of the clock gates, so that gated and free registers lie at the
same depth, and the register files' clock pins hang on the register tree.
The top's ``core_clk`` trunk runs on M6 and M7 from the west edge along the
spine to the slices' clock pins, to an H-tree of the spine's registers and
back to the west column. The top's registers are delayed by the slices'
insertion delay less 35 ps, so that the observation inputs, which run from
the top's pins straight into the slices, keep their budget. The trace clock
is distributed in the west column from a root beside its pin to four taps,
one for each quarter of its registers by height, and to two taps of its own
for the drain buffer's read clocks. ``ring_clk`` gets a built tree at both
levels.

11. Timing
==========

Sign-off uses the kit's SS, TT and FF corners with 5% OCV, early and late, on
cells and nets. The grade script adds the end-of-life aging derate at SS,
making the late derate 1.10 on data and clock paths there. Cells with only a
typical view, the register files among them, take 10% instead of 5%, and 15%
late at SS. Uncertainty is 3% of the period for setup and 10 ps for hold in
every mode. Maximum transition is 70 ps on clock nets and 160 ps on data nets
at every corner.

At most 32% of the instances of each level are SLVT cells.

Long paths are cut in the RTL, not by exceptions. Every crossing has a
``set_max_delay`` of at most 0.74 ns with its hold check removed. No
multicycle or false path is used inside one clock.

12. Sizes
=========

The sizing parameter L, the lanes classified per cycle, was set from the
first synthesis and placement of the slice at L = 32, which held 66,046 logic
cells and 84,963 placed instances against the estimate of 68,000 instances.
The same slice at L = 16 held 61,711 logic cells and 78,831 placed instances,
so L = 16 brings the slice nearest the estimate and was chosen (runs synth-1
and place-2). Halving the
lanes removed 7% of the slice and not the third that was planned, because the
intake, the base select, the 31-position compaction output, the delta coder,
the record buffer, the packer and the chunk queue keep their size. The slice
estimate is therefore corrected to about 80,000 placed instances before the
clock tree.

The size of each level at the starting utilization is listed below.

==========  ====================  =============================
Level       Logic cells           Placed instances
==========  ====================  =============================
mtu_slice   61,559                78,417 (run route-2)
mtu_top     18,528 (own logic)    40,472 and 4 slices (route-2)
==========  ====================  =============================

The outline of each level at the starting utilization of 58% is listed
below. The top's core holds the four slices, the drain buffer's register
files and its own logic.

==========  ====================  ====================
Level       Die (um)              Core (um)
==========  ====================  ====================
mtu_slice   216.756 x 109.080     214.596 x 106.920
mtu_top     515.376 x 278.640     513.216 x 276.480
==========  ====================  ====================

The RTL is frozen at the commit that split the root's shifter and gave the
top's units a core reset register each (4347cba). A later change of the RTL
needs a reason from a report, a review or a failing test.

13. Verification
================

The reference model is an untimed model of each slice's record stream. The
self-checking testbenches decode the trace stream into the records of each
slice and rebuild every lane address. Each decoded record must equal the next
expected one, with gaps only where the counters read over the ring account for
them exactly. For each slice, the instructions seen equal the records admitted
plus the intake drops plus the admission drops, and the records admitted equal the records
delivered plus those discarded by restarts.

The workload run of each level's testbench prints ``FIGURE
classified_lanes_per_cycle X``, the lanes classified per core cycle for each
slice, averaged over the slices at the top: 32 times the instructions taken,
divided by the core cycles of the run's window. It is 16 when every slice is
offered an instruction in every cycle.
