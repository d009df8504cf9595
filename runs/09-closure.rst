Closure of DRC, static IR and flat timing
=========================================

The whole sign-off of commit 55b6935 passed the partition and failed the top
on DRC (8,704 markers of M4.W.3) and static IR drop (3.03% against the top's
1.8% share), and flat timing missed by 6.2 ps at three interrupt outputs.
Each was traced to its cause on that layout, and the fixes went into one
set of layouts, built at 9eb9313 (partition and top).

DRC: M4.W.3 at the memories' supply vias
----------------------------------------

M4.W.3 forbids an M4 shape whose vertical width is an even multiple of the
24 nm minimum. The grid generator sizes a via's M4 pad to the whole crossing
of the M4 stripe and the strap above it, and each memory's M4 supply stripe
is 96 nm tall, so every M4-M5 via of the macro grids had a 312 x 96 nm pad
(``VIA45_1_5_58_58``, 5 cuts in one row). Where the memory has no layout,
sign-off checks it by its pins alone and the pad stands on its own: two
markers a via. The partition's own deck run had sampled other windows. The
top's own memory grid drew the same via (10,724 of them, against 10,064 in
the partition), so both were changed.

A hook after the grid is built replaces each supply via whose M4 pad is an
even multiple of the minimum by a copy whose pad covers only its row of
cuts, 24 nm tall with no end enclosure across the layer, as the kit's own
VIA45 has. It stops the flow if such a pad is left. The marker count after
the change is in the whole runs below.

Static IR drop at the top
-------------------------

A replica of sign-off's analysis (the same database, layer and via
resistances, per-instance power, bump feed points and solver, run by a
scratch script outside the project) reproduced sign-off's figures exactly
on the 55b6935 layout: 18.67 mV VDD and 19.08 mV VSS at ``u_path3``. The
drop was split by layer by setting the resistance of the layers from the
bumps downwards to nearly zero, one more at a time, and taking the
difference at each instance's pins (mV, 772.6 mW):

.. list-table::
   :header-rows: 1

   * - part of the path
     - VDD u_path3
     - VDD u_path0
     - VSS u_path3
     - VSS u_path0
   * - bump pads and M9
     - 6.69
     - 5.06
     - 9.48
     - 8.70
   * - V8 (M8-M9)
     - 1.25
     - 0.91
     - 1.33
     - 0.84
   * - M8
     - 5.78
     - 0.62
     - 2.59
     - 0.75
   * - V7 (M7-M8)
     - 1.55
     - 1.55
     - 1.17
     - 1.17
   * - M7
     - 1.81
     - 1.81
     - 1.61
     - 1.61
   * - V6 onto the M6 pins
     - 1.58
     - 1.58
     - 0.95
     - 0.95
   * - M6 pin
     - 0.01
     - 0.01
     - 1.95
     - 1.95
   * - total
     - 18.67
     - 11.54
     - 19.08
     - 15.97

Sign-off draws a hardened block's current from one node at the centre of
each of its supply-pin shapes. Each partition pin was one M6 strap across
the whole partition, so all of a partition's 286 mA entered on one vertical
line through its centre, 62 nodes of 4.6 mA each. The drop was then set by
how far the bumps of each net stand from that line along M9, and by M8
across to it. The partitions stand 12 um from the west edge and 1.5 um from
the east one, while the bump columns were centred on the die: the east
partitions' centre lines fell 41 um from a bump column where the west ones
fell 9 um, so ``u_path2`` and ``u_path3`` carried 5 mV more in M8 and were
worst although the four partitions are alike. VSS was worse than VDD on
every partition because along the west partitions' line the checkerboard
put VSS bumps 75 um from the partition's outer end, against 44 um for VDD,
and because the VSS M7 straps miss the centre node by 0.63 um, which the
VDD ones do not (the 1.95 mV in the M6 pin).

The fixes, each judged in the replica before a layout:

* The partition's M6 supply straps are cut into 16 segments, each a pin of
  its own, with 0.24 um gaps midway between M5 straps so that no via lands
  in a gap. Sign-off then draws the partition's current from 992 nodes
  spread over the partition, as its cells draw it. At the pins: 8.9 to
  13.3 mV with whole straps, 4.6 to 5.1 mV with 4 segments, 2.2 mV with 8
  and 1.3 to 1.4 mV with 16 (bumps centred as below).
