IR analysis against sign-off
============================

The project's static IR check and the sign-off's IR check were compared on
the final layouts of commit 55b6935 (partition 20:06, top 20:08), the ones
that sign-off judged at 3.03%. The check read the top's drop at
``u_path3``'s pins as 4.70 mV (0.75%) on VSS at 463 mW, where sign-off read
19.1 mV at 772.6 mW, about 2.4 times more once scaled to the same load.
Sign-off's voltage and current files of both levels were read as data.

Causes
------

The main cause is the model of a block's current. The layout tool's
analysis spreads it evenly over all of the block's pin metal: 41,664 sinks
on the 62 M6 straps of a partition's VSS pin, one every 0.32 um. Sign-off's
analysis takes one node for the pin, tied to the centre of each pin shape,
so a partition's whole current enters its pins on a single column. In
sign-off's ``VSS.current.csv`` the 62 M6 nodes at x = 438.0 um carry
0.286 A into ``u_path3``, which is its 180.2 mW at 0.63 V, and each strap
takes it in from the vias a few microns either side of that column. The
check now gives each block no current of its own and puts a sink at the
centre of each of its pin shapes, and the sinks' currents are adjusted in
rounds until their drops agree within 0.5%. This is done for the
partitions at the top and for the macros at both levels. It raised the
top's drop at ``u_path3``'s pins 2.4 times.

The second cause is the load. Sign-off counts each macro at its Liberty
power at the workload's activity plus the specification's draw (in the
partition 4.1 mW more for each memory and 8.1 mW for each register file).
A partition then draws 180.2 mW, 101.2 mW of it in the macros, against
107 mW with the draws alone. The check now runs both loads in one session,
and the partitions enter the top with their own runs' power at each load.
Its cells' power agrees with sign-off's to about 1% (79.9 and 79.0 mW a
partition), and its whole die reads 776 mW at sign-off's load.

The resistances were not a cause. The layout databases already hold the
platform's RC values for M1 to M7 and V1 to V8, which sign-off takes from
the kit as well. Sign-off gives M8, M9 and Pad the sheet resistance of M7
(0.401 ohm) and V9 that of V8 (6.3 ohm), because the platform's RC script
stops there. The check had set M8 and M9 to 0.400 ohm. Taking sign-off's
values changed no drop by more than 0.1%. The check now sets the sheet
resistance of each layer directly, because ``set_layer_rc`` reads its value
in the session's units: without Liberty read first, 0.01 kohm/um became
4e-10 ohm a square.

The remaining difference comes from how the two analyses mesh the grid.
They place different numbers of resistors (M1 to M2 in the partition:
373,746 in sign-off's current file, 90,488 in the layout tool's network),
and at the top the check reads 1 to 4% lower than sign-off. At the
partition it reads higher:
the register files' pins 26% on VDD and the worst cell 8.5% on VSS. Most
of the cells' gap lies in M1 along the 18 nm rails, since a third of M1's
sheet resistance brings them below sign-off. Giving V5 an eighth of its
resistance, as its 24 x 288 nm bar cuts count in the technology LEF's cut
classes, closes about a third of the macros' gap. Neither change was kept,
because each would only stand in for the other tool's mesh.

The bump file in the working tree belongs to the next top grid. On the
current layout its feed points still lay on straps of their own nets, so
the feed check passed, and the right-hand partitions read 11.6 to 11.8 mV
instead of 18.2 to 18.5 mV on VDD. Each feed point must now lie on the
centre lines of its net's M9 and M8 straps, which that file fails (624 of
624 VDD points off). The comparison takes the committed bump file, which
matches these layouts (``IR_BUMPS``).

Comparison
----------

Drops in mV on the same layouts. Sign-off's load is 772.6 mW; the check
before the change ran it with each partition at 180.2 mW and each macro
master at its mean Liberty power plus draw (773 mW), and after the change
with its own power (776 mW).

=========================  ======  ========  =========  =========  ==========
point                      rail    sign-off  before     after      after to
                                             (773 mW)   (776 mW)   sign-off
