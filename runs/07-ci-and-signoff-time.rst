CI and sign-off time
====================

CI runs ``make -k ci`` from a clean checkout. Its last two clean runs before
this change took 99:37 and 109:59 minutes, against an aim of 30 and a limit
of 180. ``make signoff`` took about six hours, because it ran its parts one
after the other.

Before
------

The table gives each stage of the last two runs before the change, from the
minutes and seconds that ``.ci/run`` puts on every line. A stage starts where
the one before it ends, since most steps print when they end.

.. list-table::
   :header-rows: 1

   * - target
     - start
     - end
     - duration
     - duration, run before
   * - ``test`` (model tests)
     - 0:00
     - 0:04
     - 0:04
     - 0:03
   * - ``lint``
     - 0:04
     - 0:11
     - 0:07
     - 0:06
   * - ``bench-signoff-path``
     - 0:11
     - 45:56
     - 45:45
     - 40:46
   * - ``bench-signoff-top``
     - 45:57
     - 94:18
     - 48:21
     - 43:36
   * - ``synth`` (both levels)
     - 94:20
     - 95:02
     - 0:42
     - 0:38
   * - ``equiv`` (both levels)
     - 95:02
     - 95:34
     - 0:32
     - 0:31
   * - ``ci-layout`` (partition to routing, views, top to routing)
     - 95:34
     - 99:12
     - 3:38
     - 3:52
   * - ``ci-early-aclr_path``
     - 99:12
     - 103:57
     - 4:45
     - 4:39
   * - ``ci-early-aare_aclr``
     - 103:57
     - 106:24
     - 2:27
     - 2:22
   * - ``ci-check-layout``
     - 106:24
     - 106:26
     - 0:02
     - 0:02
   * - ``ci-equiv-routed-*`` (both levels)
     - 106:26
     - 107:05
     - 0:39
     - 0:39
   * - ``ci-flow-check-*`` (both levels)
     - 107:05
     - 107:33
     - 0:28
     - 0:29
   * - ``ci-flow-check-bad``
     - 107:33
     - 107:34
     - 0:01
     - 0:00
   * - ``ci-hier-checks``
     - 107:34
     - 109:32
     - 1:58
     - 1:22
   * - ``ci-scan-sim``
     - 109:32
     - 109:58
     - 0:26
     - 0:27
   * - whole run
     - 0:00
     - 109:59
     - 109:59
     - 99:37

The two earlier logs of 31:17 and 59:56 minutes are of the CI before the
coverage check, the hierarchy checks and the scan flush were added. In them
the two bench runs took 8:32 and 7:27, then 22:15 and 22:09 once the mutant
check had joined them, and the flow from synthesis to the flow checks about
15 minutes each time.

The two sign-off runs of the design, bench, coverage and mutant checks took
94 of the 110 minutes, one after the other at 4 threads. The whole run used
154% of one core on average on a machine of 15. Adding the coverage check
doubled each run, since its instrumented build of the testbench shares the
run's 4 threads with the bench and mutant builds.

The testbench is built only inside these two runs. The sign-off command builds
``tb_aare_aclr`` in Verilator for the bench check, again for coverage and
again for the mutants, and the partition's run builds the same top-level bench,
since the partition is tested through the level above. These builds stand in
the run's own folder, which every run empties first, so they cannot be shared;
they can only run side by side. No target of the project's own builds a
testbench in CI. In ``make signoff`` the project's own RTL bench is built by
the power check, whose two measurement windows both need it, so a parallel
make could start the same build twice in one folder.

Change
------

``make ci`` now runs three parts side by side, each in a make of its own that
runs serially at a pinned thread count, 14 in all:

=================  =========================================================  =======
part               targets                                                    threads
=================  =========================================================  =======
bench-aclr_path    ``bench-signoff-path``                                     6
bench-aare_aclr    ``bench-signoff-top``                                      6
flow               ``test lint synth equiv ci-layout ci-early-*               2
                   ci-check-layout ci-equiv-routed-* ci-flow-check-*
                   ci-flow-check-bad ci-hier-checks ci-scan-sim``
=================  =========================================================  =======

Every line of a part is led by its name in the log, and its whole output
also goes to ``build/ci/parts/PART.log``. The flow part runs with ``-k``, so
every check runs whatever another gives. At the end a table gives each part's
start, end, duration and result, also in ``build/ci/parts/summary.txt``, and
the run fails if any part failed or left no record, naming it. Every
bad-input check stays where it was.