* The bump columns are centred on the span of the partitions, so the
  column pattern is mirror-symmetric over the two partition columns. With
  whole straps this alone took the east partitions from 18.7/19.1 mV to
  8.9/13.1 mV. Shifting the rows by up to 13 um helped one partition row
  and hurt the other, and shifting the columns broke the symmetry, so the
  array stays centred.
* The V6, V7 and V8 arrays may take up to 4 x 8, 8 x 8 and 10 x 10 cuts
  (4 x 4, 4 x 4 and 6 x 6 before). Each stays inside its M7 strap and takes
  no routing track.

On the layout of 9eb9313 the replica reads 3.9 mV VDD and 4.2 mV VSS worst
on the die (0.62% and 0.67%), 1.3 to 1.4 mV at the partitions' pins. The
worst point is now in the top's own cells at the spine's west edge. Sign-off's
own figure is in the whole run below.

Flat timing at the interrupt outputs
------------------------------------

The interrupt registers stand at the spine, 230 um from their pins on the
west edge: the channels hold no registers, and the pin-register placement
found its nearest free row there. Their output paths took 242 ps, with
three repeaters. The tree clocked them with the top's registers, and across
the hierarchy the output budget counts from the mean arrival of all
registers, which the partitions' registers pull 28 ps earlier (76 ps on the
later layouts), since the partitions' trees reach their registers earlier
than the top's tree reaches its own.

The first fix hung the five registers on the net above their leaf buffer
(9eb9313). Flat timing then passed at these outputs, but the registers
launched 63 ps before the top's mean arrival, and sign-off's port skew
allows 33.9 ps (5% of the period): the top's whole run of 9eb9313 failed
``clocks`` on them. Behind a BUFx12 of their own on that net (a5e13ea) they
stand 18 ps before the mean at SS, and flat timing reads +38.7 ps at the
interrupt outputs (+76.6 ps with the top alone).

The top's rebuilt tree brought the DDC input registers at the south end of
the spine 110 ps before the mean arrival that their input budget counts
from. The flow, with both corners loaded, padded their inputs for hold (two
HB cells and a buffer, 235 ps at SS) and the final report missed setup by
11.5 ps there, where the hold slack at FF was +72 ps. These 224 registers
now sit behind a buffer of their own on each of their 7 leaf nets, one tree
level later. The final report reads +3.0 ps at SS on these inputs, and the
flow's own reading varies by about 8 ps from layout to layout here; sign-off
reads the top's setup higher (below).

Margins in the flow and in sign-off
-----------------------------------

The flow's repair aims at the flow's own timing: the global route's
estimates during the flow, and after detailed routing the layout tool's
extraction. Sign-off extracts the layout itself and times each corner in a
session of its own. On the 55b6935 partition the final report read +0.2 ps
where sign-off read +14.3 ps, because sign-off's extraction reads the long
nets of the filter's sums lighter. The flow therefore aims at its own
figure, which is the stricter one and the one that the project's flat
timing check uses too.

Two changes took the partition from +0.2 ps (and -25 ps on the first layout
with segmented pins) to +14.8 ps in the final report:

* After detailed routing, the routed design is repaired on its own
  extraction, rerouted and extracted again (a hook of the layout tool, see
  tools/). Its reading runs about 11 ps above the final report's on the
  partition (its session holds both corners, the report one), so it aims at
  26 ps. On the first segmented layout it reached +16 ps of its own, +5.2 ps
  in the report, and stalled on scan flops of size x1 that drive the power
  stage's partial products.
* Repair may size the rising-edge scan flops up to x3 (the largest that
  the scan swap maps). 1,194 of the partition's flops were sized up.

Whole sign-off runs
-------------------

The partition was laid out at 9eb9313 and is unchanged at a5e13ea; the top
was laid out at a5e13ea. Both whole runs used ``--record``.

