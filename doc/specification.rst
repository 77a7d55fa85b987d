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
Q        chunk queue     64 x 256-bit queue, fetch, skid and link output registers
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
stalls while the queue is full. A close that falls due while the chunk
closed before it still waits for the queue is held back, and a record that
arrives meanwhile joins the open chunk.

The chunk queue holds 64 chunks of 256 bits in four ``fakeregfile_64x64``
macros side by side, and their bit counts in flops. Behind the queue a fetch,
a skid and the link register hold three more chunks, so with ``chunk_ready``
at 0 a close is held back once 68 closed chunks wait, the last of them in the
packer's output register.

4.5 Chunk link
--------------

A chunk moves from a slice to the top in every core cycle in which
``chunk_valid`` and ``chunk_ready`` are both 1. ``chunk_valid``,
``chunk_data`` and ``chunk_bits`` (1 to 256) come from slice flops, and
``chunk_ready`` and ``chunk_restart`` from top flops.

While ``chunk_restart`` is 1 the slice empties D1 to D4, the record buffer,
the packer, the chunk queue and its link register, and clears the table's
valid bits. ``chunk_valid`` can still be 1 in the first cycle of the
restart, when the top's ``chunk_ready`` is already 0, and it is 0 from the
second cycle until two cycles after ``chunk_restart`` falls. Every record
that reaches D1 while ``chunk_restart`` is 1, or in the cycle after it
falls, counts as an admission drop. The classifier keeps running.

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
core cycles (0 turns this off) is closed, one or two cycles after the limit
and once the drain buffer has space. A chunk that reaches the align stage
before the close cancels it and joins the open word. The word is padded with zeros and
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

A reset of either domain flushes both sides. Each side raises a flush request
to the other side while its own reset is still active, and leaves the reset in
a flush state with its pointer at zero. The other side, on the synchronized
request, sets its own pointer to zero and answers with an acknowledge, and the
four phases of the handshake then complete. A side runs again only when its
own request and its answers to the other side's requests have completed. This
covers a reset of one cycle that the other side never samples.

When the core side answers a request from the trace side, it restarts the
slices and the tree (section 5.5). The trace side raises its request two
trace edges after the first one at which ``trace_rst_n`` is low, however long
the reset lasts. A core side that is out of reset raises ``chunk_restart``
within four core cycles of that edge and counts the restart in ``restarts``
one cycle later, so at the rated clocks a trace reset held for seven trace
cycles or more starts the restart, and counts it, before ``trace_rst_n``
rises. A core side in reset answers the request after its reset (section
5.5). A flush caused by the core reset never withdraws a word that the
AXI4-Stream port already presents, and words that were completely written
before a core reset may still leave ahead of the word with the restart
flag. The write pointer's synchronized copy keeps its value until the
trace side has stopped reading, so that the trace side never reads a slot
that the flush has emptied.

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

The figures below hold at the rated clocks. A trace reset counts from the
first trace edge at which ``trace_rst_n`` is high, and a core reset from the
rise of ``core_rst_n``.

- A trace reset while the core domain is out of reset loses no record of an
  instruction sampled on the ninth core edge or later after the reset ends.
  The shortest reset is the worst case: the trace side's request falls at
  most five trace cycles after the reset ends, and the last record lost is
  that of the instruction sampled at the first core edge after the fall,
  which is the eighth core edge at the latest.
- A core reset that ends after a trace reset inside it has ended, as at
  power-up with ``core_rst_n`` released last, is answered with a restart at
  the fourth core edge after ``core_rst_n`` rises. No record is lost of an
  instruction sampled from the tenth core edge after the rise.
- When ``core_rst_n`` rises before the trace reset ends, as at power-up with
  ``trace_rst_n`` released last, the core side leaves its reset with its own
  flush request raised, and the trace side, held in reset, answers it only
  when its reset has ended. The restart ends when that second handshake has
  completed. If ``core_rst_n`` fell at least four core cycles before the
  trace reset ends, the trace side answers at the second trace edge after
  the end, the core side drops its request at the third core edge after
  that, and the trace side drops its answer at the third trace edge after
  that, at most 7 x 1000 ps after the end. The core side's synchronizer,
  the restart register, the chunk link register and the slice's restart
  register clear at the five core edges after the fall, while a record
  reaches D1 four cycles after its instruction is sampled (section 4.5), so
  the last record lost is that of the instruction sampled at the last core
  edge before the fall, at most 9.45 core cycles after the end, which is
  the tenth core edge at the latest. No record is then lost of an
  instruction sampled on the eleventh core edge or later after the trace
  reset ends. If ``core_rst_n`` fell later, the trace side can answer up to
  two trace cycles later, its answer falls at most 9 x 1000 ps, or 12.15
  core cycles, after the end, and no record is lost of an instruction
  sampled on the fourteenth core edge or later.

