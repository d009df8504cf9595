Release 1.1: sign-off run with the failing inputs
=================================================

``make signoff`` on a clean clone of commit a528deb with an empty build
folder, started on 2026-12-27 at 04:34 UTC. It is the run of
``runs/12-release-1.1-final-run.rst`` with more own checks in it, and no
change to the design, the constraints or the layout scripts: the DEF of the
partition, of 1.0's top and of the ECO'd top equal that run's by checksum.

Why this run
------------

The CI run on commit 927cc67 stopped on a full disk: in the flow part the
ECO's GDS copy stopped with "No space left on device", and the mutant
checks of both bench parts stopped at a compile a few seconds later (their
compile logs were not kept, so that these stopped for the same reason is
inferred from the time and was not read). Results of earlier whole runs,
kept on the same disk outside the checkout, had filled it; they were
deleted. CI now prints the build disk's free space at the start, the least
of it during the run (sampled every 30 s) and the build folder's size at the
end, so that a full disk shows as such. On commit 8df333c a whole
``.ci/run`` with an empty HOME then passed in 43 min 2 s, with 88.1 GB free
at the start, at least 81.6 GB free throughout and a build folder of 6.2 GB
at the end.

What changed since the run of ``runs/12-release-1.1-final-run.rst``
--------------------------------------------------------------------

- The power, IR drop and four-state parts run their checks' failing inputs
  after the check, on the results it left: ``power-bad`` (a limit of 0.01%,
  an idle run with a third of its pins annotated, a missing activity file),
  ``ir-drop-bad`` (feed points 1 um off their straps, a missing VSS voltage
  file, a limit of 0.01%, and limits of 100% that must pass), and
  ``bench-four-state-bad``, ``bench-bad`` and ``bench-invariants-bad``.
- The other lane of own checks ends with the metal-only change of one bit
  and its frozen check (``eco-metal``).
- Not part of this run: CI's ``bench-eco`` part now also runs
  ``bench-four-state-bad`` and ``bench-invariants-bad`` (commit 6630ca0).
  ``bench-bad`` stays out of CI, as it needs 1.0's bench built in
  Verilator: with it the part took 44 min beside this run, against 29 min in
  the CI run above.

Parts
-----

``make signoff`` printed this table at its end; it ran 3 h 59 min, and
every part passed:

::

    part               start     end       duration  result
    layout             04:34:11  04:41:21  0:07:10   pass
    aclr_path          04:41:21  05:49:14  1:07:53   pass
    aare_aclr          05:49:15  06:56:23  1:07:08   pass
    aare_aclr_eco      06:56:23  08:32:37  1:36:14   pass
    ir-signoff         06:56:23  06:56:40  0:00:17   pass
    eco-ir-signoff     08:32:37  08:32:41  0:00:04   pass
    power-ratio        04:41:21  05:48:35  1:07:14   pass
    ir-drop            05:48:35  05:58:17  0:09:42   pass
    eco-power-ratio    05:58:17  07:38:56  1:40:39   pass
    eco-ir-drop        07:38:56  07:47:09  0:08:13   pass
    check-layout       04:41:21  04:41:23  0:00:02   pass
    hier-checks        04:41:23  04:43:40  0:02:17   pass
    scan-sim           04:43:40  04:44:00  0:00:20   pass
    bench-four-state   04:44:00  04:58:28  0:14:28   pass
    eco-check-layout   04:58:28  04:58:29  0:00:01   pass
    eco-hier-checks    04:58:29  05:01:13  0:02:44   pass
    eco-scan-sim       05:01:13  05:01:33  0:00:20   pass
    eco-bench-four-state 05:01:33  05:01:35  0:00:02   pass
    eco-equiv          05:01:35  05:01:46  0:00:11   pass
    eco-metal          05:01:46  05:03:42  0:01:56   pass
    handoff            08:32:37  08:32:54  0:00:17   pass
    all                04:34:11  08:32:54  3:58:43