``make signoff`` runs the layout of both levels first and then these parts
side by side, each again in a serial make at a pinned thread count:

.. list-table::
   :header-rows: 1

   * - part
     - follows
     - threads
     - last measured
   * - layout
     -
     - 14
     - 6 min 23 s with synthesis, in a scratch copy beside CI
   * - aclr_path
     - layout
     - 8
     - 1 h 21 min at 4 threads with no top run beside it, 1 h 56 min beside one
   * - aare_aclr
     - aclr_path, whatever it gives
     - 4
     - 2 h 48 min at 3 threads beside the partition's, about 30 GB
   * - power-ratio
     - layout
     - 4
     - 40 to 50 min, of which 29 min build the gate-level bench
   * - ir-drop
     - power-ratio
     - 4
     - about 2 min
   * - hier-checks, scan-sim, bench-four-state, handoff
     - layout, then each the one before
     - 2
     - a few minutes each

The top's sign-off reads the partition's report, so it starts when that run
ends. The IR drop reads the power check's workload activity. While the
partition's run goes on the parts take 14 threads, and the top's run then
goes on alone at 4, since it took about 30 GB at 3. The lanes of own checks
end well inside the partition's run, so the whole takes the layout and the
two sign-off runs, 4 h 15 min to 4 h 50 min at their measured times and
less at the partition's 8 threads. Each part's start, end and duration go
to the log and to ``build/signoff-parts/summary.txt``, and the parts that
failed are listed at the end. Only a failed layout stops the parts after it.

Result
------

Both runs below started from a clean clone with a build folder of its own
and no sibling shared folder, with an empty home. CI on 4a41393 took 36:09
and passed:

=================  ========  ========  ========  ======
part               start     end       duration  result
=================  ========  ========  ========  ======
bench-aclr_path    02:10:31  02:44:42  0:34:11   pass
bench-aare_aclr    02:10:31  02:46:39  0:36:08   pass
flow               02:10:31  02:38:13  0:27:42   pass
whole run          02:10:31  02:46:39  0:36:08
=================  ========  ========  ========  ======

The bench and coverage checks now end after 16 minutes at both levels, and
the mutant check sets the end: 34 minutes at the partition and 36 at the top. In
the flow part, at 2 threads, routing the partition took 3:37 against 1:57 and
its early sign-off 9:01 against 4:45. The lock check reads N/A, since the
clone has no shared lock to compare with.

The machine was shared. The load average was 1.4 at the start and then
between 10 and 22 on 15 cores, with up to 27 GB in use. Beside the run were
other engineers' layout, IR and bench runs and, for about 20 minutes, a test
of the sign-off parts in a scratch copy that ran a layout at 14 threads and
an RTL bench build at 4.

CI on 490cea0 took 30:54 and passed. The load average was 2.0 at the start
and between 4 and 16 during the run, with up to 13 GB in use, and no test of
this change ran beside it:

=================  ========  ========  ========  ======
part               start     end       duration  result
=================  ========  ========  ========  ======
bench-aclr_path    02:57:16  03:28:00  0:30:44   pass
bench-aare_aclr    02:57:16  03:28:09  0:30:53   pass
flow               02:57:16  03:20:43  0:23:27   pass
whole run          02:57:16  03:28:09  0:30:53
=================  ========  ========  ========  ======

Here the bench and coverage checks ended after 14 minutes and the mutant
checks after 31. In the flow part the partition's routing took 2:57, its
early sign-off 7:26, the top's early sign-off 3:51 and the hierarchy checks
3:16. The flow part ends about 7 minutes before the bench parts, whose
mutant checks now set the end.

Not checked
-----------

* ``make signoff`` was not run whole. Its order, lanes, thread counts and
  failure list were checked with stub targets in a scratch copy, with a
  failing partition run that the top's run still followed and with a failing
  layout that left every other part unrun and listed.
* The top's sign-off at 4 threads alone and the partition's at 8 are not
  measured, nor is their memory at these counts.
* CI was not timed beside a whole sign-off run.
* ``bench-bad``, ``bench-four-state-bad``, ``power-bad`` and ``ir-drop-bad``
  run in neither CI nor ``make signoff``.
