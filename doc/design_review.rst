===============================================
Pumlumon-MTU design review record
===============================================

1. Findings
===========

The plan was reviewed before design work against concrete cases worked
through by hand. The table below keeps each fault that was shown, its
severity, the fix that the specification now carries, and the testbench run
or flow run that covers it. Testbench runs are named as ``level:run``, where
run is the value of the ``test`` plusarg that selects it in the level's
testbench. Every such run belongs to the level's bench check, which passed in
runs signoff-4 and signoff-5.

======  ========  =============================================================  ====================================================  ====================================================
Id      Severity  Failing case                                                   Fix                                                   Covered by
======  ========  =============================================================  ====================================================  ====================================================
R1      serious   A tagged full chunk is 267 bits. After 23 full chunks the      Word header with restart, close and first-tag         ``mtu_top:full_chunks``, which asks for 120 or more
                  root's leftover is 253 bits, and 253 + 267 exceeds 512, so     position, 246-bit payload, and a 512-bit funnel       first-tag positions but does not itself check a
                  the tree stops.                                                that holds the largest leftover plus a tagged         fill of 245 + 267 bits
                                                                                 chunk (specification section 5.1).
R2      serious   A trace reset discards words in mid-chunk, and a slice keeps   A trace reset restarts the core side. Slices, tree    ``mtu_top:trace_reset``, ``mtu_top:core_reset``
                  a base that the decoder never saw, so later deltas decode      and funnel are emptied, and the next word carries
                  wrongly.                                                       the restart flag (section 5.5).
R3      serious   A ring reset between a header flit and its data flit leaves    Every transaction is one 64-bit flit (section 6.1).   ``mtu_slice:ring_reset``, ``mtu_top:ring_reset``
                  the ring one flit out of step.
R4      serious   A response split into two flits is interleaved with another    Single-flit transactions fill one idle slot each.     ``mtu_slice:ring_access`` (a passing flit at every
                  unit's request.                                                                                                      distance behind a request, in the ring node that
                                                                                                                                       the hub also uses), ``mtu_top:ring_nodes``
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
R10     serious   58% utilization applied to the final area gives 48% at the     The 58% is measured at the floorplan on the           floorplan and utilization checks, in CI and in
                  floorplan.                                                     synthesized cells after the scan swap, with taps      runs signoff-4 and signoff-5
                                                                                 and macros.
R11     serious   A 0.12 mm2 top with single feed points reads about 1.8% of     Drop shared 0.5% to the slice and 1.5% to the top,    ir check of both levels, runs ir-top-3, signoff-4
                  drop against a share of 1.2%.                                  top fed through a via stack under each slice pin      and signoff-5 (section 4.2 below). Current density
                                                                                 and register-file strap, with an M9 landing above     is not checked.
R12     minor     The forward select and the 48-bit subtraction behind the       The selected value is registered in D2 and the        slack check of the slice, runs signoff-4 and
                  register file's clock-to-output take about 737 ps.             subtraction is made in D3.                            signoff-5 (+5.0 ps at SS over every endpoint, an
                                                                                                                                       estimate on the register files' typical-only
                                                                                                                                       models)
R13     minor     ``trace_tvalid`` stays high for two or three cycles into a     ``trace_rst_n`` resets the port's flops at the        ``mtu_top:trace_reset``
                  trace reset.                                                   first edge at which it is low.
======  ========  =============================================================  ====================================================  ====================================================

2. Second review
================

A second reading of the plan raised the cases below. Each held for the plan
and is fixed in the specification.

======  ========  =============================================================  ====================================================  ====================================================
Id      Severity  Failing case                                                   Fix                                                   Covered by
======  ========  =============================================================  ====================================================  ====================================================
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
======  ========  =============================================================  ====================================================  ====================================================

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
was +55.9 ps (run place-top-3). The top testbench passed unchanged. Its runs
``mtu_top:core_reset``, ``mtu_top:short_reset`` and ``mtu_top:ring_nodes``
release the core reset during traffic and during register accesses, and so
cover the later release, and ``mtu_top:full_chunks`` passes chunks through
the split shifter at 120 or more first-tag positions.