A core reset alone causes no restart, so the record of every instruction
taken after it is delivered.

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
no handshake. The target side makes the access once for each request and
holds its read data and status from the access until the request falls, so
a reset of the target domain between the access and the answer neither
repeats the access nor changes the data that the ring side takes. A write to
a read-only register or an access to an unused index
is answered with status 2 and changes nothing. No register has a read side
effect and every write is idempotent, so a handshake replayed after a reset
of one side is harmless. Status 1 takes priority over status 2, since the
index is decoded in the target domain. The bridge expects the core and trace
clocks to run at least five times as fast as the ring clock, because a
request withdrawn by a reset can still draw an acknowledge of up to four
target cycles. Unused bits of a register read as 0 and ignore
writes. Counters are 32 bits wide and wrap.

A node answers a request within 6 ring cycles of taking it, or 7 where a
reset of the target domain holds the access back, and within 3, with status
1, if the target domain's reset, synchronized into the ring domain, is
active in the ring cycle after the take. These figures hold while the core
and trace clocks run at least five times as fast as the ring clock, passing
flits aside. The cycles are counted as for a passing flit, which takes one,
from the edge at which the node takes the request to the edge at which the
next node can take the response. The bridge raises its request at the edge
after the take, and the target side acknowledges within three target
cycles, which is before the next ring edge. The ring side samples the
acknowledge there, and its second synchronizer flop, the hold and the node's
output register bring the response to the next node four edges later. An
answer with status 1 to a reset that the ring side sees only after the take
takes the same way through the hold and the output register. A reset of the
target domain that holds the access back past the second ring edge after
the take, so that the ring side samples the acknowledge only at the third,
delays the answer, of either status, by one ring cycle. At the top a
request for a slice's register also travels the hub's local loop, so the
unit answers at its ring ports in 6 ring cycles for the hub's registers and
13 for a slice's, or 7 and 14 where a reset holds the access back, and in 3
and 10, with status 1, if the target domain's reset is active in the ring
domain of the node that takes the request in the ring cycle after the
take.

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

After ``core_rst_n`` or ``ring_rst_n`` rises, an instruction or flit that
reaches a level on the first or second rising edge of that domain's clock is
ignored or lost, and the third edge is the first that takes one. This holds
for the observation ports and the ring ports of the slice and of the top,
because the slices synchronize the raw resets themselves and the hub's ring
node takes its reset from the top's ring synchronizer directly. The top's
core reset registers serve only the top's own units. A record taken then can
still be lost to a restart when the core reset ends during a trace flush
request (section 5.5).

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

10.1 Slice
----------

The slice is 2:1 with its long edges horizontal. The observation pins run
along the south edge in lane order, so that lane i's intake flops, subtractor
and comparator form a column above its own pins. The compaction crossbar and
form select occupy the middle band. The delta coder, its four table macros,
the record buffer, the packer and the four chunk-queue macros occupy the
north band, with the chunk link pins at the middle of the north edge. The
ring node, registers and counters sit at the west end, next to the ring,
reset and scan pins.

The eight register files stand in the north band with their top edges at the
core's top edge (108.000 um), the warp table west of the link pins and the
chunk queue east of them. The unmirrored macro has its pins on its west edge.
Within each group of four the orientations are MY, R0, MY and R0 from west to
east, so that each pair faces its pins into a 21 um channel of rows, and the
two pairs of a group stand back to back with a 3 um halo each. A group is
therefore 4 x 8.36 + 2 x 21 + 6 = 81.44 um wide. The warp table ends 24 um
west of the slice's middle (108.486 um) and the chunk queue starts 24 um east
of it, which leaves 48 um for the 38.7 um of link pins. Each position is
rounded to the 54 nm site grid across and down to the 48 nm M4 grid, so the
chunk queue's top edges lie 32 nm below the core's. The lower-left corners
are listed below.

