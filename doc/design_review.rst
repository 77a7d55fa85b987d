===============================================
Pumlumon-MTU design review record
===============================================

1. Findings
===========

The plan was reviewed before design work against concrete cases worked
through by hand. The table below keeps each fault that was shown, its
severity, the fix that the specification now carries, and the testbench run
or flow run that covers it. Testbench runs are named as ``level:run``.

======  ========  =============================================================  ====================================================  ===============================================
Id      Severity  Failing case                                                   Fix                                                   Covered by
======  ========  =============================================================  ====================================================  ===============================================
R1      serious   A tagged full chunk is 267 bits. After 23 full chunks the      Word header with restart, close and first-tag         ``mtu_top:full_chunks``
                  root's leftover is 253 bits, and 253 + 267 exceeds 512, so     position, 246-bit payload, and a 512-bit funnel
                  the tree stops.                                                that holds the largest leftover plus a tagged
                                                                                 chunk (specification section 5.1).
R2      serious   A trace reset discards words in mid-chunk, and a slice keeps   A trace reset restarts the core side. Slices, tree    ``mtu_top:trace_reset``, ``mtu_top:core_reset``
                  a base that the decoder never saw, so later deltas decode      and funnel are emptied, and the next word carries
                  wrongly.                                                       the restart flag (section 5.5).
R3      serious   A ring reset between a header flit and its data flit leaves    Every transaction is one 64-bit flit (section 6.1).   ``mtu_slice:ring_reset``, ``mtu_top:ring_reset``
                  the ring one flit out of step.
R4      serious   A response split into two flits is interleaved with another    Single-flit transactions fill one idle slot each.     ``mtu_top:ring_nodes``
                  unit's request.
R5      serious   A ring access to a core register during a long core reset      The node answers at once with status 1 while the      ``mtu_slice:ring_access``, ``mtu_top:ring_nodes``
                  blocks or lands in reset.                                      target's synchronized reset is active.
R6      serious   A raw record blocks admission of the short records behind it   Record buffer of eight entries with one raw slot,     ``mtu_slice:raw_burst``
                  while the chunk queue is empty.                                and admission on reserved entries (section 4.3).
R7      serious   Misaligned or out-of-order lanes give a bitmap that decodes    Bitmap form only for aligned offsets that rise in     ``mtu_slice:forms``
                  to addresses that were never accessed.                         lane order (section 2.2).
R8      serious   A packet closed by flush has no mark on which                  Close flag in the word header, and ``trace_tlast``    ``mtu_top:flush_tlast``
                  ``trace_tlast`` can rise.                                      on every close word.
R9      serious   The stage registers carry 1,536 lane bits each, about 6,000    Size table rebuilt from the stage registers, and      runs synth-1, place-1 and place-2
                  flops more than first planned.                                 the sizing parameter set from the first synthesis
                                                                                 and placement (L = 16, specification section 12).
R10     serious   58% utilization applied to the final area gives 48% at the     The 58% is measured at the floorplan on the           floorplan check in CI
                  floorplan.                                                     synthesized cells after the scan swap, with taps
                                                                                 and macros.
R11     serious   A 0.12 mm2 top with single feed points reads about 1.8% of     Drop shared 0.5% to the slice and 1.5% to the top,    static IR drop at both levels, run
                  drop against a share of 1.2%.                                  top fed through a via stack under each slice pin      signoff-4
                                                                                 and register-file strap, with an M9 landing above
R12     minor     The forward select and the 48-bit subtraction behind the       The selected value is registered in D2 and the        placed timing of the slice
                  register file's clock-to-output take about 737 ps.             subtraction is made in D3.
R13     minor     ``trace_tvalid`` stays high for two or three cycles into a     ``trace_rst_n`` resets the port's flops at the        ``mtu_top:trace_reset``
                  trace reset.                                                   first edge at which it is low.
======  ========  =============================================================  ====================================================  ===============================================

2. Second review
================

A second reading of the plan raised the cases below. Each held for the plan
and is fixed in the specification.