4. Changes during layout closure
================================

Layout closure changed the plan in the places below. The top's core reset
registers and its split funnel shifter, which also came from layout, are
given in section 3. The clock tree and routed ECO changes of runs route-2
and route-3 are settings of the layout flow and are given in those runs'
records. Drop and timing figures rest on the register files' typical-only
models and are estimates.

4.1 Slice supply
----------------

The plan shared the static drop 0.5% to the slice and 1.5% to the top
(finding R11) and said nothing more about the slice's grid. The slice is fed
only through its supply pins, which are its M6 straps, 20 of each rail, each
running the slice's whole width. In run signoff-1 the slice dropped 1.97% on
VDD and 2.11% on VSS at the chunk queue's register files in the north band.
A register file's current enters the grid along its M4 rails, which reached
M6 only through the one or two core straps that crossed the macro.

Each register file now has M5 straps of its own, joined to its M4 rails and
to M6. The case worked through was the path of a macro's current from its M4
rails up to M6. With straps every 1.08 um the drop was still 0.57%, shared
between the M4 rails on their way to the nearest strap and the thin M5 straps
on their way up, so the straps were set every 0.54 um. In the same change the
slice's core M5 straps moved from 5.4 um to 2.7 um apart, because the thin
rails between straps 5.4 um apart dropped up to 1% at the cells, and the
core grid now reaches each macro's edge without a halo. Run route-2 read
0.40% on VDD and 0.43% on VSS.

4.2 Top supply
--------------

The review's first fix for R11 fed the top over M9 patches of about 10 um
that stood in for the bumps. In runs signoff-2 and signoff-3 the top dropped
18.8% and 19.0% on VDD at the middle of slice 1 against its share of 1.5%,
and the DRC of run signoff-3 failed three rules in the top's grid: M7.W.2
(405 markers), V6.S.1-2-3 (4,505) and M9.W.5 (53).

Run ir-top-2 traced the drop. The drop analysis draws each slice's current at
the middle of each of its M6 supply pins, some 10 mA a pin, and the top
reached a pin only through the via stacks under its M9 straps, one of each
rail every 20 um. Up to 10 um of 0.288 um M6, about 1.3 ohm a micron, lay
between a pin's middle and the nearest stack. Denser M8 straps made the drop
worse, because a stack from M6 to M9 cannot pass an M8 strap of the other rail
and about one stack in eight was lost, and M5 straps every 2.7 um moved the
drop only from 18.8% to 18.7%. Neither was kept. The DRC markers came from
the router's own stacks, whose M7 pads were 1.58 um wide and whose V6 cuts
stood 34 nm apart, and from the 10 um patches.

Run ir-top-3 drew the top's grid above M6 again. A via stack now stands on
the middle of every M6 supply pin of each slice and climbs to an M9 landing
that is a supply pin of the top. The drain buffer's register files get the
same stack on each M6 strap over their middle, for which the top's M6 straps
of the two rails now stand 2.7 um apart in place of pairs 0.384 um apart. The
router's stacks from M6 to the mesh are replaced by M7 bars and M8 pads drawn
within the kit's width and spacing rules, the mesh reaches the core's edges,
and each bump feeds the M9 strap of its rail at three points 4 um apart in
place of a patch.

The case worked through was one slice pin's path from its middle to its
landing, 0.472 ohm with the sheet and cut resistances that the drop analysis
uses (run ir-top-3). A slice at 149.0 mW and 0.7 V draws 213 mA a rail, and
twenty such paths in parallel give 0.024 ohm, or 5.0 mV (0.72%), within the
top's share of 10.5 mV. The committed grid read 1.38% on VDD and 0.84% on VSS
at its worst point, a clock buffer of the drain buffer's macro clocks, with
0.55% at the slices and at most 0.32% at the register files (run ir-top-3).