=====================  ======================  ===========  ==================
Macro                  Master                  Orientation  Lower left (um)
=====================  ======================  ===========  ==================
warp table bank 0      ``fakeregfile_128x64``  MY           3.024, 74.400
warp table bank 1      ``fakeregfile_128x64``  R0           32.400, 74.400
warp table bank 2      ``fakeregfile_128x64``  MY           46.764, 74.400
warp table bank 3      ``fakeregfile_128x64``  R0           76.140, 74.400
chunk queue column 0   ``fakeregfile_64x64``   MY           132.462, 79.968
chunk queue column 1   ``fakeregfile_64x64``   R0           161.838, 79.968
chunk queue column 2   ``fakeregfile_64x64``   MY           176.202, 79.968
chunk queue column 3   ``fakeregfile_64x64``   R0           205.578, 79.968
=====================  ======================  ===========  ==================

The slice's pins are placed by edge as listed below. Each edge's pins stand
one pitch apart in the order given after the table, taking the layers in
turn.

=====  =====  ===========  ==========  ==================================================
Edge   Pins   Layers       Pitch (um)  Placement
=====  =====  ===========  ==========  ==================================================
south  1,582  M3, M5       0.1358      core width over the pins, from half a pitch in
north  269    M3, M5       0.144       ``core_clk`` at the middle of the edge, on M5
west   174    M4           0.384       downward from 2 um below the core's top edge
=====  =====  ===========  ==========  ==================================================

On the south edge the pins run from west to east by lane, each lane's
``obs_mask`` bit followed by its 48 address bits from bit 48i up, with
``obs_valid``, ``obs_warp`` and ``obs_op`` between lanes 15 and 16. The pins
need at least 1,582 x 0.13 + 4 = 209.66 um, which the core's width of
214.812 um exceeds. On the north edge they run from west to east as
``chunk_data`` bits 0 to 127, ``chunk_bits``, ``chunk_valid``, ``core_clk``,
``chunk_ready``, ``chunk_restart`` and ``chunk_data`` bits 128 to 255. On the
west edge they run from north to south as ``ring_out_data`` bits 63 to 0,
``ring_out_valid``, ``ring_in_data`` bits 63 to 0, ``ring_in_valid``,
``ring_clk``, ``ring_rst_n``, ``core_rst_n``, ``scan_en``, ``scan_out`` bits
19 to 0 and ``scan_in`` bits 19 to 0. The ring and reset pins are nearest the
north corner, so that at the top they lie next to the spine in both rows.

10.2 Top
--------

The top's height is 0.54 of its width. A west column holds the eight
drain-buffer macros in two columns of four, the drain, the pacer, the
AXI4-Stream port flops and the ring hub, next to the west-edge ports. Slices 0
(west) and 1 (east) form the lower row in R0 with their observation ports
south. Slices 2 (west) and 3 (east) form the upper row in MX with their
observation ports north. The spine between the rows holds leaf node A between
slices 0 and 2, leaf node B between slices 1 and 3, and the root at its west
end beside the drain buffer, so that trace data flows east to west.

The outline is built up from the slice's outline, the register file's width
of 8.36 um and the channel settings, from the west and the south die edge.
Each edge across is rounded up to 0.432 um (8 sites, which keeps the M3 to M5
tracks) and each edge up to 2.16 um (8 rows, which keeps the M4 tracks). The
spine is the larger of 40 um and the height that would make the die 2:1,
which is 515.376 x 0.5 - 2 x 109.080 - 2 x 8.640 = 22.2 um, so 40 um sets it.
The bands across the die, from west to east, are listed below.

===================================  ==========  ==========  ================
Band                                 From (um)   Width (um)  Setting (um)
===================================  ==========  ==========  ================
port strip                           0           17.280      1.08 + 16
drain-buffer column, MY              17.280      8.360
channel between the columns          25.640      21.016      21
drain-buffer column, R0              46.656      8.360
gap to the slices                    55.016      10.216      10
slices 0 and 2                       65.232      216.972
channel between the slices           282.204     8.100       8
slices 1 and 3                       290.304     216.972
east channel                         507.276     8.100       8
===================================  ==========  ==========  ================

