==============================================
CI time: the steps of make ci in three lanes
==============================================

``.ci/run`` runs ``make ci``, which at commit 89a5c62 ran every step one
after the other. The dry run of ``.ci/run`` on a clean clone of that commit
took 92 min 36 s (``real 92m36.290s`` in its log, 21:15:00 to 22:47:37 UTC)
against an aim of 30 minutes. Seven tenths of it went to the sign-off
command's runs, while synthesis and the layout of both levels took 18
minutes.

1. Times before
===============

The log of the dry run holds no time for each step, so each figure below is
read from one of three sources. The sign-off command prints the seconds of
each check it runs, and since it runs its checks side by side, a run lasts
about as long as its longest check. Each stage of the layout flow writes
its elapsed time at the end of its log. Every other figure is the span from
the last file that the step before wrote in the run's build folder to the
last file that the step wrote, which holds make's own overhead and is good
to about a second. The lines of the log that the table quotes are these.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 398 s          (mtu_slice, bench)
   PASS  mutants      2 of 2 items passed, 1175 s         (mtu_top, bench)
   PASS  sdc          23 of 23 items passed, 349 s        (mtu_slice, early)
   PASS  sdc          24 of 24 items passed, 492 s        (mtu_top, early)
   PASS  routing      6 of 6 items passed, 909 s          (mtu_slice, layout checks)
   PASS  routing      6 of 6 items passed, 571 s          (mtu_top, layout checks)

