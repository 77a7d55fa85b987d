===============================================
Pumlumon-MTU interface behaviour
===============================================

1. Scope
========

This document gives what is seen at the ports and registers of ``mtu_top``
and ``mtu_slice`` in enough detail to verify the unit from them. Field
layouts, register maps and port lists are those of the specification
(sections 3, 5, 6 and 9), and are not repeated here. Every signal is sampled
at the rising edge of its own clock.

2. Observation port
===================

An instruction is presented in a core cycle in which ``obsN_valid`` is 1.
The port has no ready signal and never stalls. A presented instruction is
offered when its mask is not zero, the slice's ``enable`` bit is 1 and the
core domain is out of reset, and every offered instruction counts in
``seen``. An offered instruction is taken when no instruction was taken in
the cycle before, and otherwise counts in ``intake_drops``. The
values of ``obsN_mask``, ``obsN_warp``, ``obsN_op`` and ``obsN_addr`` are
read in the same cycle, and their values in any other cycle are ignored. The
address of an inactive lane is ignored.

Each taken instruction gives exactly one record or exactly one count in
``admission_drops``, so ``seen`` equals the records admitted plus
``intake_drops`` plus ``admission_drops``. Records of one slice leave in the order in which their
instructions were taken.

3. Chunk link
=============

The chunk link joins each slice to the top in the core domain. A chunk
transfers in a cycle in which ``chunk_valid`` and ``chunk_ready`` are both 1.
While ``chunk_valid`` is 1 and ``chunk_ready`` is 0, ``chunk_data`` and
``chunk_bits`` hold their values. ``chunk_bits`` lies between 1 and 256, and
the bits of ``chunk_data`` above it are 0.

``chunk_restart`` is driven by the top. In each cycle in which it is 1 the
top drives ``chunk_ready`` to 0, so no chunk transfers. ``chunk_valid`` comes
from a slice flop and can still be 1 in the first of these cycles. It is 0
from the second cycle on and in the two cycles after ``chunk_restart`` falls.
A chunk that the slice presented when the restart began is discarded. The
first chunk after the restart starts with the header of a record.

4. Trace port
=============

The trace port follows AXI4-Stream with ``trace_tdata``, ``trace_tvalid``,
``trace_tlast`` and ``trace_tready``. A word transfers in a trace cycle in
which ``trace_tvalid`` and ``trace_tready`` are both 1. Once ``trace_tvalid``
is 1, it stays 1 and ``trace_tdata`` and ``trace_tlast`` hold their values
until the word transfers, except through a trace reset. ``trace_tvalid`` is 0
from the first ``trace_clk`` edge at which ``trace_rst_n`` is 0 until the
reset ends.

The stream is a sequence of words in the format of section 5.1 of the
specification. A decoder starts at any word whose restart flag is 1, or at the
first tag of any word, and rebuilds the four chunk streams from the tags.

5. Configuration ring
=====================

The ring ports of both levels are valid-only. A flit is taken in each ring
cycle in which ``ring_in_valid`` is 1, and ``ring_out_valid`` and
``ring_out_data`` come from flops. A flit passing through a node takes one
ring cycle in a slice node and one in the hub. The response to a request is a
copy of the request with the response bit set, the status and, for a read,
the data filled in. The unit hop count of a response is the value that it had
when the hub took the request.

6. Meeting cases
================

The cases below are those in which two requests can meet on one address or
resource. Each row gives the outcome, or says that the order is free.

6.1 Observation and slice pipeline
----------------------------------

The cases of the observation port and the slice pipeline are listed below.

==================================================  ==========================================================================
Case                                                Outcome
==================================================  ==========================================================================
Instructions in consecutive cycles                  The first is taken and the second is dropped at the intake, whatever their
                                                    warps. A third in the cycle after is taken.
``enable`` cleared with instructions in flight      An instruction presented in the core cycle in which the write is made is
                                                    judged against the old value. Instructions taken before go on to a record
                                                    or an admission drop and are counted as usual. Once ``enable`` is 0 no
                                                    instruction is offered, so none counts in ``seen`` or ``intake_drops``.
Records of one warp two cycles apart                The second codes against the first. The same holds at any distance, so
                                                    every record codes against the last admitted record of its warp.
Table read and write of one row in one cycle        The read result is not used. The reading record takes the writing record's
                                                    values by forwarding, so the outcome is as if the write came first.
Dropped record after an admitted one of its warp    The dropped record leaves the table unchanged, and the next record of the
                                                    warp codes against the admitted one.
Admission and an entry release in one cycle         Admission reads the count of reserved entries from before the release.
                                                    With eight reserved the record is dropped, although an entry leaves the
                                                    record buffer in that cycle.