The bands up the die, from south to north, are listed below.

===================================  ==========  ==========  ================
Band                                 From (um)   Width (um)  Setting (um)
===================================  ==========  ==========  ================
south channel                        0           8.640       8
slices 0 and 1, R0                   8.640       109.080
spine                                117.720     42.120      at least 40
slices 2 and 3, MX                   159.840     109.080
north channel                        268.920     9.720       8
===================================  ==========  ==========  ================

Every gap between a slice and another slice or the die edge, other than the
spine and the west column, is a plain channel. A plain channel must be at
most 10 um wide and must hold no macro. There are eight (run signoff-12): the
channel between the slices of each row and the east channel of each row at
8.100 um, the two south channels at 8.640 um and the two north channels at
9.720 um. The rounding to the grids makes them 0.1 to 1.7 um wider than their
8 um settings. No placement blockage keeps standard cells out of them.

The drain buffer's register files stand in two columns, the west one (the
first four macros by name) in MY and the east one in R0, so that both face
their pins into the channel between them. A column steps 37.632 um, the
macro's 33.6 um and two 2 um halos on the 48 nm grid, and its stack of
146.496 um is centred on the spine's middle at 138.78 um. The slices and
macros are placed as listed below.

==============================  ===========  ======================================
Instances                       Orientation  Lower left (um)
==============================  ===========  ======================================
``u_slice0``                    R0           65.232, 8.640
``u_slice1``                    R0           290.304, 8.640
``u_slice2``                    MX           65.232, 159.840
``u_slice3``                    MX           290.304, 159.840
drain buffer, west column       MY           17.280, and 65.520, 103.152, 140.784,
                                             178.416 up
drain buffer, east column       R0           46.656, at the same heights
==============================  ===========  ======================================

Each observation pin of the top stands on the die edge straight across the
channel from its slice's pin, at the same x and on the same layer, on the
south edge for slices 0 and 1 and on the north edge for slices 2 and 3. The
other 566 pins are spread over the west edge from 4 um above its south end to
4 um below its north end, 0.478 um apart, on M4 and M6 in turn, with the three
clock pins on M6. From south to north they are ``trace_tdata`` bits 0 to 255,
``trace_tvalid``, ``trace_tlast``, ``trace_tready``, ``trace_rst_n``,
``trace_clk``, ``core_clk``, ``core_rst_n``, ``ring_clk``, ``ring_rst_n``,
``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``, ``ring_out_data``,
``scan_en``, ``scan_in`` and ``scan_out``, every bus from bit 0 up.

10.3 Power grid
---------------

The static drop budget is 2% of the supply, of which the slice takes 0.5%
and the top 1.5%. The grid of each level is listed below. The straps of the
two rails on a layer stand side by side at the spacing given.

======================  ========================================  ========================================
Layer                   Slice                                     Top
======================  ========================================  ========================================
M1, M2                  follow-pin rails                          follow-pin rails
M5                      0.12 um, each rail every 2.7 um,          0.12 um, each rail every 5.4 um,
                        0.192 um apart                            0.192 um apart
M5 on register files    0.12 um, each rail every 0.54 um          0.12 um, each rail every 0.54 um
M6                      0.288 um, each rail every 5.4 um,         0.288 um, each rail every 5.4 um,
                        0.384 um apart                            2.7 um apart
M7                      none                                      via stacks only
M8, M9                  none                                      1.6 um, each rail every 20 um,
                                                                  10 um apart
supply pins             the M6 straps, 20 of each rail            every M9 shape
======================  ========================================  ========================================

The slice's supply pins run the core's whole width. The register files' own
M5 straps join their M4 rails to the M6 straps above, and the core grid
reaches each macro's edge with no halo. The top leaves M7 to the signals that
cross the slices and to the clock trunk. It has a bump of each rail every
40 um, the VSS bumps shifted by half a pitch both ways, and each bump feeds
the M9 strap of its rail beneath it at three points 4 um apart.