The table gives each step in the order of the dry run, the step or steps
of the new ``make ci`` that do its work, and the lane that runs them. The
after column is from run ci-3, the dry run of ``.ci/run`` on a clean clone
of commit 651d2df described in section 3, read from its
``build/ci_times.txt``.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 40 8

   * - Step before, and its steps now
     - Lane
     - Before, s
     - Source of the before figure
     - After, s
   * - tool check (``tools-check``)
     - none
     - 3
     - log stamp 21:15:00 to the mark file of the slice's bench run, 21:15:02
     - 1
   * - bench, mtu_slice (``bench-mtu_slice``)
     - rtl
     - 397
     - files to ``signoff/mtu_slice.bench/report.json``, 21:21:40 (mutants printed 398 s)
     - 559
   * - bench, mtu_top (``bench-mtu_top``)
     - rtl
     - 1179
     - files to ``signoff/mtu_top.bench/report.json``, 21:41:19 (mutants printed 1175 s)
     - 1606
   * - synthesis, mtu_slice (``synth-mtu_slice``)
     - layout
     - 88
     - files to ``mtu_slice/synth/run.json``, 21:42:47
     - 65
   * - slice floorplan to placed DEF (``placed-mtu_slice``)
     - layout
     - 106
     - files to ``3_6_write_def.log``, 21:44:33 (stage logs 93 s)
     - 88
   * - synthesis, mtu_top (``synth-mtu_top``)
     - layout
     - 42
     - files to ``mtu_top/synth/run.json``, 21:45:15
     - 60
   * - slice clock tree, global and detailed route (``route-mtu_slice``)
     - layout
     - 237
     - files to ``5_2_route.log``, 21:49:12 (stage logs 75, 66 and 91 s)
     - 310
   * - slice fill, final report and views (``views``)
     - layout
     - 54
     - files to ``abstract_fast.log``, 21:50:06 (the view sessions print no elapsed time)
     - 128
   * - top floorplan to placed DEF (``placed-mtu_top``)
     - layout
     - 103
     - files to the top's ``3_6_write_def.log``, 21:51:49 (stage logs 85 s)
     - 178
   * - early sign-off, mtu_slice (``early-mtu_slice``)
     - signoff
     - 351
     - files to ``signoff/mtu_slice.early/report.json``, 21:57:40 (sdc printed 349 s)
     - 290
   * - early sign-off, mtu_top (``early-mtu_top``)
     - layout
     - 493
     - files to ``signoff/mtu_top.early/report.json``, 22:05:53 (sdc printed 492 s)
     - 431
   * - equivalence proofs (``equiv-mtu_slice``, ``equiv-mtu_top``)
     - layout
     - 74
     - files to ``mtu_top/equiv/summary.txt``, 22:07:07
     - 75
   * - proof cases (``equiv-cases-mtu_slice``, ``equiv-cases-mtu_top``)
     - rtl
     - 263
     - files to the last of ``mtu_top/equiv/cases``, 22:11:30
     - 256
   * - floorplan check cases (``layout-check-cases``)
     - layout
     - 66
     - files to the last of ``check_cases``, 22:12:36
     - 132
   * - floorplan check, both levels (``layout-check-mtu_slice``, ``layout-check-mtu_top``)
     - layout
     - 37
     - files to the top's ``check_placed.log``, 22:13:13
     - 113
   * - trunk report cases (``trunk-report-cases``)
     - layout
     - 5
     - files to the last of ``trunk_cases``, 22:13:18
     - 5
   * - top clock tree, global and detailed route (``route-mtu_top``)
     - layout
     - 246
     - files to the top's ``5_2_route.log``, 22:17:24 (stage logs 32, 50 and 159 s)
     - 419
   * - reset check and its cases (``xcheck-mtu_slice``, ``xcheck-mtu_top``, ``xcheck-cases``)
     - rtl
     - 8
     - files to the last of ``checks/xcheck-cases``, 22:17:32
     - 5
   * - scan shift and its cases (``scan-shift-mtu_slice``, ``scan-shift-mtu_top``, ``scan-shift-cases``)
     - layout
     - 29
     - files to the last of ``checks/scan-cases``, 22:18:01
     - 41
   * - SLVT share and its cases (``vt-share-mtu_slice``, ``vt-share-mtu_top`` in the layout lane, ``vt-share-cases`` in the rtl lane)
     - both
     - 2
     - files to the last of ``checks/vt-share-cases``, 22:18:04
     - 3
   * - channels and their cases (``channels``, ``channels-cases``)
     - layout
     - 24
     - files to the last of ``checks/channels``, 22:18:27
     - 28
   * - utilization and its cases (``utilization-mtu_slice``, ``utilization-mtu_top``, ``utilization-cases``)
     - layout
     - 23
     - files to the last of ``checks/utilization``, 22:18:50
     - 33
   * - flat timing cases (``flat-timing-cases``)
     - rtl
     - 35
     - files to the last of ``checks/flat_timing``, 22:19:25
     - 32
   * - slice GDS merge, picture, trunk report and final timing (``views``, ``final-mtu_slice``)
     - layout
     - 87
     - files to ``6_final_timing_fast.log``, 22:20:52 (merge stage log 25 s)
     - 73
   * - top fill, final report, GDS merge, picture, trunk report and final timing (``final-mtu_top``)
     - layout
     - 114
     - files to the top's ``6_final_timing_fast.log``, 22:22:46 (stage logs 65 s)
     - 188
   * - layout sign-off checks, mtu_slice (``layout-signoff-mtu_slice``)
     - signoff
     - 911
     - files to ``signoff/mtu_slice.layout/report.json``, 22:37:57 (routing printed 909 s)
     - 1345
   * - layout sign-off checks, mtu_top (``layout-signoff-mtu_top``)
     - signoff
     - 576
     - files to ``signoff/mtu_top.layout/report.json``, 22:47:33 (routing printed 571 s)
     - 535
   * - ring-pair and bench cases (``ring-pair``, ``bench-cases``)
     - rtl
     - none
     - not in commit 89a5c62
     - 22
   * - whole of ``.ci/run``
     - all
     - 5557
     - ``real 92m36.290s`` in the log
     - 2546

The tool check could only be bounded, since it writes no file. The
sign-off runs took 65 minutes of the 93 (bench 26, early 14 and layout
checks 25), the layouts and their views 18, the proofs and their cases 6,
and the project's own checks and cases 4.

2. Change
=========

The RTL checks read no layout, the early sign-off needs only a placed
level, and each sign-off run takes four threads, so ``make ci`` now runs
its steps in three lanes side by side. The rtl lane runs the benches'
sign-off of both levels, the reset check and its cases, ring-pair,
bench-cases, the SLVT share and flat timing cases, and the proof cases
once both layouts are built. The layout lane runs synthesis and both
layouts through the final stage, the slice first, since the top places the
slice by its views. It then runs the checks and proofs on the layouts and
the top's early sign-off. The signoff lane runs the slice's early sign-off
as soon as the slice is placed, and then the layout sign-off checks of the
slice and of the top. A lane runs one step at a time in a fixed order, so
at most three steps run at once. Each step is a make of its own without
``-k`` or ``-j``, so the layout flow's own make calls run as before.

