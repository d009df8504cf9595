Release 1.1: the REVISION ECO
=============================

Release 1.1 adds the read-only REVISION register at top address 0x0023,
reading 0x00000101, as an ECO on the top's routed 1.0 database. The RTL,
testbench, constraints and flow scripts of 1.0 are unchanged: the RTL and
bench change is ``eco/revision.patch``, which make applies to a copy
(``build/eco/src``), and the ECO is ``flow/scripts/eco_revision.tcl``,
which starts from the 1.0 ``6_final.odb`` that make rebuilds. The partition
is unchanged, and the ECO'd top is judged on 1.0's partition views and
sign-off report.

The figures below come from ``make signoff`` on a clean clone of commit
7cbacb1 with an empty build folder (the final run of release 1.1), except
where a line names another run.

The change
----------

The patched RTL decodes a REVISION read as ``exec && kind_top &&
cmd_addr[5:0] == 0x23`` and then loads bits 15:0 of the read data register
``rdata_q`` from 16 tie cells, after the read mux of 1.0 and in place of its
value. Bits 31:16 keep the mux's value, which is 0 at that address. This
form, rather than a case item of the read mux, keeps the change clear of the
mux's own decode (``stall`` and ``refuse_memory``), so that the ECO's logic
is exactly the patched RTL's, state by state. A first version with a case
item made the ECO differ from its synthesis in states that no read reaches
(``kind_top`` and ``kind_coef`` both set), and sign-off's equiv check failed
16 registers, ``u_hub.rdata_q[15:0]``.

The ECO's plan (``eco_plan.txt`` beside the ECO layout):

=========================  ==================================================
cells                      what they do
=========================  ==================================================
10 BUFx2                   one beside each register that the decode reads
                           (``state``, ``kind_top``, ``cmd_addr[5:0]``), so
                           that the long branch to the decode does not load
                           the read mux's own decode
AND3, AND2, NOR3, NOR2,    the decode of exec, kind_top and 0x23, and its
AND4x2, INVx3              inverse for the selects
14 AO22x1 (SLVT)           the select of bits 0 to 9 and 12 to 15 between
                           the read mux and ``rdata_q``
2 OAI22x1 (SLVT)           the select of bits 10 and 11, whose read mux ends
                           in an inverter that only the register reads: the
                           OAI22 takes the inverter's input and the tie of
                           the inverse value, and the inverter is removed
16 tie cells               one a bit, TIEHI for bits 0 and 8 (TIELO and TIEHI
                           swapped on bits 10 and 11)
16 spare tie cells         the other value beside each, unconnected
=========================  ==================================================

The 64 cells were placed by the detailed placer with every 1.0 cell locked,
into room made by taking out the fillers and decaps within 1.2 um across and
0.3 um up of each new cell (216 of them); the rows were filled again
afterwards. Routing ran incrementally on the 74 nets whose pins changed.
Every other net was held as fixed wiring, except 71 whose M1 or M2 metal
lay over a new cell's signal pin; clock nets were always held. A first
version that held nothing rerouted 166 neighbours of the new wires, one
clock leaf net among them. Holding every net also failed, as the router
found no access point for a select's pin (DRT-0073).

Frozen figures
--------------

Sign-off's frozen check compares the ECO'd top with the 1.0 DEF, keeping
ports, pins, pin order, outline, clock tree and placement; the two removed
inverters are listed under ``except`` with their reason.

===============  ====  ================  =======================================
figure           run   goal (the plan)   note
===============  ====  ================  =======================================
cells_moved      0     at most 0
cells_added      48    at most 64        sign-off counts cells of the netlist;
                                         the 16 spare ties have no connection
cells_removed    2     at most 2         the two inverters; fillers not counted
cells_resized    0
nets_rerouted    98    at most 145       48 new nets and 50 of 1.0: the 26
                                         rewired and 24 of the 71 over new pins
===============  ====  ================  =======================================

Timing before and after
-----------------------

Sign-off's slack of the top in ps, 1.0 from the final run of release 1.0
(8df74b5) and the ECO'd top from this run. TNS is 0 everywhere.

===========  ======  =============  =============  ==============  ==============
mode         corner  setup, 1.0     setup, ECO     hold, 1.0       hold, ECO
===========  ======  =============  =============  ==============  ==============
func, mbist  SS      +17.6          +17.6          +33.3           +33.3
func, mbist  TT      +150.5         +150.5         +21.5           +21.5
func, mbist  FF      +189.7         +189.0         +14.3           +14.3
shift        SS      +371.9         +371.9         +33.3           +33.3
shift        FF      +520.7         +520.7         +14.3           +14.3
===========  ======  =============  =============  ==============  ==============