A via stack stands on the middle of every M6 supply pin of each slice and
climbs to an M9 landing of 1.776 by 1.592 um, which is a supply pin of the
top. The slice's pins come in pairs, VDD 0.384 um above VSS, so the two
landings of a pair stand on either side, 0.2 um apart, each 0.704 um off its
pin. Three M7 bars 0.616 um apart carry each pin to one M8 pad of the
landing's size. The drain buffer's register files get the same stack on every
M6 strap over their middle. Where an M9 strap crosses an M6 strap or a slice
pin of its rail, two M7 bars and an M8 pad 0.8 um tall join them, unless the
pad would come near an M8 strap or the other rail's M9, and the mesh is cut
back 1.1 um around each column of landings.

One slice pin's path from the top's supply pin to the pin's middle is given
below, with M6 at 0.380 and M7 to M9 at 0.401 ohm a square, V6 and V7 at 8.2
and V8 at 6.3 ohm a cut (run ir-top-3).

=========================================  ==============================  ==========
Part                                       Size                            Ohm
=========================================  ==============================  ==========
V6 under one bar                           28 cuts (7 by 4)                0.293
M7 bar, pin to landing's middle            0.544 um wide, 0.704 um long    0.519
V7 under one bar                           140 cuts (7 by 20)              0.059
Middle bar in all                                                          0.871
M6 to a side bar, and M8 back              0.616 um each way               0.813, 0.155
Side bar in all                                                            1.839
Three bars in parallel                                                     0.447
V8 to the landing                          255 cuts (17 by 15)             0.025
Pin to landing                                                             0.472
=========================================  ==============================  ==========

A slice at 149.0 mW and 0.7 V draws 213 mA a rail. Twenty paths of 0.472 ohm
in parallel give 0.024 ohm, so 5.0 mV or 0.72% of the supply, within the
top's 1.5% (10.5 mV). The mesh's own stacks on the same pins lie in parallel
and bring the drop at the slices down to 0.55% (run ir-top-3).

The static drop of each level is listed below. It rests on the register
files' typical-only power and is an estimate.

==========================================  ======================  ======  ==========
Figure                                      Value                   Limit   Run
==========================================  ======================  ======  ==========
slice, worst rail                           0.37%                   0.5%    signoff-12
top, VDD and VSS                            1.48% and 0.66%         1.5%    signoff-12
top, at the slices' pins                    0.55% (3.2 to 3.9 mV)           ir-top-3
top, at the drain buffer's register files   0.31% and 0.32%                 ir-top-3
==========================================  ======================  ======  ==========

The top's worst drop, 9.65 mV on VDD, lies at a clock buffer of the drain
buffer's macro clocks between the two columns of register files (run
signoff-4). Current density in the grid was not checked (run ir-top-3).

10.4 Clock trees
----------------

The slice's ``core_clk`` enters on M5 at the middle of the north edge. A root
buffer under the pin drives the middle of the core, from which an H-tree
halves the core across its longer side six times, to 64 taps, on M5 and M6.
Each tap drives leaf buffers, each over at most 32 registers, and copies of
the clock gates, each over at most 16 registers, so that gated and free
registers lie at the same depth. A tap with more than 12 such loads drives
them through buffers of its own. The register files' clock pins are taken
off the clocks before the tree is built and hang on the register tree, each
through a buffer at the macro, or beside the nearest leaf buffer where that
lies over 15 um away. After the tree, a tap whose registers' mean arrival
lies more than 12.5 ps before the mean over all registers gets a buffer ahead
of it, in at most two rounds, because the registers at the ports must lie
within 37 ps of that mean. The intake's valid and drop registers, which take
the OR of the 32 mask pins from the whole south edge, are clocked through a
``BUFx2_ASAP7_75t_L`` of their own beside them. It moves their clock about
35 ps later at SS, past the mean that the observation port's budget counts
from, and the paths from them keep 37 ps of setup slack (run route-5). They
are then the port registers farthest from the mean, and the port skew is
21.0 ps at SS (run signoff-12).

