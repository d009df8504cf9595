Final run
=========

The final run is ``make signoff`` on a clean clone of commit 8df74b5, with
a build folder of its own that started empty and an empty home, on the
developer machine (15 cores, 47 GB). It synthesized both levels, laid them
out to GDS, ran the whole sign-off of the partition and then of the top,
each with the release bars (``signoff run --release``), the project's own
checks on the final layouts, the per-instance IR totals from both sign-off
runs, and ``make handoff``. The layouts equal those of runs 9eb9313
(partition) and a5e13ea (top): the routed netlists and DEFs of both levels
have the same checksums.

Two starts were stopped before this one, in their first minutes. The first
ran on an earlier commit that lacked the per-instance IR part. The second
asked sign-off for ``--release`` and ``--record`` together, which it
refuses (a release compares its figures with ``runs/signoff.csv`` and can't
rewrite it), so both sign-off parts ended at once with SIGNOFF ERROR. The
run below has the release bars alone, and its record check compares with
the figures recorded on 9eb9313 and a5e13ea.

Parts
-----

``make signoff`` printed this table at its end (``build/signoff-parts/
summary.txt``). The whole run took 3 h 05 min, against the aim of five
hours and the 4 h 15 min to 4 h 50 min estimated from earlier part times
(runs/07-ci-and-signoff-time.rst). The sign-off runs set the length: the
partition at 8 threads beside the own checks (14 threads in all), then the
top alone at 6 threads.

::

    part               start     end       duration  result
    layout             08:43:35  08:49:24  0:05:49   pass
    aclr_path          08:49:24  09:59:28  1:10:04   pass
    aare_aclr          09:59:28  11:48:05  1:48:37   pass
    ir-signoff         11:48:05  11:48:22  0:00:17   pass
    power-ratio        08:49:24  09:46:18  0:56:54   pass
    ir-drop            09:46:18  09:53:01  0:06:43   pass
    hier-checks        08:49:24  08:51:30  0:02:06   pass
    scan-sim           08:51:30  08:51:47  0:00:17   pass
    bench-four-state   08:51:47  08:51:49  0:00:02   pass
    handoff            11:48:05  11:48:20  0:00:15   pass
    all                08:43:35  11:48:22  3:04:47

The memory in use, sampled each minute, peaked at 26.8 GB of 47, once
during the partition's sign-off beside the power runs and once while CI ran
beside the top's sign-off. CI ran on a clean clone of af3c6d3 beside the top's
sign-off and passed in 36 min 19 s.

Verdicts
--------

Both levels pass their whole sign-off with the release bars, and
``signoff/pending`` is empty:

::

    SIGNOFF PASS aclr_path: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS aare_aclr: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Each report holds ``"release": true``, and each record check passed (20 and
21 items within 2% of ``runs/signoff.csv``). The top's ``levels`` check
read the partition's report of this run. The top's sign-off and the flat
timing read the partition views of this run's layout, which ``make
handoff`` copied unchanged: ``aclr_path_slow.lib``, ``aclr_path_typical.lib``
and ``aclr_path_fast.lib`` (one corner a session; ``bus_ack`` rises 488,
363 and 292 ps after the clock at the smallest load), and ``aclr_path.lef``.

Sign-off figures
----------------

Slack in ps, worst over each mode at each corner (TNS is 0 everywhere):

.. list-table::
   :header-rows: 1

   * - level
     - func and mbist setup SS / TT / FF
     - shift setup SS
     - hold SS / TT / FF (every mode)
   * - aclr_path
     - +19.5 / +95.2 / +136.2
     - +2,345
     - +29.4 / +20.2 / +6.8
   * - aare_aclr
     - +17.6 / +150.5 / +189.7
     - +371.9
     - +33.3 / +21.5 / +14.3

.. list-table::
   :header-rows: 1

   * - figure
     - aclr_path
     - aare_aclr
   * - clock insertion at SS (mean)
     - 385 ps
     - 692 ps
   * - clock skew, port skew
     - 31.0 ps, 21.4 ps (limit 33.9)
     - 61.6 ps, 28.9 ps (limit 33.9)
   * - clock slew at TT
     - 28.9 ps (limit 60)
     - 31.5 ps
   * - power at SS, workload
     - 181.2 mW, 101.2 mW of it in macros
     - 776.2 mW, each partition at its own run's 181.2 mW
   * - static IR drop, VDD / VSS
     - 2.00 / 2.82 mV (0.32 / 0.45%, share 0.6%)
     - 3.95 / 4.23 mV (0.63 / 0.67%, share 1.8%)
   * - DRC
     - no judged marker, 75 of 374 windows
     - no judged marker, 396 of 1,980 windows
   * - LVS, routing
     - 7 of 7; 0 opens, shorts or rule violations
     - 7 of 7; 0 opens, shorts or rule violations
   * - coverage of lines, branches
     - 100%, 100% (1,225 and 541 points)
     - 100%, 100% (2,126 and 933 points)
   * - mutants, all and control
     - 30 of 30, 18 of 20
     - 29 of 30, 19 of 20
   * - logic cells, placed cells, cell area
     - 81,943, 93,447, 15,076 um2
     - 33,305, 47,112, 7,099 um2
   * - die area goal
     - 36,610 um2, pass
     - 192,698 um2, pass