=========================  ======  ========  =========  =========  ==========
top, worst                 VDD     18.68     5.92       18.49      -1.0%
``u_path0`` pins           VDD     11.54     5.87       11.12      -3.7%
``u_path1`` pins           VDD     11.42     5.74       10.95      -4.1%
``u_path2`` pins           VDD     18.38     5.79       18.18      -1.1%
``u_path3`` pins           VDD     18.68     5.92       18.49      -1.0%
top, worst                 VSS     19.08     7.91       18.71      -1.9%
``u_path0`` pins           VSS     15.97     6.30       15.47      -3.1%
``u_path1`` pins           VSS     15.63     5.71       15.13      -3.2%
``u_path2`` pins           VSS     18.80     7.18       18.42      -2.0%
``u_path3`` pins           VSS     19.08     7.91       18.71      -1.9%
partition, worst           VDD     2.00      2.47       2.52       +26%
partition, worst           VSS     2.97      3.23       3.23       +8.5%
=========================  ======  ========  =========  =========  ==========

The top's worst lies at ``u_path3``'s pins in both analyses. At the
specification's draws (463 mW), which sign-off does not run, the check's
worst at the top went from 3.81 to 10.94 mV on VDD and from 4.70 to
11.06 mV on VSS. Each step at ``u_path3``'s VSS pins, from the check's
earlier figure:

=====================================================  ==========
check                                                  mV
=====================================================  ==========
earlier check, macros at the specification's draws     4.70
at sign-off's load                                     7.91
current tied at the centres of the pin shapes          18.70
sign-off's resistances for M8, M9, V9 and Pad          18.71
sign-off                                               19.08
=====================================================  ==========

Per-instance check
------------------

``make ir-drop`` took 4 min 12 s on 4 threads for both levels and both
loads. The total adds the top's drop at an instance's pins to the
partition's own worst drop, at each load (lines of ``build/ir/summary.txt``,
commit ed405b9)::

  instance  rail load  |      macros at the specification's draws      |       sign-off's load (Liberty + draws)
  u_path2   VDD  full  |    10.75  1.71%   1.80  0.29%  12.55  1.99%   |    18.18  2.89%   2.52  0.40%  20.69  3.28%
  u_path2   VDD  1.25x |    13.43  2.13%   2.25  0.36%  15.68  2.49%   |    22.72  3.61%   3.14  0.50%  25.87  4.11%
  u_path3   VSS  full  |    11.06  1.76%   3.23  0.51%  14.29  2.27%   |    18.71  2.97%   3.23  0.51%  21.94  3.48%
  u_path3   VSS  1.25x |    13.83  2.20%   4.03  0.64%  17.86  2.84%   |    23.39  3.71%   4.03  0.64%  27.43  4.35%

At the specification's draws every instance passes: the worst total is
2.84% at 1.25 times full load (VSS, ``u_path3``), and the top's worst drop
is 1.76% against its 1.8% share. At sign-off's load the check fails on 14
figures, among them every instance's VSS share at the top (2.40 to 2.97%)
and the worst total of 4.35% at 1.25 times full load. Sign-off's own parts
add up to 3.50% for ``u_path3`` on VSS at full load, where the check reads
3.48%.

``make ir-drop-bad`` failed on each bad input: feed points 1 um off their
straps' centre lines (``624 of 624 feed points of VDD lie off the centre
lines``), the top's VSS voltage file at sign-off's load removed (``no
voltage file``), and a limit of 0.01% at the specification's draws (8
failures). Limits of 100% passed.

Not closed
----------

* The top's grid misses its 1.8% share at sign-off's load on every
  instance's VSS pins and on ``u_path2`` and ``u_path3``'s VDD pins, as
  sign-off's IR item in the open items says.
* The partition's own drop reads 0.5 mV (VDD) and 0.25 mV (VSS) above
  sign-off's, from the mesh of the layout tool's analysis. The check errs
  on the high side there.
* The four partition instances take the same activity from the workload,
  so their own drops are equal. A workload that loads them unevenly was not
  run.
