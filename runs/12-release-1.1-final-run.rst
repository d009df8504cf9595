Release 1.1: final run in one piece
===================================

``make signoff`` on a clean clone of commit ea45551 with an empty build
folder, started on 2026-12-26 at 22:46 UTC, ran every part of the release
1.1 sign-off in one piece: the layout of both levels and the ECO, the whole
sign-off of the partition, of 1.0's top and of the ECO'd top with the
release bars, every own check on both tops, the per-instance IR totals from
both tops' sign-off files and the hand-off. It is the run behind release
1.1's figures. The earlier run of ``runs/11-release-1.1-eco.rst`` needed two
reruns by hand; this one needed none.

What changed since that run
---------------------------

- The two tops' sign-offs run one after the other at 12 threads, where they
  ran side by side at 5 threads each. Side by side, with the ECO's power
  check beside them, the ECO's sign-off was stopped by the kernel for memory.
- ``eco-ir-signoff`` reads the top's design name from make, so that the
  ECO'd top's report (``aare_aclr_eco``) is read. It stopped before.
- The ECO script takes a bad input for its no-move check
  (``make eco-bad-move``), which CI runs.
- CI's build folder is set ahead of the make includes. The ECO's CI step
  named it in a prerequisite before it was set, and CI's flow part stopped
  there.

None of these changes the design, the constraints or the layout scripts'
results: the DEF of the partition, of 1.0's top and of the ECO'd top equal
those of the run of ``runs/11-release-1.1-eco.rst`` by checksum, and the
ECO's plan and own timing step print the same figures.

Parts
-----

``make signoff`` printed this table at its end; it ran 3 h 39 min, and
every part passed:

::

    part               start     end       duration  result
    layout             22:46:49  22:52:48  0:05:59   pass
    aclr_path          22:52:48  23:51:22  0:58:34   pass
    aare_aclr          23:51:22  00:53:16  1:01:54   pass
    aare_aclr_eco      00:53:16  02:25:30  1:32:14   pass
    ir-signoff         00:53:16  00:53:31  0:00:15   pass
    eco-ir-signoff     02:25:30  02:25:35  0:00:05   pass
    power-ratio        22:52:48  23:55:24  1:02:36   pass
    ir-drop            23:55:24  00:03:23  0:07:59   pass
    eco-power-ratio    00:03:23  01:39:49  1:36:26   pass
    eco-ir-drop        01:39:49  01:46:53  0:07:04   pass
    check-layout       22:52:48  22:52:49  0:00:01   pass
    hier-checks        22:52:49  22:54:49  0:02:00   pass
    scan-sim           22:54:49  22:55:07  0:00:18   pass
    bench-four-state   22:55:07  22:55:08  0:00:01   pass
    eco-check-layout   22:55:08  22:55:09  0:00:01   pass
    eco-hier-checks    22:55:09  22:57:22  0:02:13   pass
    eco-scan-sim       22:57:22  22:57:38  0:00:16   pass
    eco-bench-four-state 22:57:38  22:57:39  0:00:01   pass
    eco-equiv          22:57:39  22:57:48  0:00:09   pass
    handoff            02:25:30  02:25:54  0:00:24   pass
    all                22:46:49  02:25:54  3:39:05

The layout part rebuilt both levels from synthesis and ran the ECO again,
since its script had changed; the ECO's sign-off took longer than 1.0's
top, as the ECO's power check ran beside it until 01:39.

Verdicts
--------

Each with ``--release``:

::

    SIGNOFF PASS aclr_path: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS aare_aclr: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS aare_aclr_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
    PASS  frozen       7 of 7 items passed, 180 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    PASS  drc          3 of 3 items passed, 5522 s

The ECO's sign-off passed every check of the whole sign-off, among them
design (12 bench runs), equiv, rtl, bench and gatesim with the revision
checks, coverage, mutants (the two survivors in the partition's RTL, as
before), frozen, goals, IR, DRC and record, which compares its figures with
``runs/signoff.csv``. The figures equal those of the earlier run, which had
needed a rerun of this sign-off by hand. The lock check is not applicable in
a clone that has no lock beside it.

Memory, sampled each minute beside the run, peaked at 36.8 GB of 47 three
minutes after the layout, with the partition's sign-off, the power check
and the flat timing of the own checks side by side, and at 34.2 GB while a
top's sign-off ran. No part was stopped.

Figures of the ECO'd top in this run
------------------------------------

Sign-off's slack of the ECO'd top in ps (worst of setup, recovery and
output setup; worst of hold and output hold), TNS 0 everywhere:

===========  ======  =======  =======
mode         corner  setup    hold
===========  ======  =======  =======
func, mbist  SS      +17.6    +33.3
func, mbist  FF      +189.0   +14.3
shift        SS      +371.9   +33.3
shift        FF      +520.7   +14.3
===========  ======  =======  =======

- Frozen against the 1.0 database: cells_moved 0, cells_added 48 (at most
  64), cells_removed 2 (at most 2), nets_rerouted 98 (at most 145); ports,
  pins, pin order, outline, clock tree and placement unchanged.
- Flat timing across the hierarchy (``eco-hier-checks``): setup at SS
  +12.4 ps, hold at FF +14.4 ps, shift +332.3 ps at SS; skew 23.3 ps inside
  the partitions, -18.0 to +20.1 ps across their ports; SLVT 10.73% of the
  top's logic cells.
- Sign-off IR of the top: VDD 3.95 mV (0.63%), VSS 4.23 mV (0.67%) against
  its 1.8% share.
- Per-instance totals from the sign-off files (``eco-ir-signoff``), top's
  drop at each instance plus the partition's own worst, at 1.25 times
  sign-off's load: worst 5.29 mV (0.84%), VSS of ``u_path0``, against 3%:

  ::

      u_path0   VSS  |   1.41 |      2.82 |   4.24  0.67% |   5.29  0.84% |    3% | pass
      result: PASS

- Own IR analysis (``eco-ir-drop``): 6.02 mV (0.96%) at 1.25 times
  sign-off's load, VSS of ``u_path0``.
- Idle to full standard-cell power (``eco-power-ratio``): 36.68 of
  336.33 mW, 10.91%, against 15%.
- Scan (``eco-scan-sim``): 184 top chains and 40 partition chains traced
  and shifted, 9,914 of 9,914 top scan flops on chains.
- Four-state run of the patched bench: ``BENCH PASS``.
- The ECO's final netlist is equivalent to the patched RTL (``eco-equiv``).
- Hand-off: the partition's 7 files in release 1.1's hand-off equal 1.0's
  by checksum.

What failed or went unchecked
-----------------------------

- Sign-off counts 48 of the 64 added cells, as the 16 spare ties have no
  connection in its netlist.
- The metal-only change of one bit (``make eco-metal``) is not part of
  ``make signoff``; its result is from the run of
  ``runs/11-release-1.1-eco.rst``, on a layout equal by checksum.
- The figures in ``runs/signoff.csv`` were recorded by a run of part of the
  checks on the ECO layout of that earlier run (the sign-off command can't
  record and apply the release bars in one run); this run's record check
  compared with them and passed.
- The failing-input copies of ``bench``, ``bench-four-state``, ``power``
  and ``ir-drop`` run in neither CI nor ``make signoff``, as for 1.0.
- The known open items of release 1.0 stand for 1.1 as well (README).
