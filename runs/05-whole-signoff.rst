First whole sign-off
====================

The whole sign-off command ran for the first time on both levels, on the
layouts of commit 2ce0b4c (the partition's routed database from CI's run on
4135fef, finished with fill and GDS). It was then run again on the layouts
of the fixes below.

First run
---------

The partition's run took 81 minutes on 4 threads and ended in SIGNOFF FAIL
with 24 checks passed. Setup was met at every corner (worst +13.0 ps at SS)
and coverage, mutants, DRC, LVS, equivalence, crossings and power passed.
It failed on these:

==========  ==========================================================  ==================================
check       finding                                                     cause
==========  ==========================================================  ==================================
structure   10 unread inputs, ``bus_wdata[30:21]``                      reserved register bits, not listed
slack       hold at FF -10.3 ps, 246 of 37,970 endpoints, -709 ps       pin registers of ``coef_data``,
                                                                        ``rst_n`` and scan inputs
ir          VDD 15.6 mV (2.48%), VSS 14.2 mV (2.26%), limit 0.6%        one 0.12 um M5 strap a register
                                                                        file, thin rails near clock buffers
record      no row in the run table of the sign-off command             first run
==========  ==========================================================  ==================================

The top's run was stopped after its timing checks, which passed (63 of 63
slack items), because its layout check had already failed: the top's GDS
held the partition as an empty cell, while the sign-off compares it with
the partition's own GDS.

The project's own IR check then found the top's grid far weaker than the
partition's. On the same layouts, with a vectorless full load of 1.08 W for
the die, the top dropped 90 to 133 mV (14 to 21%) from the bumps to the
partition pins. Setting layers to near zero resistance showed that M8 and M9
caused about 65% of it and M7 about 30%.

Fixes
-----

* Hold at the partition's pin registers. Setup at SS and hold at FF left
  these registers no common window: the repair's own log reads "190
  endpoints that miss hold take setup slack, which setup repair has to win
  back". The pin registers share only the first 70 ps of the clock path with
  the mean register, so the derates act on the rest at both corners. The
  partition's input hold now counts 20 ps of the top register's
  clock-to-output, which is about 45 ps with its output inverter at FF
  (commit 60ba9f1). The flow then met hold at FF with +4.4 ps and setup at SS
  with +8.9 ps.
* The reserved bits of the partition's register bus are listed as unread
  inputs with their reason (commit d2d8c6c).
* The top's GDS takes the partition's own layout (commit c9d24b7).
* Denser grids at both levels (commits 54cb3b4, 19d9327, 424b68c). The
  partition's M5 straps went from 5.4 to 1.5 um and its M6 supply pins from
  5.4 to 2.7 um, and each macro got wide M5 straps of its own. The top's M8
  and M9 carry 2 um straps in eight pairs to a bump pitch, its M7 over the
  partitions stands at 1.28 um, and each bump feeds the grid over a 25 um
  pad. Denser M5 in the partition costs setup: at 1.2 um the partition
  missed by 38 ps, at 1.5 um it kept +0.2 ps in the flow's timing.

========================================  ==============  ==============
project's own IR check, worst total       old grids       new grids
========================================  ==============  ==============
vectorless full load (1.08 W)             16 to 26%       1.7% cell by
                                                          cell
workload activity (0.46 W)                not run         1.26% (VSS,
                                                          u_path3)
========================================  ==============  ==============

Final run
---------

Both levels were laid out again at commit 55b6935 and signed off with
``--record``, the partition on 4 threads and the top on 3 beside it. The
layouts are deterministic: the partition and the top came out with the same
netlists as the grid experiments before them.

The partition passed: ``SIGNOFF PASS aclr_path: 27 passed`` in 1 h 56 min.

=====================  ==================================================
check                  partition
=====================  ==================================================
setup at SS            +14.3 ps in func and mbist, +2,343 ps in shift
setup at FF            +136.0 ps
hold at FF / SS        +10.7 ps / +29.4 ps in every mode
clock skew             26.5 ps (sign-off's own), port registers 13.7 ps
power at the workload  180.2 mW (101.2 mW of it in the macros)
IR drop                VDD 2.0 mV (0.32%), VSS 2.97 mV (0.47%), limit 0.6%
DRC, LVS               0 violations, 0 router violations; LVS 7 of 7
coverage               100% of lines and of branches
mutants                30 of 30, and 18 of 20 in control logic
=====================  ==================================================

The top's run passed every check that had its inputs, among them slack (63
of 63 items: setup +24.1 ps at SS, hold +10.0 ps at FF), LVS with the
partition's GDS inside, crossings, coverage and the gate simulations. Its
power and IR checks stopped with an error, because they read the partition's
own power from the partition's report, which the partition's run had not
written yet when the top reached them (``macro.report: there is no file
build/signoff/aclr_path/report.json``). Its levels check stopped on the same missing
report. The top's verdict was SIGNOFF FAIL with 25 checks passed, in 2 h 48
min. Its DRC check found 8,704 markers of rule M4.W.3 (an M4 width that is
an even multiple of the minimum) at the partition's north macros, at the M4
pads of the grid's vias onto the macros' supply stripes. The partition's own
DRC run sampled 75 of its 374 windows and missed them.

Power, IR and levels were run again alone once the partition had passed.
Power passed at 772.6 mW and levels passed. IR failed: VDD 18.7 mV (2.96%)
and VSS 19.1 mV (3.03%) against the top's 1.8% share, at ``u_path3``'s
supply pins. The sign-off counts each partition at 180.2 mW, 101 mW of it
from the macros' Liberty, where the project's own check takes the
specification's macro draws (107 mW a partition), and its analysis read the
earlier grid about 1.8 times higher than the project's tool did.

Not run or not closed
---------------------

* Flat timing across the hierarchy misses setup by 6.2 ps at
  ``irq_alarm[0]``, ``irq_alarm[1]`` and ``irq_done`` in func and mbist at
  SS. The top's output budgets count from the mean clock arrival, which lies
  28 ps earlier once the partitions' registers are counted. The top timed
  alone meets them with +24.1 ps. It stands in the open items.
* The partition's setup margin in the flow's own timing is +0.2 ps (sign-off
  reads +14.3 ps), because the denser M5 grid takes routing; a denser grid
  missed setup.
* The die-area goals were added after these runs started, so they were not
  judged here.

Mutants
-------

The bench gained measurements whose spectra it predicts itself (an impulse
in two channel layouts, full-scale levels on every tap and lane, every
channel's sum above 2^34), a lower bound on the memory test's length, read
data 0 on a write acknowledge, and the check that no control output is
unknown after reset. The final runs caught 30 of 30 drawn mutants and 18 of
20 in control logic at the partition, and 28 of 30 and 19 of 20 at the top.
These survived. The reasons given for them were later checked as invariants
of the bench (run record Mutant invariants), and the first proved wrong: a
measurement at the ports now catches it.

* ``rtl/path_power.sv:66`` (top): the changed match turns the top digit of
  a part between -16384 and -1 into a zero digit without its sign, which
  gives the same row sum.
* ``rtl/path_chacc_product.sv:19`` (top): the inverted bit is ANDed with a
  bit of the other operand that is always 0.
* ``rtl/aclr_path.sv:163`` (top): the transform has no reset of its own, and
  ``seq_clear`` clears it before every run.
* ``rtl/path_binstat.sv:193`` (partition): ``done`` is ANDed with the
  channel accumulators' flag, which always rises later and is cleared at
  the same time.
* ``rtl/path_binstat.sv:245`` (partition): it changes ``res_data`` only while
  ``res_valid`` is low, which the interface leaves open.