.. list-table::
   :header-rows: 1

   * - figure
     - aclr_path (9eb9313)
     - aare_aclr (9eb9313)
     - aare_aclr (a5e13ea)
   * - verdict
     - SIGNOFF PASS, 28 checks, 1 h 23 min on 6 threads
     - stopped at 1 h 18 min: clocks failed (port skew of the interrupt
       registers, 63 ps against 33.9 ps); power and ir did not run, since
       the partition's report was not yet written
     - SIGNOFF FAIL, 27 checks passed; ir and drc failed only on their
       pending rows, which the fixes had made stale
   * - setup at SS, every mode
     - +19.5 ps
     - 
     - +17.6 ps
   * - hold at FF
     - +6.8 ps
     - 
     - +14.3 ps
   * - static IR drop (share)
     - 2.82 mV, 0.45% (0.6%)
     - 
     - VDD 3.95 mV, 0.63%; VSS 4.23 mV, 0.67% (1.8%); partition pins
       1.30 and 1.41 mV
   * - M4.W.3 markers (deck sample)
     - 0 (75 of 374 windows)
     - 
     - 0 (396 of 1,980 windows; 8,704 on the 55b6935 layout)
   * - judged DRC markers
     - 0
     - 
     - 0
   * - power
     - 181.2 mW (101.2 mW macros)
     - 
     - 776.2 mW
   * - clock skew, port skew
     - 31.0 ps, 21.4 ps
     - 
     - 61.6 ps (the top's own registers), 28.9 ps
   * - mutants, in control logic
     - 30 of 30, 18 of 20
     - 
     - 29 of 30, 19 of 20
   * - coverage
     - 100% lines and branches
     - 
     - 100% lines and branches
   * - cells
     - 81,943 logic, 93,447 placed, 15,076 um2
     - 
     - 33,305 logic, 47,112 placed

The top's run of a5e13ea read ``signoff/pending`` as it stood when it
started, with the rows for the top's IR drop and DRC that this work was
meant to close. Both checks found nothing to fail under them, and sign-off
fails a row that covers nothing. The rows were removed during the run, so a
rerun of the top on the same layout is the next step; every other check
passed. Run alone afterwards on the same layout without the rows
(``--only ir``), the IR check passes, 2 of 2 items. The rerun is the final run
(runs/10-final-run.rst), in which the top passed its whole sign-off with
the release bars on the same layout. The replica of sign-off's IR analysis had read 3.93 and 4.20 mV on
this grid, within 1% of the run.

The deck also marks 216 M4 pads of 40 nm width (M4.W.5, 44 nm) in the
windows it ran, across the die and inside the partitions. They are the
router's own VIA34 pads where no M4 wire extends them. Sign-off counts the
rule among those that stock blocks break too and does not judge it.

Own checks on the final layouts
-------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - flat timing, every mode at SS and FF
     - setup +16.2 ps (partition paths), top +24.5 ps; hold +14.4 ps at FF;
       interrupt outputs +38.7 ps
   * - clock skew
     - 23.3 ps within each partition; -18.0 to +20.0 ps across the ports
   * - SLVT share
     - 9.20% partition, 10.71% top
   * - idle to full power
     - 10.91%, 36.68 of 336.33 mW
   * - static IR per instance, worst at 1.25 x full load
     - 0.96% at sign-off's load, 0.83% with the specification's draws
       (VSS in ``u_path0``); top's worst cell 4.78 mV VDD, 4.44 mV VSS at
       sign-off's load, against sign-off's 3.95 and 4.23 mV
   * - scan shift
     - 40 partition chains and 184 top chains pass, longest 462
   * - four-state run
     - BENCH PASS

The project's IR check models each partition's pins as sinks tied to one
node, as sign-off does. With 992 pin shapes a net, its rounds left the
sinks' drops 26% apart, so each figure is the highest sink's drop, which
bounds the tied drop from above; at the partition pins it reads 1.36 to
1.58 mV where sign-off reads 1.30 to 1.41 mV, and the top's worst cell
21% (VDD) and 5% (VSS) above sign-off. The 5% agreement of the earlier
grid is not reached on this one.

CI passed on a clean checkout of 246b2df in 37 min 43 s, beside the top's
whole run, with the top laid out on the finished partition's views: its
routed top is the final one (same routed slack in both logs), and its flat
timing reads +16.2 ps.