A step that reads another step's output names it as needed. It waits for
that step, wherever it runs, and is listed as not run unless that step
passed. The lanes therefore never build one target at once, because every
shared input (synthesis, the placed DEFs, the slice's views and both final
databases) is built by the layout lane before any step that reads it
starts. A failed step lets every later step of every lane run, as
``make -k`` would, and ``make ci`` fails at the end if any step failed or
was not run. The targets that name both levels (the floorplan check, the
reset check, scan shift, SLVT share, utilization and the proofs) run one
level to a step, so one level's failure still lets the other's check run.
A target that the make files add to ``CI_EXTRA`` and no lane names runs at
the end of the layout lane.

Each step's start and end times, seconds and result go to
``build/ci_times.txt``, and its output to ``build/ci/STEP.log``, which is
printed as the step ends. ``.ci/run`` prints the times as a table at its
end, whether CI passes or fails.

The proofs now read the routed databases of both levels, which the layout
lane has built by then, and ``EQUIV_STAGE`` is set to ``6_final`` for them.
The dry run had proved the top's placed database, since the top had not
yet been routed when the proofs ran.

No thread count was changed. The table gives each lane's expected time,
taken from the before figures, with the steps run as they ran alone.

=========  ============================================  ==========  ===============
Lane       Threads                                       Expected    After
=========  ============================================  ==========  ===============
rtl        4 (sign-off -j 4, simulator 4, proofs 4)      31.4 min    41.4 min
layout     8 in layout stages and cases, else 4          30.5 min    39.5 min
signoff    4 (sign-off -j 4)                             34.3 min    42.4 min
=========  ============================================  ==========  ===============

The rtl lane's figure leaves out ring-pair and bench-cases, whose times are
not known. The critical path is expected to run through the slice's
synthesis, placement, route, views and final stage (9.5 minutes), its
layout sign-off checks (15 minutes) and the top's (10 minutes), about 34
minutes in all, before the tool check and any slowing from the lanes'
sharing of the machine. The signoff lane starts the slice's early sign-off after
3.2 minutes and then waits about half a minute for the slice's final
stage.

3. Dry run ci-3
===============

``.ci/run`` ran on a fresh clone of commit 651d2df, with an empty build
folder and a home folder that did not exist, from 02:31:35 to 03:14:01 UTC.
It took 2,546 s (42 min 26 s) against 5,557 s before, and every one of its
40 steps passed. The clone's commit holds the spare cells of both levels,
the ring pair testbench and the new top run, so the layouts, the floorplan
check and the top's bench each had more to do than at commit 89a5c62. A
whole sign-off of the slice ran on the same machine throughout, so every
figure of the after column is slower than the machine alone would give:
the slice's layout sign-off checks took 1,345 s against 911, and the top's
bench 1,606 s against 1,179 with one run more.

.. code-block:: text

   layout-signoff-mtu_slice   signoff  02:42:41 03:05:06    1345 pass
   bench-mtu_slice            rtl      02:58:22 03:07:41     559 pass
   layout-signoff-mtu_top     signoff  03:05:06 03:14:01     535 pass
   CI took 2546 s, 02:31:35 to 03:14:01
   steps: 40 passed, 0 failed

The three lanes ended within three minutes of each other. The signoff lane
set the end, through the slice's final stage at 02:42:41 and its layout
sign-off checks, whose routing check took most of their 22 minutes. The
rtl lane's two bench runs took 36 minutes of its 41. A further cut would
have to shorten those runs of the sign-off command, which the project
does not change.

While the layouts were built, the lanes asked for up to 16 threads of the
machine's 15 cores, beside the whole sign-off run. The memory of the
sign-off runs was not logged, and no step failed for want of memory.

Run ci-4
========

Run ci-4 was a dry run of ``.ci/run`` on a clean clone of commit 1b1292b,
the release 1.1 record, on an otherwise idle machine. It added the
``reset-bounds`` check to the layout lane and its cases to the rtl lane.

.. code-block:: text

   reset-bounds               layout   12:49:45 12:49:46       1 pass
   reset-bounds-cases         rtl      12:58:22 12:58:24       2 pass
   bench-mtu_top              rtl      12:31:17 12:49:02    1065 pass
   layout-signoff-mtu_slice   signoff  12:38:49 12:52:30     821 pass
   layout-signoff-mtu_top     signoff  12:52:30 13:02:50     620 pass
   CI took 1894 s, 12:31:16 to 13:02:50
   steps: 42 passed, 0 failed

Without a whole sign-off run beside it, CI took 32 minutes, against 42 in
run ci-3. The top's bench run took 1,065 s against 1,606 s, and the slice's
layout sign-off checks 821 s against 1,345 s.
