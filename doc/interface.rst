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
slice drives ``chunk_valid`` to 0, and the top drives ``chunk_ready`` to 0, so
no chunk transfers. A chunk that the slice presented when the restart began
is discarded. The first chunk after the restart starts with the header of a
record.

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

=============================================  ========================================================================
Case                                           Outcome
=============================================  ========================================================================
Instructions in consecutive cycles             The first is taken and the second is dropped at the intake, whatever
                                               their warps. A third in the cycle after is taken.
Records of one warp two cycles apart           The second codes against the first. The same holds at any distance,
                                               so every record codes against the last admitted record of its warp.
Table read and write of one row in one cycle   The read result is not used. The reading record takes the writing
                                               record's values by forwarding, so the outcome is as if the write came
                                               first.
Admitted record followed by a dropped record   The dropped record leaves the table unchanged, and the next record of
of one warp                                    the warp codes against the admitted one.
Drain buffer full and a word read in one       The root writes no word in that cycle. It writes again once the new
cycle                                          read pointer has passed its synchronizer into the core domain.
Drain buffer empty and a word written in one   The trace side sees no word in that cycle. The word can leave once the
cycle                                          new write pointer has passed its synchronizer into the trace domain.
Restart and a chunk transfer in one cycle      No chunk transfers while ``chunk_restart`` is 1. A chunk transferred in
                                               the cycle before the restart may or may not reach the trace port.
Restart and a record in D1 to D4               The record is discarded. If it was admitted it counts in ``admitted``
                                               and is missing from the stream. A record that reaches D1 during the
                                               restart counts in ``admission_drops``.
Core reset and an offered instruction          The instruction is ignored. The first instruction taken after the
                                               reset codes its base against 0.
Trace reset and a presented word               ``trace_tvalid`` falls at the first reset edge, and the word is lost.
Core reset and a presented word                The word stays presented until it transfers.
Ring access to a domain in reset               The response has status 1 and the register is unchanged. The access
                                               is answered without a handshake.
Ring access meeting the start of a reset of    The access completes before the reset, completes after it against the
its target domain                              reset values, or is answered with status 1. A write answered with
                                               status 1 may or may not have taken effect, and can be repeated,
                                               because writes are idempotent.
Counter read and counter increment in one      The read returns the value before or after the increment. Either
cycle                                          order is allowed.
Register write and its use in one cycle        The new value takes effect from the next cycle of the register's own
                                               domain.
Pacing and ``trace_tready`` together           A word is presented only when the bucket holds a whole word, and the
                                               bucket is charged when the word is presented, not when it transfers.
                                               ``trace_tready`` low does not refill the bucket beyond its depth.
Response insertion and a passing flit          A passing flit has priority. The node's response waits for the next
                                               idle slot on its output.
Request for another unit                       Passed on with its unit hop count decremented.
Response of another unit                       Passed on unchanged, whatever its hop counts.
Request that no node takes                     Answered by the hub with status 2.
=============================================  ========================================================================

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