4.3 Scan pins at the top
------------------------

The plan took each slice's 20 chains straight from the top's west scan ports
to the slice and back. In run route-top-1 the worst setup paths at SS in
``func`` ran from the slices' ``scan_out`` pins to the west scan ports, up to
450 um away against an outside budget of 100 ps, and from the west scan
inputs into the slices. These paths carry no data in ``func``.

The top now holds the slices' ``scan_in`` pins and its own ``scan_out`` bits
0 to 79 at 0 while ``scan_en`` is 0, with one AND gate a chain
(specification section 9.2). The case worked through was the chain from a
slice's ``scan_out`` to a west port, which becomes constant in ``func``.
Placed again (run place-top-2), the top's worst setup slack at SS went from
-253.0 ps to -57.3 ps and its TNS from -2,633 ps to -228 ps.

The chain counts stayed those of the plan, 20 a slice (19 core, 1 ring) and
85 at the top, of which 80 pass through the slices. Their lengths followed the
flop count, from 1,047 flops a core chain of the slice at L = 32 (run place-1)
to 17,928 flops in the slice's 20 chains and 76,983 in the top's 85 (run
signoff-5).

4.4 Flat timing of the observation inputs
-----------------------------------------

The plan counts the top's budgets from the mean clock arrival at the
registers (specification section 9.3). In runs signoff-2 and signoff-3 the
flat timing of the top failed at the slices' observation inputs, with -20.3 ps
of setup and -9.0 ps of hold at SS in run signoff-3. The mean arrival was
taken from one register of slice 0, and an input into another slice met that
register's clock path and its own under the late and the early derate, with
no credit for their shared part. A reference register in each slice gave
-24.7 ps and -12.0 ps, since the timer gives an input delay with a reference
pin no reconvergence credit.

Each slice's observation inputs now count from that slice's own mean clock
arrival, given as a number (specification section 9.3). The design did not
change. The flat timing of run signoff-4 then passed with +22.9 ps of setup
and +18.0 ps of hold at SS in ``func``, and its worst hold lies inside a
slice.

4.5 Coverage
------------

The checks that cover each change are listed below, with what they leave
open.

==========================  ==============================================  ==============================================
Change                      Covered by                                      Not covered
==========================  ==============================================  ==============================================
core reset register a unit  ``mtu_top:core_reset``,                         none recorded
(section 3)                 ``mtu_top:short_reset`` and
                            ``mtu_top:ring_nodes``, and the top's setup in
                            runs place-top-3, signoff-4 and signoff-5
funnel shifter split        ``mtu_top:full_chunks`` and every other top     the testbench does not assert that the funnel
(section 3)                 run, and the top's setup in runs place-top-3,   fills to 512 bits
                            signoff-4 and signoff-5
slice supply (4.1)          ir check of the slice in runs route-2,          current density, which the check does not
                            signoff-3, signoff-4 and signoff-5 (0.43% on    judge
                            the worst rail against 0.5%)
top supply (4.2)            ir check of the top in runs ir-top-3,           current density, which the check does not
                            signoff-4 and signoff-5 (1.38% against 1.5%),   judge. The DRC check runs the deck on 292 of
                            and the DRC check of run signoff-4, which       the die's 1,456 windows, as it draws them.
                            found none of the three rules
scan pins at the top (4.3)  scan shift through every chain of both levels,  not covered in ``func``, because the top
                            and setup in ``shift`` at SS (+123.7 ps at the  testbench ties ``scan_en`` and ``scan_in`` to
                            top), in runs signoff-4 and signoff-5           0 and does not read ``scan_out``, so no
                                                                            testbench run shows the pins held at 0
flat timing of the          flat timing in runs signoff-4 and signoff-5,    none recorded
observation inputs (4.4)    and the flat timing's own cases in CI
==========================  ==============================================  ==============================================

5. Surviving mutants
====================