The top's clock pins are on M6 at the west edge. The core clock's trunk runs
from a root beside its pin to the spine's west end and along the spine,
through a repeater halfway, to the middle between the slices' clock pins.
There it splits to one tap over each pair of slice clock pins, to an H-tree of
the spine's registers with 16 taps, and back west through a relay to the west
column, whose two halves end in four taps. Below the register taps the tree is
built as in the slice, and a register file's write clock takes its buffer at
the macro unless the nearest leaf buffer lies over 60 um away. After the tree,
the heads of the spine and column branches take a buffer a round, in at most
24 rounds, while the mean arrival of their registers lies more than 12.5 ps
before the aim. The aim is the slices' insertion delay, read from the slice's
slow view under a late derate of 1.10, less 35 ps. The observation inputs,
which run from the top's pins straight into the slices, then keep their
budget.

The trace clock is distributed in the west column from a root beside its pin
to two halves, each at the middle of half of the domain's registers by
height, gated registers included. Each half drives two taps, one at the
middle of each quarter of those registers, and a tap at the middle of the
south or north four register files, whose read clocks each take a buffer at
the macro. ``ring_clk`` is built by the tree builder from its pin at both
levels, with the slices' ring clock pins among its sinks at the top. In the
slice the builder's root drives the leaf buffers itself, so the root stands
at their middle and the wire from the pin to it is the ring clock's trunk.

The trunks keep to two layers at each level, and at least 95% of each
trunk's wire must lie on them. The trunk layers and the shares as built
(run signoff-5) are listed below.

=========  =============  ============  ============  ================================
Level      Clock          Trunk layers  Share         Trunk buffer
=========  =============  ============  ============  ================================
mtu_slice  ``core_clk``   M5, M6        98.8%         ``BUFx12f_ASAP7_75t_L``
mtu_slice  ``ring_clk``   M5, M6        95.8%         built by the tree builder
mtu_top    ``core_clk``   M6, M7        97.1%         ``BUFx24_ASAP7_75t_L``
mtu_top    ``trace_clk``  M6, M7        99.4%         ``BUFx24_ASAP7_75t_L``
mtu_top    ``ring_clk``   M6, M7        99.3%         built by the tree builder
=========  =============  ============  ============  ================================

The leaf buffers are ``BUFx12f_ASAP7_75t_L`` and the gate copies
``ICGx4_ASAP7_75t_L`` at both levels. The tree's buffers stand with their
middles between an M5 strap of each rail, because the thin rails from a clock
buffer to the nearest strap dropped the most supply in the slice. The clock
slew at TT is 30.1 ps in the slice and 38.8 ps at the top (run signoff-12), and
no clock pin of either level exceeds 70 ps at SS in the flow's own report (run
route-3).

10.5 Spare cells
----------------

Each level carries islands of spare cells, so that a logic fix found late
can be made in the metal layers alone. The mix is what a typical late fix in
this block needs: a saturation or compare on a counter, a gated enable, a
changed select or one more state bit. Every spare is RVT, and the flip-flops
are ``SDFHx1_ASAP7_75t_R``, the cell that most of the design's registers use.
The library has no 2:1 multiplexer, so an ``AO22x1`` with one of the
inverters forms one. The spares of an island are listed below.

=======================  ==============  =============  =============
Cell                     Area (um2)      Slice island   Top island
=======================  ==============  =============  =============
``SDFHx1_ASAP7_75t_R``   0.3645          2              2
``NAND2x1_ASAP7_75t_R``  0.0875          2              1
``NOR2x1_ASAP7_75t_R``   0.0875          2              1
``INVx1_ASAP7_75t_R``    0.0437          2              2
``AOI21x1_ASAP7_75t_R``  0.1166          1              1
``OAI21x1_ASAP7_75t_R``  0.1166          1              1
``AOI22x1_ASAP7_75t_R``  0.1458          1              0
``OAI22x1_ASAP7_75t_R``  0.1458          1              0
``XOR2x2_ASAP7_75t_R``   0.1604          1              1
``XNOR2x2_ASAP7_75t_R``  0.1604          1              1
``AO22x1_ASAP7_75t_R``   0.1312          1              1
``BUFx2_ASAP7_75t_R``    0.0729          2              1
Spares                                   17             12
Tie cells                0.0437          3              2
Island area (um2)                        2.420          1.837
=======================  ==============  =============  =============