The ECO's column comes from the recording run of the ECO'd top (below),
and the ECO's sign-off in this clone gave the same figures. The worst setup path of both tops is
still ``ddc2_data[48]`` to ``u_ddc.pin_data[160]``. The read data register
of REVISION is the worst of the ECO's own paths: flat timing across the
hierarchy (own ``eco-hier-checks``) reads setup at SS +12.4 ps from
``u_hub.cmd_addr[1]`` to ``u_hub.rdata_q[12]``, where 1.0 reads +16.2 ps
on another path, and hold at FF +14.4 ps in both. Both meet the +10 ps and
+5 ps that release 1.1 must keep.

The ECO's own timing step (``make eco-report``, the flow's timer on the
ECO's extraction) holds the read data register's endpoints to 10 ps of
setup and 5 ps of hold in every mode: worst setup +12.4 ps at
``rdata_q[12]``, worst hold +33.3 ps at FF. It fails a margin of 1000 ps,
as CI shows on every run. Without the inverter fold of bits 10 and 11 the
worst was +9.7 ps at ``rdata_q[11]`` by that timer and +15.7 ps by sign-off.

IR drop and DRC
---------------

Sign-off's IR of the ECO'd top equals 1.0's: VDD 3.95 mV (0.63%) and VSS
4.23 mV (0.67%) against the top's 1.8% share, and its DRC judged no marker
in the sampled windows, as for 1.0. The project's own analysis on the ECO'd top (``eco-ir-drop``, on the activity
of the patched workload run) reads the same worst drop as on 1.0: 6.02 mV
(0.96%) at 1.25 times sign-off's load, VSS of ``u_path0``, and 5.23 mV
(0.83%) at the specification's macro draws, against 3%. The router left no
violation after the ECO's route, and the recording run's routing check
passed with 0 router violations and 607,308 um of wire (1.0: 606,881 um).

Metal-only change of one bit
----------------------------

``make eco-metal`` copies the ECO'd top, moves the select of bit 1 from its
TIELO to the TIEHI beside it by metal alone (every other net held), and runs
``signoff run signoff/aare_aclr_metal.toml --only frozen`` with ``keep`` of
base layers, ports, pins, pin order, outline and clock tree against the
ECO'd top. In this run's clone, after its layout:

::

    PASS  frozen       6 of 6 items passed, 68 s
    base_layers 0 changes, ports 0, pins 0, pin_order 0, outline 0, clock_tree 0
    cells_added 1, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 2

The added cell is the spare tie, which was in the base layers already and
now drives a net, so sign-off's netlist counts it. The two rerouted nets
are the old and the new tie net of bit 1.

Parts
-----

``make signoff`` printed this table at its end. It ran 2 h 57 min; two
parts failed, and the table says why below it.

::

    part               start     end       duration  result
    layout             17:28:36  17:34:55  0:06:19   pass
    aclr_path          17:34:55  18:30:00  0:55:05   pass
    aare_aclr          18:30:00  20:25:17  1:55:17   pass
    aare_aclr_eco      18:30:00  18:44:30  0:14:30   fail, exit 137
    ir-signoff         20:25:17  20:25:28  0:00:11   pass
    eco-ir-signoff     18:44:30  18:44:30  0:00:00   fail, exit 2
    power-ratio        17:34:55  18:34:53  0:59:58   pass
    ir-drop            18:34:53  18:41:00  0:06:07   pass
    eco-power-ratio    18:41:00  19:53:54  1:12:54   pass
    eco-ir-drop        19:53:54  20:00:51  0:06:57   pass
    check-layout       17:34:55  17:34:56  0:00:01   pass
    hier-checks        17:34:56  17:37:18  0:02:22   pass
    scan-sim           17:37:18  17:37:34  0:00:16   pass
    bench-four-state   17:37:34  17:37:36  0:00:02   pass
    eco-check-layout   17:37:36  17:37:37  0:00:01   pass
    eco-hier-checks    17:37:37  17:39:54  0:02:17   pass
    eco-scan-sim       17:39:54  17:40:14  0:00:20   pass
    eco-bench-four-state 17:40:14  17:40:16  0:00:02   pass
    eco-equiv          17:40:16  17:40:28  0:00:12   pass
    handoff            20:25:17  20:25:33  0:00:16   pass
    all                17:28:36  20:25:33  2:56:57

The partition passed its whole sign-off with the release bars (``SIGNOFF
PASS aclr_path: 28 passed``), and so did 1.0's top (``SIGNOFF PASS
aare_aclr: 29 passed``), with every figure as in the final run of 1.0.