The mutant runs of the sign-off command leave the survivors below. Each was
read against the RTL, and a test was sought for it. A stride record with one
lane whose offset alone is too wide for the stride field was missing from
both testbenches, and the ``full_chunks`` run of the top and the ``forms``
run of the slice now put that offset in each lane from 1 to 31. The others stay
uncovered, for the reasons given, and the table names the whole runs whose
records list them.

======  ======  ===============================================  ==============================  ===================================================
Level   Id      Mutant                                           Covered by                      Reason it stays
======  ======  ===============================================  ==============================  ===================================================
top     12      bit 1 of the record buffer's head length held    not covered, survives in runs   every record length is 2 more than a multiple of 8,
                at 1                                             signoff-2 and signoff-4         so bit 1 is always 1 where the length is used
top     99      the packer's ``!shifted_full`` held at 0         not covered, survives in runs   differs only for a piece of 0 bits, which no record
                                                                 signoff-2 and signoff-4         or raw tail has
top     92      the restart counter's increment condition held   not covered, survives in runs   the restart may end up to three cycles later, which
                at 0                                             signoff-2 and signoff-4         the specification allows, since it bounds the
                                                                                                 restart's length only from below (section 5.5);
                                                                                                 no check written from it can see the difference
slice   90      a table bank's read enable held at 1             not covered, survives in runs   the extra reads fall only in cycles whose D2 stage
                                                                 signoff-3 and signoff-4         is empty, and their data is never used
slice   96      the ring bridge's error load condition inverted  not covered, survives in runs   the error depends only on held request bits that do
                                                                 signoff-3 and signoff-4         not change until the answer, so both registers hold
                                                                                                 the same value when it is read
======  ======  ===============================================  ==============================  ===================================================

6. Spare cell plan
==================

The spare cell plan (specification, section 10.5), its layout script and
its check were read against the requirements by an engineer who did not
write them, before the first layout with spares was judged. That reading
used the slice's placed and tree databases of layout run spares-1 and ran
the sign-off command's structure check on them. The findings and what
covers each are listed below.

======  ========  =============================================================  ==============================================================
Id      Severity  Finding                                                        Fix and coverage
======  ========  =============================================================  ==============================================================
S1      serious   The equivalence netlist writer stopped on any spare that       Only spares whose outputs reach nothing, and tie cells that
                  drives a pin, so the first metal fix that uses a spare         feed only those, are left out. A probe on the slice's database
                  could not be proved.                                           with one spare buffer wired into logic kept that buffer and
                                                                                 its tie cell (598 left out, 1 kept). No CI case covers it.
S2      serious   The 60 spare flops of the slice have their clock pins          The sign-off command's placement, structure, equiv,
                  tied, so timing lists them as unclocked and their inputs       electrical and slack checks passed on the slice with spares
                  as unconstrained, with no written reason.                      (run so-slice-1). The flat timing check leaves out only pins
                                                                                 of cells named as spares, and any other unclocked or
                                                                                 unconstrained pin still fails it (case
                                                                                 ``unconstrained_output``). The reason is given in the
                                                                                 specification, section 10.5.
S3      serious   The check had no test of the spares' supply pins, and the      In layout run spares-1 the slice's spares had no supply
                  spares are created after the grid.                             connection, because the grid's connection rules skip
                                                                                 dont_touch cells. The script now joins the islands to the
                                                                                 supplies before it marks them. The check's ``spare_supply``
                                                                                 item covers it, with case ``spare_unpowered``.
S4      minor     dont_touch is not checked, since the final DEF does not        Open. The counts by island and kind in the final layout show
                  carry it.                                                      that every spare survived.
S5      minor     The reach is measured to an island's centre, so an island      Item ``spare_spread``: every spare within 6 um of its island's
                  spread wide would pass.                                        centre, with case ``spare_spread``.
S6      minor     The island count in the settings is the spare stage's own      The stage now reports how many islands stand on grid sites,
                  result, so the count check confirms only that the stage        on the core's edge and beside a block, and the specification
                  ran as before.                                                 gives these figures. The count itself still comes from the
                                                                                 stage's run on the level's placement.