Raw record and the raw slot's release in one cycle  The raw record is dropped. The slot counts as reserved until the end of
                                                    the cycle in which the packer takes the last piece of its record.
Chunk flush and a record reaching the packer        A record that enters the packer in the cycle of the close is left out of
                                                    the chunk and starts the next one. A record that entered earlier holds the
                                                    close back and joins the chunk. With the record buffer empty, a record
                                                    whose instruction is sampled at most ``flush_cycles`` + 1 core cycles
                                                    after that of the chunk's last record joins the chunk, and a later one
                                                    starts the next. A raw last record of k pieces of up to 256 bits raises
                                                    the limit to ``flush_cycles`` + k.
Chunk flush while the chunk queue is full           The close waits until the chunk closed before it has entered the queue. A
                                                    record that reaches the packer meanwhile joins the open chunk, and the
                                                    flush time starts again after it.
==================================================  ==========================================================================

6.2 Chunk link and packing tree
-------------------------------

The cases of the chunk link and the packing tree are listed below.

==================================================  ==========================================================================
Case                                                Outcome
==================================================  ==========================================================================
Restart and a chunk transfer in one cycle           No chunk transfers while ``chunk_restart`` is 1. A chunk transferred in
                                                    the cycle before the restart may or may not reach the trace port.
Chunks from both slices of a leaf                   The leaf takes whole chunks alternately. A tie goes to the slice not taken
                                                    last, and the first tie after a reset or a restart goes to slice 2 at leaf
                                                    A and to slice 3 at leaf B.
Chunks from both leaves                             The root grants the leaves alternately in the same way, and the first tie
                                                    after a reset or a restart goes to leaf B.
Word flush and a chunk in the root's align stage    The chunk joins the open word and the flush time starts again, because a
                                                    close needs an empty align stage. A chunk in the entry register waits and
                                                    goes into the next word. With the tree empty and the slices' flush times
                                                    equal, a chunk closed by flush joins the open word when the instruction of
                                                    its last record is sampled at most ``root_flush_cycles`` + 2 core cycles
                                                    after that of the word's last chunk.
Word flush while the drain buffer is full           The close waits for space. A chunk that reaches the align stage meanwhile
                                                    joins the open word instead, and the flush time starts again.
Restart flag and close in one word                  Both flags are set.
==================================================  ==========================================================================

6.3 Drain buffer and trace port
-------------------------------

The cases of the drain buffer, the pacer and the AXI4-Stream port are listed below.

==================================================  ==========================================================================
Case                                                Outcome
==================================================  ==========================================================================
Drain buffer full and a word read in one cycle      The root writes no word in that cycle. It writes again once the new read
                                                    pointer has passed its synchronizer into the core domain.
Drain buffer empty and a word written in one cycle  The trace side sees no word in that cycle. The word can leave once the new
                                                    write pointer has passed its synchronizer into the trace domain.
Pacing and ``trace_tready`` together                A word is read from the drain buffer only when the bucket holds a whole
                                                    word, and the bucket is charged at that read, not when the word transfers.
                                                    While ``trace_tready`` is 0 the port and its read stage hold up to three
                                                    charged words, and the bucket fills no further than its depth.
Bucket charge and gain in one cycle                 Both apply before the bucket is limited to its depth, so a full bucket
                                                    that sends a word keeps its depth less one word plus ``pace_rate``.
``pace_burst`` written below the bucket's content   The bucket is cut to the new depth at the next trace edge.
``pace_rate`` written to or from 0                  While ``pace_rate`` is 0 the bucket is held full, so pacing that is turned
                                                    on starts with a burst of ``pace_burst`` words.
``packet_words`` written within a packet            The new value is compared with the place in the current packet, counted
                                                    from 1, of the next word that enters the port from the drain buffer's read
                                                    stage, and a value at or below that place ends the packet at that word.
                                                    The presented word and the one in the skid register keep their
                                                    ``trace_tlast``. While ``packet_words`` is 0 the count still runs from the
                                                    last word with ``trace_tlast`` and wraps after 65,536 words, so the first
                                                    packet after a nonzero value is written can be short.
Restart or core reset and the packet count          The count goes on, so the word with the restart flag can fall inside a
                                                    packet. Only a trace reset starts the count again.
==================================================  ==========================================================================

6.4 Configuration ring and registers
------------------------------------

The cases of the configuration ring and the registers are listed below.

==================================================  ==========================================================================
Case                                                Outcome
==================================================  ==========================================================================
Response insertion and a passing flit               A passing flit has priority. The node's response waits for the next idle
                                                    slot on its output.