The ECO's sign-off was killed by the kernel for memory 14 minutes in, as
the two tops' sign-offs, the ECO's power run and a recording run of the
ECO's figures, started by hand in the project's checkout, ran side by side
(38 GB of 47 in use at the last sample before it, taken each minute).
By then it had also failed its design check: the patched bench had 13 runs,
one over sign-off's 12. The revision checks were moved to the end of
the ``bist`` run (commit 60e716e), the clone was brought to that commit and
then to 5488f98, which adds the recorded figures, and the ECO's sign-off
was started again by hand. Run at 4 threads beside the rest, it built one
bench at a time and was stopped after 90 minutes. Run again alone at 14
threads from 20:30, it passed in 64 min 39 s with the release bars:

::

    SIGNOFF PASS aare_aclr_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
    PASS  drc          3 of 3 items passed, 3864 s
    PASS  mutants      2 of 2 items passed, 3867 s
    PASS  record       21 of 21 items passed, 0 s

Every check of the whole sign-off passed, among them design (12 bench
runs), equiv, rtl, bench and gatesim with the revision checks, coverage
(100% of lines and branches), mutants (29 of 30, 19 of 20 control; the two
survivors are in the partition's RTL), frozen and goals, IR
(top VDD 3.95 mV, 0.63%, VSS 4.23 mV, 0.67%, against 1.8%) and DRC. After
it, ``make eco-handoff`` wrote 1.1's hand-off again with the sign-off drop in
its grid description. ``make eco-ir-signoff`` stopped: its script checks
that the top's report is named ``aare_aclr``, and the ECO's is
``aare_aclr_eco``.

The recording run, ``signoff run signoff/aare_aclr_eco.toml --only
bench,size,placement,exceptions,constrained,crossings,slack,power,routing
--record`` in the project's checkout on the same ECO layout (its DEF,
netlist and SPEF equal this run's by checksum), passed all nine checks and
wrote the 19 figures of ``runs/signoff.csv``: among them setup +17.554 ps
and hold +14.349 ps, power 776.18 mW, wire 607,308 um. Its bench had the 13
runs of the earlier patch; the figures that it records come from the
``workload`` and ``idle`` runs, which the move of the revision checks does
not touch.

In the clone, after the patch changed, the four-state run of the patched
bench passed again (``BENCH PASS``), the ECO's power run had built its RTL
bench from the earlier patch and its gate-level bench from the later one,
whose ``workload`` and ``idle`` windows are the same, as its own check of
the windows confirms, and ``make eco-metal`` gave the result above. The
hand-off part of ``make signoff`` wrote 1.1's views before the ECO's
sign-off report existed; ``make eco-handoff`` wrote them again after it.

What failed or went unchecked
-----------------------------

- The per-instance IR totals and maps from the ECO's sign-off files did not
  run: ``eco-ir-signoff`` stops, as ``scripts/ir_signoff_maps.py`` expects
  the top's report to be named ``aare_aclr``. Sign-off's own IR of the
  ECO'd top passed, and the own ``eco-ir-drop`` reads 0.96% in total.
- ``make signoff`` did not run in one piece: two of its parts failed, and
  the ECO's sign-off was rerun by hand in the same clone after two commits
  that change the patch's bench and the recorded figures. Running both tops
  at 5 threads beside the power runs was not tried without the extra
  recording run, so it is not known whether it fits the machine's memory
  alone.
- CI (``make ci``) was not run in full on this work. Two starts on a clean
  clone were stopped, one by a memory guard after 16 min beside the sign-off
  runs and one by hand after 15 min to free the machine. Its new steps were
  run by hand: the ECO from the top's ``5_route`` stage with its timing
  report (worst touched setup +12.4 ps), the timing check failing on a
  margin of 1000 ps, the proof of the ECO's netlist (equivalent), and the
  patched bench in Verilator (every run passing, before the revision checks
  moved to the ``bist`` run).
- The ECO script's check that no 1.0 cell moved was not seen to fail on a
  bad input. The hand-off's checksum comparison of the partition's files
  was: with one line added to a copy of the partition's LEF it stopped with
  "differs from ... aclr_path.lef, which the ECO's sign-off read".
- Sign-off counts 48 of the 64 added cells, as the 16 spare ties have no
  connection in its netlist.
- The known open items of release 1.0 stand for 1.1 as well (README).

The first four items were taken up after this run: ``make signoff`` ran in
one piece with every part passing, ``eco-ir-signoff`` among them, a whole
CI run passed on a clean clone, and the no-move check was seen to fail on a
moved cell (``runs/12-release-1.1-final-run.rst``).