Every register and logic gate of a level (buffers, inverters and clock
cells aside) must lie within 30 um of an island, measured in x plus y, and
the spares with their tie cells may take at most 2% of the level's other
standard-cell area. The islands' sites lie on a staggered grid: rows a pitch
Py apart, sites a pitch Px apart along a row, and every other row shifted
by Px/2. On open rows no point is farther than (Px/2 + Py)/2 from a site. A
site inside a block or register file moves out to the block's edge plus a
4 um halo, and a site with no register or logic gate within 30 um keeps no
island, which at the top leaves the islands in the west column, the spine
and the channel north of slice 2, where the placer puts some of the
observation gates. The grid's offset was chosen so that at global placement
no register or logic gate lies more than 26 um from an island, which leaves
4 um for the moves of legalization, the tree and repair. The figures of
each level are listed below.

===================================  ==============  ==============
Figure                               mtu_slice       mtu_top
===================================  ==============  ==============
Px by Py (um)                        42 by 24        58 by 20
Offset from the core's corner (um)   31.5, 0         0, 15
Farthest point on open rows (um)     22.5            24.5
Islands                              30              44
Islands on grid sites                15              18
Islands pulled onto the core's edge  10              9
Islands moved out of a block         5               17
Farthest gate at global placement    23.7 um         24.5 um
Farthest gate in the final layout    23.9 um         24.6 um
Spares and tie cells                 510 and 90      528 and 88
Spare area (um2)                     72.6            80.8
Other standard cells (um2)           13,106          5,422
Share                                0.55%           1.49%
===================================  ==============  ==============

The top's islands stand 17 in the west column, 22 in the spine and 5 in the
channel north of slice 2. It has 44 islands for two fifths of the slice's
cell area, because its logic is spread along the 449 um spine and the 65 um
west column, so its islands hold 12 spares to stay within 2%. The slice's
mix over those islands would take 1.96%, and 2.19% over the 49 islands that
an earlier placement gave, which leaves no room for a change in placement.
The figures are those of run signoff-12, from the spare stage's report and
from the floorplan check of the final layouts. The island count depends on
where global placement puts the logic, so a change ahead of placement can
change it, and the floorplan check then fails until this plan is brought up
to date.

Every spare input is tied low through ``TIELOx1_ASAP7_75t_R`` cells, at most
16 inputs to a tie cell, and every spare output is left open. The spares
are placed by the layout flow after global placement, ahead of repair, and
are legalized with the rest. A spare is named ``spare_ISLAND_KIND_N`` (for
example ``spare_12_NAND2x1_1``) and its island's tie cells
``spare_ISLAND_TIE_N``. The logic spares and the tie cells are marked
dont_touch. The spare flip-flops are not, because a dont_touch flip-flop
stops the clock tree builder. Spare flip-flops are left out of the scan
chains, with their scan inputs tied low like the rest. Their clock pins are
tied too, so timing lists them as unclocked and their inputs as
unconstrained, and the flat timing check leaves out those pins of cells
named as spares and no others.

11. Timing
==========

Sign-off uses the kit's SS, TT and FF corners with 5% OCV, early and late, on
cells and nets. The grade script adds the end-of-life aging derate at SS,
making the late derate 1.10 on data and clock paths there. The register
files, which have a typical view only, take 10% instead of 5%, and 15% late
at SS. Uncertainty is 3% of the period for setup and 10 ps for hold in every
mode. Maximum transition is 70 ps on clock nets and 160 ps on data nets at
every corner.

At most 32% of the instances of each level are SLVT cells. As built, 4.0% of
the slice's and 5.9% of the top's are (run signoff-12).

Long paths are cut in the RTL, not by exceptions. Every crossing and every
raw reset input has a ``set_max_delay`` of 0.74 ns with its hold check
removed. No multicycle or false path is used inside one clock.

At the top, the raw resets are bounded at each slice's pin by 0.74 ns less
an allowance for the slice's insertion delay: 0.42 ns for ``core_rst_n`` and
0.56 ns for ``ring_rst_n``. The slice's timing view checks its reset pin
against its own clock pin, so the check already credits the slice's
insertion delay, which a bound that ignores clock latency must not count.
Each allowance is the largest rising-edge insertion delay of that clock in
the slice's slow view, plus the slow corner's late derate of 10% on the
slice's own path and setup, which the view gives at nominal delay, rounded
up to 20 ps. With the view of run signoff-12 that is 303.6 + 13.7 ps for
``core_clk`` (320 ps allowed) and 111.8 + 12.0 ps for ``ring_clk`` (180 ps
allowed). The check ``reset-bounds`` holds the allowances to the view, and
flat timing holds the whole path from the unit's pin to each synchronizer
to 0.74 ns.