S7      minor     The 26 um aim was met on one placement, and the stage          Kept, so that a placement that the plan no longer covers
                  stops when a placement misses it.                              stops the flow at once. No second placement was tried.
S8      minor     Every repair step warns that the 90 tie outputs of the         The loads are 8.6 to 12.5 fF against 46 fF allowed. The
                  slice hold too many pins (RSZ-9918), since they are            warning is expected and left.
                  dont_touch.
S9      minor     The floor of two flops an island was held only through         The check now requires two flops in every island whatever
                  the mix setting.                                               the mix setting gives, with case ``spare_one_flop``.
S10     minor     A spare flop was exempt from the chain check by name only.     A spare flop must take its scan input from a tie cell, with
                                                                                 case ``spare_flop_chained``.
S11     note      The top's smaller mix is forced by its area.                   Recorded in the specification, section 10.5: the slice's mix
                                                                                 over 49 islands would take 2.19%.
S12     note      With their clock pins tied, the spare flops may no longer      Not tried. The flops stay free of dont_touch.
                  need to stay free of dont_touch.
S13     note      A comment in the slice's settings gave the wrong spare         Corrected.
                  count.
======  ========  =============================================================  ==============================================================

7. Raw reset bound at the slices' pins
======================================

The bound on the raw resets at the slices' pins (specification, section 11)
was read against the requirements by an engineer who had no part in it,
before the release run. The reading used the slice's timing views and the
reports of runs signoff-8 and top-rst-1, and ran nothing. The findings and
what covers each are listed below.

======  ========  =============================================================  ==============================================================
Id      Severity  Finding                                                        Fix and coverage
======  ========  =============================================================  ==============================================================
T1      serious   The record check compares the exception count and the          The top's rows were set to 8 exceptions, 860 endpoints and
                  covered endpoints within 0.02 and the sum of the distinct      1.72 ns before the release run, from how the command counts
                  ``set_max_delay`` values within 2%. The new bound moves all    them. The record check of release run signoff-9 passed.
                  three, so a release run would fail with the old rows.
T2      minor     The rule left out that the view gives the slice's own path     The allowance adds the slow corner's late derate of 10% on
                  at nominal delay while flat timing derates it (about 4 ps).    the slice's own path and setup. Check ``reset-bounds``.
T3      minor     The allowances are figures in the constraints, and nothing     Check ``reset-bounds`` holds them to the slice's slow view in
                  compared them with the view, so a longer slice tree would      ``make signoff`` and CI, with cases ``core_insertion_long``,
                  show only in flat timing.                                      ``ring_own_path_long`` and ``core_reset_unchecked``.
T4      minor     "Largest insertion delay" was ambiguous: the view's falling    The specification names the rising edge, the derate and the
                  tables reach 317.0 ps and 182.6 ps, and the rounding was       rounding to 20 ps, with the figures of run signoff-8. The
                  not given.                                                     check reads the rising tables only (case ``good``).
T5      minor     The run record gave a wrong range for the view's setup         Corrected in the record of run top-rst-1.
                  values, and a derated own path beside nominal figures.
T6      minor     The flat timing paragraph of section 11 still said that        Rewritten with the figures of the release run.
                  both levels spend the bound alone.
T7      minor     Synthesis warns that the filter on ``ref_name`` may match      Synthesis builds to a fixed period and applies no bound. In
                  other cells in its netlist.                                    layout and sign-off the slices are macros and the filter
                                                                                 finds the four of them. The top's repair acted on the path
                                                                                 in run top-rst-1.
======  ========  =============================================================  ==============================================================

The reading found the bound safe at TT and FF, where the credit is
smaller, on the ring reset, at the top's own synchronizers, on the
mirrored slices and in ``shift``. It did not check the unit's own timing
view, whose reset check credits the unit's insertion delay in the same
way. The integration notes now say so.
