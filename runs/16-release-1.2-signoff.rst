Release 1.2: the renewed record and the tops' release runs
==========================================================

Release 1.2's final run, ``make signoff`` on a clean checkout of e30737f
(run record "Release 1.2: reg_ack under rst_n alone, the top's layout and
the final run", section Final run), passed the partition's whole sign-off
with the release bars, failed the base top's on ``record`` alone, and was
stopped before the ECO'd top's run ended. This record gives the renewal of
``runs/signoff.csv`` from release 1.2's layouts and the release runs that
followed it on the same layouts: both tops' and the partition's on commit
4d4a01a, and the ECO'd top's again on 4d4a01a and on 54a5296.

Renewal of the record
---------------------

The top's new layout moved three of its recorded figures beyond the 2% that
``record`` allows: cell area, wire length and excepted endpoints. Each top's
figures were renewed by the sign-off command from the layouts of the final
run (DEF md5 66e424df base, 03a69fb8 ECO'd), with ``--record`` and only the
checks that measure them::

    signoff run signoff/aare_aclr.toml -j 7 --only placement,routing,exceptions --record
    signoff run signoff/aare_aclr.toml -j 7 --only slack,design --record
    signoff run signoff/aare_aclr.toml -j 4 --only size --record

and the same for ``signoff/aare_aclr_eco.toml``. Each run passed the checks
it ran (SIGNOFF PARTIAL, as ``--only`` gives). Slack, hold and synthesized
cells lay within 2% of the old rows but were renewed from the same layouts,
so that the record describes them. The partition's rows are unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - base top: old
     - base top: new
     - ECO'd top: old
     - ECO'd top: new
   * - cell_area_um2
     - 7,098.94
     - 7,374.84
     - 7,103.73
     - 7,379.68
   * - wire_length_um
     - 606,881
     - 631,019
     - 607,308
     - 631,262
   * - excepted_endpoints
     - 546
     - 534
     - 546
     - 534
   * - setup_slack_ns
     - 0.017615
     - 0.027459
     - 0.017554
     - 0.027459
   * - hold_slack_ns
     - 0.014349
     - 0.011385
     - 0.014349
     - 0.011385
   * - synth_cells
     - 33,331
     - 33,232
     - 33,340
     - 33,334

Commit 4d4a01a holds the renewed file. It differs from e30737f only in
``runs/signoff.csv``, documents, pictures, run records and
``tools/README.rst``; none of these is an input of a layout.

Release runs on 4d4a01a
-----------------------

The build folder of the final run on e30737f (a clean clone, with an empty
build folder and an empty home at its start) was kept, and its checkout
moved to 4d4a01a. No layout was run again: the layouts are those of the
final run. In that folder, with an empty home, these ran from 08:06 UTC on
2026-12-28, each at a pinned thread count and 15 threads in all:

- lane A: the base top's and then the ECO'd top's ``signoff run --release``
  at 12 threads, then the own checks that read their reports,
  ``ir-signoff`` with its failing input and ``eco-ir-signoff``;
- lane B: the ECO lane's power checks, ``eco-power-ratio`` and
  ``eco-ir-drop``, at 3 threads, which the final run had not reached;
- lane C, once lane B had ended: the partition's ``signoff run --release``
  again, at 3 threads, into a folder of its own, so that the tops read the
  partition's report of the final run, as ``make signoff`` orders it.

.. list-table::
   :header-rows: 1

   * - lane
     - part
     - start (UTC)
     - end (UTC)
     - result
   * - A
     - ``signoff run signoff/aare_aclr.toml -j 12 --release``
     - 08:06:49
     - 10:06:04
     - SIGNOFF PASS aare_aclr: 29 passed
   * - A
     - ``signoff run signoff/aare_aclr_eco.toml -j 12 --release``
     - 10:06:04
     - 12:39:44
     - SIGNOFF FAIL aare_aclr_eco: 23 passed; bench, mutants, gatesim,
       power and ir failed on time-outs, goals and record on the bench
       figures that were then not measured (see below)
   * - A
     - ``make ir-signoff ir-signoff-bad TOOL_THREADS=2``
     - 12:39:44
     - 12:40:04
     - pass, and the failing inputs fail
   * - A
     - ``make eco-ir-signoff TOOL_THREADS=2``
     - 12:40:04
     - 12:40:04
     - fail: the ECO'd top's run had written no voltage file
   * - B
     - ``make eco-power-ratio TOOL_THREADS=3 POWER_THREADS=3``
     - 08:06:49
     - 09:15:27
     - POWER RATIO PASS
   * - B
     - ``make eco-ir-drop TOOL_THREADS=3 POWER_THREADS=3``
     - 09:15:27
     - 09:25:31
     - pass
   * - C
     - ``signoff run signoff/aclr_path.toml -j 3 --release``
     - 09:29:42
     - not ended
     - stopped with the machine at about 15:39, 6 h 9 min in, after 19
       checks had passed (placement, size, structure, grid, design, lvs,
       equiv, crossings, parasitics, electrical, slack 54 of 54, corners,
       power, rtl, bench 15 of 15, routing, macros, ir, coverage); no
       check had failed

Why the ECO'd top's first run failed
------------------------------------

Each of the five checks that erred reports the same cause: the build of its
simulation model "had not finished after 60 minutes" (the run's patience of
3 triples each time-out). Each model holds one C++ file of the bench
module, which the compiler takes on one core: 21.4 MB for the ECO'd top
against 17.8 MB for the base top, as the patched bench adds the REVISION
tests. In the base top's run the builds of the bench's, gatesim's, the
power workload's and the mutants' models took 41 to 47 minutes. In the ECO'd
top's run the partition's run (lane C) shared the cores, and those four
builds did not end within 60 minutes, while coverage's did; goals and
record then failed for want of the bench's figures. The other checks
passed: placement, size, structure, grid, design, equiv, parasitics,
electrical, slack 63 of 63, corners, frozen 6 of 6, crossings, exceptions,
clocks, constrained, sdc, lvs, rtl, coverage, routing, macros, DRC and
levels.

The ECO'd top alone, at patience 3
----------------------------------

From 16:32:25 UTC the ECO'd top's release run ran again on 4d4a01a in the
same folder, alone on the machine at 15 threads. It ended at 18:34:44 with
SIGNOFF FAIL aare_aclr_eco: 26 passed; mutants, power and ir failed on the
same time-out, and record on the power figure that was then not measured
(``power_mw``); ``eco-ir-signoff`` that followed failed at once, with no
voltage file to read.

Alone, the builds of the bench's and the synthesized netlist's gatesim
models ended about 59 and 57 minutes after their start, that of the final
netlist's gatesim model after about 67 minutes, and those of the power workload
(143 C++ files, 91.6 MB) and of the mutants did not end within the
time-out. Bench passed 16 of 16 (its runs took 42 s in all), gatesim 24 of
24, coverage, DRC, goals 6 of 6 (cells moved 0, removed 0, added at most
64) and 19 of record's 20 items; every check that had passed in the first
run passed again.

The time-outs are those of the run's tools, not of the design: no check
judged the design and failed. The ECO'd top's sign-off configuration was
given a patience of 6 (commit 54a5296, which changes nothing else), so that
each tool has twice the time; no bar changes. The base top's and the
partition's configurations are unchanged.

The ECO'd top at patience 6
---------------------------

From 18:39:19 UTC the ECO'd top's release run ran a third time, on
54a5296 in the same folder, alone at 15 threads, followed by
``eco-ir-signoff``:

- ``signoff run signoff/aare_aclr_eco.toml -j 15 --release``, 18:39:19
  to 20:57:24: SIGNOFF PASS aare_aclr_eco: 30 passed; not applicable:
  lock, antenna, rebuilt, faults.
- ``make eco-ir-signoff TOOL_THREADS=2``, 20:57:24 to 20:57:29: pass.
- ``make eco-handoff TOOL_THREADS=2`` then wrote the released views of the
  ECO'd top; ``make handoff`` had written the base views at 18:39.

Verdicts
--------

Each with ``--release``:

- partition: SIGNOFF PASS aclr_path: 28 passed, in the final run on e30737f
  (run record "Release 1.2: reg_ack under rst_n alone, the top's layout
  and the final run"); its inputs and its rows of ``runs/signoff.csv`` are
  the same on 4d4a01a and 54a5296. Its rerun on 4d4a01a did not end.
- base top, on 4d4a01a: SIGNOFF PASS aare_aclr: 29 passed.
- ECO'd top, on 54a5296: SIGNOFF PASS aare_aclr_eco: 30 passed. On 4d4a01a
  it failed twice on the time-outs above.

Base top (29 passed, on 4d4a01a):

- slack 63 of 63: setup at SS +27.5 ps (func, mbist), +309.5 ps (shift);
  hold at FF +11.4 ps
- record 21 of 21 against the renewed rows
- bench 16 of 16 and gatesim 24 of 24; coverage 100% of lines and
  branches; mutants 29 of 30 and 19 of 20 in control logic (the two
  survivors are in the partition's RTL)
- DRC 0 judged markers on 396 of the die's 1,980 windows; LVS; equiv; IR
  VDD 4.71 mV (0.75%) and VSS 4.07 mV (0.65%) against the top's 1.8%
  share; power 776.7 mW
- the bench's runs took 53 s in all; sign-off notes that over 40 s makes
  gatesim and mutants slow, and passes

ECO'd top (30 passed, on 54a5296):

- slack 63 of 63: setup at SS +27.5 ps (func, mbist), +309.5 ps (shift);
  hold at FF +11.4 ps, as on the base top
- frozen 6 of 6 against the base layout; goals 6 of 6: cells moved 0,
  removed 0, added 48 by sign-off's count (at most 64)
- record 21 of 21 against the renewed rows
- bench 16 of 16 (its runs took 52 s in all; sign-off notes it and
  passes) and gatesim 24 of 24; coverage 100% of lines and branches;
  mutants 29 of 30 and 19 of 20 in control logic (the same two survivors
  as on the base top)
- DRC 0 judged markers on 396 of 1,980 windows; LVS; equiv; IR VDD
  4.71 mV (0.75%) and VSS 4.07 mV (0.65%); power 776.7 mW

Own checks of these lanes:

- ``eco-power-ratio``: (37.0582 + 7.7340) / 336.8783 mW = 13.30% (limit
  15%), POWER RATIO PASS; cells alone 11.00%.
- ``eco-ir-drop``: PASS; sign-off's VSS on the ECO'd top 4.38 mV (0.70%).
- ``ir-signoff``, from the base top's run: per-instance totals at most
  0.84% at 1.25 x load (5.30 mV, VSS of ``u_path0``), PASS. Its failing
  inputs fail as they should: a garbled line and a missing voltage file
  stop it, a report whose drop differs from its voltage file is caught,
  and a limit of 0.5% fails every instance and rail, while one of 100%
  passes.
- ``eco-ir-signoff``, from the ECO'd top's run on 54a5296: the same totals,
  at most 0.84%, PASS; its cross-check with sign-off's reports agrees to
  0.01 mV.

The other own checks of release 1.2, with their failing inputs, ran in the
final run on e30737f on the same layouts and passed there: ``power-ratio``
(13.30%), ``ir-drop``, ``hier-checks`` and ``eco-hier-checks`` (flat timing
+16.2 ps setup and +12.4 ps hold on both tops), ``scan-sim``,
``eco-scan-sim``, ``bench-four-state``, ``eco-bench-four-state``,
``eco-equiv``, ``eco-metal`` (frozen 6 of 6) and ``check-layout``.

What stays open
---------------

- Release 1.2's sign-off ran in pieces on the same layouts: ``make
  signoff`` on a clean checkout of e30737f, and these release runs on
  4d4a01a and 54a5296 in its build folder. One ``make signoff`` of the
  release commit in one piece takes over 5.5 hours on this machine and was
  not run.
- The partition's release run on 4d4a01a was stopped with the machine
  before it ended; the partition's release verdict is that of the final
  run on e30737f, with the same inputs.
- The ECO'd top's simulation models take up to about 67 minutes each to
  build; it passes at a patience of 6, while the base top's configuration
  keeps the patience of 3 under which its run passed.
- The bench's 12 runs took 52 to 53 s together in the tops' runs, over the
  40 s that sign-off asks for; sign-off notes it and passes.
- CI takes over an hour (76 minutes for the last landing), against its aim
  of 30 minutes.

Report excerpts
---------------

The check lines of the ECO'd top's run on 54a5296, as the sign-off command printed
them (notes and the lock line, which compares nothing here, left out)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 41 s
    PASS  size         2 of 2 items passed, 51 s
    PASS  structure    6 of 6 items passed, 59 s
    PASS  grid         7 of 7 items passed, 90 s
    PASS  equiv        6 of 6 items passed, 159 s
    PASS  parasitics   3 of 3 items passed, 169 s
    PASS  electrical   19 of 19 items passed, 172 s
    PASS  slack        63 of 63 items passed, 184 s
    PASS  crossings    8 of 8 items passed, 186 s
    PASS  corners      14 of 14 items passed, 189 s
    PASS  design       14 of 14 items passed, 205 s
    PASS  frozen       6 of 6 items passed, 229 s
    PASS  exceptions   3 of 3 items passed, 721 s
    PASS  clocks       24 of 24 items passed, 721 s
    PASS  constrained  26 of 26 items passed, 721 s
    PASS  sdc          33 of 33 items passed, 722 s
    PASS  lvs          7 of 7 items passed, 1163 s
    PASS  macros       15 of 15 items passed, 3808 s
    PASS  bench        16 of 16 items passed, 4251 s
    PASS  coverage     6 of 6 items passed, 4648 s
    PASS  rtl          7 of 7 items passed, 4663 s
    PASS  routing      6 of 6 items passed, 4696 s
    PASS  gatesim      24 of 24 items passed, 5053 s
    PASS  drc          3 of 3 items passed, 6919 s
    PASS  power        4 of 4 items passed, 7112 s
    PASS  ir           2 of 2 items passed, 7325 s
    PASS  mutants      2 of 2 items passed, 8264 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS aare_aclr_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

The check lines of the base top's run on 4d4a01a, left out as above::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 31 s
    PASS  size         2 of 2 items passed, 33 s
    PASS  structure    6 of 6 items passed, 37 s
    PASS  design       14 of 14 items passed, 58 s
    PASS  equiv        6 of 6 items passed, 74 s
    PASS  grid         7 of 7 items passed, 87 s
    PASS  crossings    8 of 8 items passed, 104 s
    PASS  parasitics   3 of 3 items passed, 366 s
    PASS  electrical   19 of 19 items passed, 366 s
    PASS  slack        63 of 63 items passed, 372 s
    PASS  corners      14 of 14 items passed, 381 s
    PASS  lvs          7 of 7 items passed, 1445 s
    PASS  exceptions   3 of 3 items passed, 3158 s
    PASS  clocks       24 of 24 items passed, 3159 s
    PASS  constrained  26 of 26 items passed, 3159 s
    PASS  sdc          33 of 33 items passed, 3160 s
    PASS  rtl          7 of 7 items passed, 3265 s
    PASS  bench        16 of 16 items passed, 5169 s
    PASS  coverage     6 of 6 items passed, 5183 s
    PASS  macros       15 of 15 items passed, 5704 s
    PASS  power        4 of 4 items passed, 5825 s
    PASS  routing      6 of 6 items passed, 5937 s
    PASS  gatesim      24 of 24 items passed, 5945 s
    PASS  ir           2 of 2 items passed, 6141 s
    PASS  mutants      2 of 2 items passed, 6491 s
    PASS  drc          3 of 3 items passed, 7136 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS aare_aclr: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The failed checks of the ECO'd top's second run on 4d4a01a, alone at patience 3,
with the error that each of the three time-outs gave (here for power and ir)::

    error run: make had not finished after 60 minutes (patience = 3 triples every time-out); see build/signoff/aare_aclr_eco/activity/compile.log
    ERROR power        0 of 1 items passed, 6628 s
    ERROR ir           0 of 1 items passed, 6628 s
    ERROR mutants      0 of 1 items passed, 7322 s
    FAIL  record       19 of 20 items passed, 0 s
    SIGNOFF FAIL aare_aclr_eco (not signed off): 26 passed; failed: mutants, power, ir, record; not applicable: lock, antenna, rebuilt, faults