Request for another unit                            Passed on with its unit hop count decremented.
Response of another unit                            Passed on unchanged, whatever its hop counts.
Request that no node takes                          Answered by the hub with status 2.
Request reaching a node that holds a flit           The request is dropped. It is neither passed on nor answered, and its slot
                                                    can carry the held response. The hub holds every request of its unit until
                                                    the response leaves, so there a second request is dropped whichever node
                                                    it is for.
Write and a later read of one register              The read returns the value as stored (a ``pace_burst`` of 0 reads as 1). A
                                                    write is answered only after it has been made in the target domain.
Write to a counter                                  Answered with status 2. The counter is unchanged and keeps counting.
Counter read and counter increment in one cycle     The read returns the value before or after the increment. Either order is
                                                    allowed.
Counter read as it wraps                            A counter goes from 0xFFFFFFFF to 0 with no flag, and a read at that point
                                                    returns either value.
Register write and its use in one cycle             The new value takes effect from the next cycle of the register's own
                                                    domain.
Flush time written while a chunk or word waits      ``flush_cycles`` and ``root_flush_cycles`` are compared with the idle time
                                                    already counted, which stops at 65,535 cycles. A time at or below it
                                                    closes the chunk or word as if the time had just run out. A time of 0
                                                    stops the close, which can still happen in the first cycle after the
                                                    write.
Unused index or counter write during a reset        Answered with status 1 while the target domain is in reset. Every unused
                                                    index belongs to the core domain, at both levels.
==================================================  ==========================================================================

6.5 Resets and restarts
-----------------------

The cases of the resets and the restart are listed below.

==================================================  ==========================================================================
Case                                                Outcome
==================================================  ==========================================================================
Restart and a record in D1 to D4                    The record is discarded. If it was admitted it counts in ``admitted`` and
                                                    is missing from the stream. A record that reaches D1 while
                                                    ``chunk_restart`` is 1, or in the cycle after it falls, counts in
                                                    ``admission_drops``.
Restart and a record in stages B, P or Q            The record is discarded with the chunks that hold it. A part of it that
                                                    has already left on the trace port is dropped by the decoder at the
                                                    restart flag.
Restart and an offered instruction                  The intake and the classifier keep running, so the instruction is taken or
                                                    dropped at the intake as usual and counts in ``seen``.
Restart and a table write in one cycle              The clear of the valid bits wins, so the first record of every warp after
                                                    the restart codes against base 0 and stride 0.
Second trace reset during a restart                 If the core side has already seen the first flush request fall, the
                                                    restart starts again, counts once more in ``restarts`` and lasts at least
                                                    four core cycles from the new start. Otherwise the second reset merges
                                                    into the first restart.
Core reset ending during a trace flush request      The core side answers the request with a restart just after its own reset,
                                                    and ``restarts`` counts it. This is the case at power-up, and records that
                                                    reach D1 during this restart count in ``admission_drops`` as for any
                                                    other.
Core reset and an offered instruction               The instruction is ignored. The first instruction taken after the reset
                                                    codes its base against 0.
Core reset and words in the drain buffer            Words that the trace side reads before the flush request reaches it still
                                                    leave, ahead of the word with the restart flag. The others are discarded.
Core reset and words in the trace port              The port keeps the words in its output and skid registers and presents
                                                    them until they transfer, however long ``trace_tready`` stays 0. The word
                                                    in the read stage enters the skid register if it is free, and is otherwise
                                                    discarded.
Trace reset and a presented word                    ``trace_tvalid`` falls at the first reset edge, and the word is lost.
Ring access to a domain in reset                    The response has status 1 and the register is unchanged. The access is
                                                    answered without a handshake.
Ring access as its target domain enters reset       The access completes before the reset, completes after it against the
                                                    reset values, or is answered with status 1. An access made before the
                                                    reset is not made again after it, and a read answered with status 0 then
                                                    returns the value read before the reset. A write answered with status 1
                                                    may or may not have taken effect, and can be repeated, because writes are
                                                    idempotent.
Ring reset with an access in progress               The transaction is dropped without a response. If the bridge had raised
                                                    its request and the target domain stays out of reset, the access is still
                                                    made once there, so a write can take effect. A new access waits until the
                                                    target side has dropped its acknowledge of the old one. Flits on the ring
                                                    are lost, and a flit that comes back on the local loop to a hub that no
                                                    longer holds its request is discarded.
==================================================  ==========================================================================

7. Throughput
=============

Each slice classifies 16 lanes in every core cycle, which is one
instruction every two cycles. The records that the top
can carry are limited by the root, which writes at most one word per core
cycle, and by the trace port, which takes at most one word per trace cycle. A
raw record takes up to seven core cycles of the slice's packer, and at most
one raw record waits in the record buffer. When the output path is slower
than the offered traffic the records beyond it are dropped at admission and
counted.