The router ended with 0 violations at both levels. Global routing left 201
congested gcell edges in the partition and 50 at the top, at most 2 tracks
over, on 0.3% and 0.4% of the die. The DRC deck's notes count 74,181
(partition) and 781,316 (top) markers in 11 and 17 rules that stock blocks
break too; sign-off does not judge those.

Own checks
----------

Every own check passed. Each ran on the final layouts of the run, in its
own part of ``make signoff`` except ``check-layout``, which was added to
``make signoff`` after the run and was run on the same layouts from the same
checkout once the run had ended.

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - ``hier-checks``, flat timing (both netlists with their extraction)
     - setup at SS +16.2 ps in func and mbist, +332.3 ps in shift; hold at
       FF +14.4 ps in every mode; no end missing, TNS 0
   * - ``hier-checks``, skew
     - 23.3 ps within each partition (limit 60); -18.0 to +20.0 ps across
       the partition ports (limit 120)
   * - ``hier-checks``, SLVT share
     - 9.20% partition, 10.71% top (limit 32%)
   * - ``check-layout``
     - partition 62.7% at the start (target 63%), 55.5% placed; channels
       11.976 um between the rows and 12.000 um on the west edge (limit 12);
       every port on its edge, every chain at most 500 flops
   * - ``scan-sim``
     - 40 of 40 partition chains (longest 462) and 184 of 184 top chains
       pass on the final netlists
   * - ``power-ratio``
     - 10.91% (36.68 of 336.33 mW of standard-cell power, limit 15%)
   * - ``ir-drop`` (upper bound)
     - worst 6.02 mV (0.96%) at 1.25 times sign-off's load, VSS in
       ``u_path0``; 5.23 mV (0.83%) with the specification's macro draws
   * - ``ir-signoff`` (sign-off's voltage files)
     - worst total 5.29 mV (0.84%) at 1.25 times sign-off's load, VSS in
       ``u_path0`` (1.41 mV of the top and 2.82 mV of the partition at full
       load); every instance and rail passes against 3%, and each level
       within its share. The failing inputs of ``ir-signoff-bad`` each
       failed.
   * - ``bench-four-state``
     - BENCH PASS, no control output unknown after reset

Hand-off files
--------------

``make handoff`` wrote to ``build/handoff`` (bytes):

.. list-table::
   :header-rows: 1

   * - file
     - aclr_path
     - aare_aclr
   * - GDS
     - 128,267,296
     - 212,076,818 (with the partition)
   * - netlist
     - 12,292,867
     - 5,571,680
   * - SPEF (one rule set, every corner)
     - 118,510,178
     - 86,500,064
   * - constraints of func, mbist and shift
     - 698,731
     - 897,427
   * - grid description
     - 5,033
     - 8,788
   * - LEF
     - 233,456
     - 
   * - Liberty slow, typical, fast
     - 1,296,071, 1,294,176, 1,277,677
     - 
   * - bump array
     - 
     - 34,119

The grid description of the top quotes both sign-off runs' drops and the
``ir-drop`` figures of this run.

What was not run
----------------

- ``signoff run`` found no locked limits beside the clean clone to compare
  with, so its lock check was not applicable in both runs. ``signoff lock`` in the
  project's own checkout at the release commit gave LOCK PASS.
- The failing-input copies of the own checks (``bench-bad``,
  ``four-state-bad``, ``power-bad``, ``ir-drop-bad``) are not part of
  ``make signoff`` or CI; each was seen to fail once when it was written.
  ``ir-signoff-bad`` is part of the run.
- Sign-off runs its DRC deck on a sample of windows (75 of 374 in the
  partition, 396 of 1,980 at the top); the other windows were not checked.
  The pads of the router's VIA34 narrower than M4.W.5 (runs/09-closure.rst)
  still stand; sign-off does not judge that rule.
- The top's analysis joins every supply pin of a partition to one node
  (its row in the voltage file sits at the pins' mean position), so the
  top's figure at an instance is close to the mean pin voltage, not the
  worst pin. The sum with the partition's worst is the usual two-level
  estimate and slightly optimistic where the partition's grid does not even
  out its pins. The project's own analysis reads 14 to 22% higher.
- The flow's repair on the routed extraction, whose session holds both
  corners, reads the partition about 11 ps better than the flow's own final
  report (+14.8 ps), so it aims at 26 ps. Sign-off reads +19.5 ps. The
  cause of the gap was not traced further (runs/09-closure.rst).