The sign-off slacks of each level are listed below, in ps, from run
signoff-12, the release run of release 1.2. The figures rest on the register
files' typical-only models and are estimates.

=============================  ==========================  ==========================
Figure                         mtu_slice                   mtu_top
=============================  ==========================  ==========================
setup, func, SS / TT / FF      +1.8 / +90.9 / +116.6       +20.9 / +129.2 / +163.3
hold, func, SS / TT / FF       +4.9 / +10.8 / +6.8         +10.7 / +17.9 / +10.0
setup, shift, SS               +133.7                      +107.5
=============================  ==========================  ==========================

The flat timing of the top, with the slices' netlists and parasitics, is
listed below in ps (run signoff-12). It rests on the same models and is an
estimate.

==========  ======  ==========  =========
Mode        Corner  Setup       Hold
==========  ======  ==========  =========
func        SS      +24.6       +20.2
func        FF      +162.7      +6.8
shift       SS      +107.1      +20.2
shift       FF      +435.6      +6.8
==========  ======  ==========  =========

12. Sizes
=========

The sizing parameter L, the lanes classified per cycle, was first built at L =
32. That slice held 66,046 logic cells after synthesis (run synth-1) and
84,963 placed instances (run place-2) against the estimate of 68,000
instances. The same slice at L = 16 held 61,711 logic cells and 78,831 placed
instances (run place-2), so L = 16 brings the slice nearest the estimate and
was chosen. Halving the lanes removed 7% of the slice's logic cells and not
the third that was planned, because the intake, the base select, the
31-position compaction output, the delta coder, the record buffer, the packer
and the chunk queue keep their size. The slice estimate is therefore corrected
to about 80,000 placed instances before the clock tree.

The size of each level as built is listed below.

=================================  ==========================  ==================================
Figure                             mtu_slice                   mtu_top
=================================  ==========================  ==================================
cells after synthesis              63,077 (run signoff-12)     18,704, slices not counted
                                                               (run signoff-12)
instances after placement          79,657 (run signoff-12)     41,034, slices not counted
                                                               (run signoff-12)
placed cells at sign-off           83,178 (run signoff-12),    44,352, slices not counted, 616
                                   600 spare and tie cells     spare and tie cells (run signoff-12)
utilization at sign-off            66.8% (run signoff-12)       72.3% (run signoff-12)
=================================  ==========================  ==================================

The outline of each level is listed below, from run signoff-12. The die
keeps a margin of 1.08 um around the core on every side.

==========  ====================  ====================  =============  =============
Level       Die (um)              Core (um)             Die (um2)      Goal (um2)
==========  ====================  ====================  =============  =============
mtu_slice   216.972 x 109.080     214.812 x 106.920     23,667         at most 23,700
mtu_top     515.376 x 278.640     513.216 x 276.480     143,604        at most 143,700
==========  ====================  ====================  =============  =============

The slice's core is sized at the floorplan for a starting utilization of
58%. Its area is the synthesized cells after the scan swap, the macros and
an estimate of the taps, divided by 0.58. Its width is the square root of
twice that area, rounded to the 54 nm site, and its height is the nearest
count of 0.27 um rows that is 4 modulo 8, which keeps the M4 pins of the
mirrored slices on the top's M4 tracks. That gives 3,978 sites by 396 rows,
with the height 0.498 of the width. The starting utilization was measured at
0.5840 against a target of 0.58 +- 0.01 (run signoff-12). The top's outline
follows from the slices and the channels as in section 10.2, and its
utilization is a result.

The power of each level on the workload at TT is listed below (run
signoff-12). It rests on the register files' typical-only models and is an
estimate.

==========  ==========  ==============================================
Level       Power (mW)  Of which
==========  ==========  ==============================================
mtu_slice   149.5       87.3 in the eight register files
mtu_top     698.5       149.5 in each slice, 100.6 in the top's own cells
                        and the drain buffer
==========  ==========  ==============================================

The RTL is frozen at the commit that makes the ring bridge's access once for
each request (b43c01b). A later change of the RTL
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