======  ========  =============================================================  ====================================================  ===============================================
Id      Severity  Failing case                                                   Fix                                                   Covered by
======  ========  =============================================================  ====================================================  ===============================================
S1      serious   A restart empties only the buffer, packer and queue. A record  The restart empties D1 to D4, the record buffer,      ``mtu_slice:restart``, ``mtu_top:trace_reset``
                  in D4 coded against a discarded record is delivered after      the packer, the queue, the link registers and both
                  the restart flag, and old chunks in the leaf nodes follow      leaf nodes, admits nothing while it lasts, and ends
                  the flag.                                                      only when all of them are empty (sections 4.5, 5.5).
S2      serious   A second unit on the outer ring takes the first unit's         Response bit in the flit. Hubs and nodes take only    ``mtu_top:ring_nodes``
                  response, whose unit hop count is 0, as a request.             requests and pass responses unchanged.
S3      serious   Admission counts free chunk-queue space, so a raw record is    Admission counts the record buffer's entries alone    ``mtu_slice:raw_burst``,
                  admitted when the record buffer cannot hold it.                (section 4.3).                                        ``mtu_slice:backpressure``
S4      serious   A one-cycle core reset between two trace edges clears only     Each side leaves reset in a flush state and holds     ``mtu_top:short_reset``
                  the write pointer, and stale words are sent.                   its pointer at zero until a four-phase handshake
                                                                                 with the other side completes (section 5.2).
======  ========  =============================================================  ====================================================  ===============================================

3. Changes after the review
===========================

The table write moved from D2 to D3, so that the stride written back can come
from the registered forward select. A record therefore compares its warp in
D1 against the records in both D2 and D3, which are the records whose writes
land at or after its own read. The case worked through is a warp with records
in three consecutive cycles: the third reads while the second's write has not
landed and the first's write lands at the same edge as its read, and it takes
the second's values by forwarding. The slice testbench run
``mtu_slice:back_to_back`` covers it at the distances that the intake allows.

The sizing parameter L was set to 16 after the first synthesis and placement
(specification section 12). An instruction now occupies the classifier for
two cycles, and an instruction offered in the cycle after a taken one is
dropped and counted in ``intake_drops``. Records of one warp therefore reach
D1 at least two cycles apart, and the record two ahead, in D3, is then the
one that forwards. The counters' balance gains the intake drops, and the
testbenches account for them.

The top's placement after the first routing showed two long paths at the
slow corner. The synchronized core reset ran from the west column to the
four chunk links at the slices' edges, 158.6 ps short of the period, and the
root's funnel shifter, from the entry register through 512 bits of an 8-bit
shift into the align register, was 40.3 ps short. The core reset now reaches
each of the top's units through a register of its own beside the unit, so
that the top's units leave reset together one cycle later than before
(specification section 7), and the shifter is split between the align stage
(steps of 16 bits) and the funnel's input (0 to 15 bits), which changes no
cycle at the ports. With both changes the top's worst slack after placement
was +55.9 ps (run place-top-3). The top testbench passed unchanged, and its
reset runs cover the later release.

4. Surviving mutants
====================

The mutant runs of the sign-off command leave the survivors below. Each was
read against the RTL, and a test was sought for it. A stride record with one
lane whose offset alone is too wide for the stride field was missing from
both testbenches, and the ``full_chunks`` run of the top and the ``forms``
run of the slice now sweep that lane over every slot. The others stay, for
the reasons given.

======  ======  ===============================================  ===================================================
Level   Id      Mutant                                           Reason it stays
======  ======  ===============================================  ===================================================
top     12      bit 1 of the record buffer's head length held    every record length is 2 more than a multiple of 8,
                at 1                                             so bit 1 is always 1 where the length is used
top     99      the packer's ``!shifted_full`` held at 0         differs only for a piece of 0 bits, which no record
                                                                 or raw tail has
top     92      the restart counter's increment condition held   the restart may end up to three cycles later, which
                at 0                                             the specification allows, since it bounds the
                                                                 restart's length only from below (section 5.5);
                                                                 no check written from it can see the difference
slice   90      a table bank's read enable held at 1             the extra reads fall only in cycles whose D2 stage
                                                                 is empty, and their data is never used
slice   96      the ring bridge's error load condition inverted  the error depends only on held request bits that do
                                                                 not change until the answer, so both registers hold
                                                                 the same value when it is read
======  ======  ===============================================  ===================================================