The run took 20 minutes longer than that of runs/12. The
``bench-four-state`` part now builds 1.0's bench in Verilator for
``bench-bad`` (about 14 minutes). From 06:54 to 07:38 CI's ``bench-eco``
part ran beside it, and from 08:07 a whole CI run, on the same cores as
the ECO'd top's sign-off (DRC 5,764 s, against 5,522 s before).
Memory, sampled each minute, peaked at 38.4 GB of 47.

Failing inputs
--------------

Each was seen to fail, as it must:

::

    power-ratio| limit below the measured ratio:
    power-ratio| failed: ratio 10.91% above the limit of 0.01%
    power-ratio| idle figures with a third of the pins annotated:
    power-ratio| failed: idle run: 33.33% of pins annotated, below 90%
    power-ratio| missing activity file:
    power-ratio| Error: power_window.tcl, 6 no activity file build/power/bad/none.saif
    ir-drop| Error: 624 of 624 feed points of VDD lie off the centre lines of its M9 M8 straps
    ir-drop| ir-drop: error: build/ir/bad/aare_aclr/signoff/VSS.csv: no voltage file
    ir-drop|   spec load, u_path3 VSS: total 0.66% over 0.01% (0.82% at 1.25x over 0.0125%)
    bench-four-state| the corrupted expected value was caught
    bench-four-state| the unknown irq_alarm was caught
    bench-four-state| product: the broken invariant was caught
    bench-four-state| transform: the broken invariant was caught
    bench-four-state| done: the broken invariant was caught
    bench-four-state| stream: the broken invariant was caught
    bench-four-state| mask: the broken invariant was caught

and the IR summary with limits of 100% passed (``result: PASS``).

The metal-only change:

::

    eco-metal| metal change: bit 1 select eco_revision_select_1 from eco_revision_bit_1 to eco_revision_spare_bit_1, driven by eco_revision_spare_1 (TIEHIx1_ASAP7_75t_R)
    eco-metal| PASS  frozen       6 of 6 items passed, 102 s

Verdicts
--------

Each with ``--release``:

::

    SIGNOFF PASS aclr_path: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS aare_aclr: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS aare_aclr_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
    PASS  frozen       7 of 7 items passed, 206 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s

The figures of the ECO'd top in its report equal those of
``runs/12-release-1.1-final-run.rst``: setup slack at SS +17.6 ps (func and
mbist) and +371.9 ps (shift), hold at FF +14.3 ps; cells_moved 0,
cells_added 48, cells_removed 2, nets_rerouted 98; IR 4.23 mV (0.67%). The
own checks gave the same figures too: flat setup +12.4 ps at SS and hold
+14.4 ps at FF, SLVT 10.73%, idle to full 10.91%, own IR 6.02 mV (0.96%) at
1.25 times sign-off's load.

CI on the final code
--------------------

A whole ``.ci/run`` with an empty HOME on a clean clone of commit 6630ca0,
started at 08:07 beside the ECO'd top's sign-off of this run, passed in
43 min 33 s: ``bench-aclr_path`` 40:27, ``bench-aare_aclr`` 43:18, ``flow``
36:42 and ``bench-eco`` 30:03, whose four-state run caught the unknown
``irq_alarm`` and each of the five broken invariants. It started with 63.7 GB
free, had at least 57.0 GB free throughout and left a build folder of
6.2 GB.

What failed or went unchecked
-----------------------------

- Sign-off counts 48 of the 64 added cells, as the 16 spare ties have no
  connection in its netlist.
- The figures in ``runs/signoff.csv`` are still those of the partial run of
  ``runs/11-release-1.1-eco.rst``; the record check compared with them and
  passed.
- ``bench-bad`` runs in ``make signoff`` only; ``power-bad`` and
  ``ir-drop-bad`` need the hour-long power analysis and run in ``make
  signoff`` only.
- The known open items of release 1.0 stand for 1.1 as well (README).
