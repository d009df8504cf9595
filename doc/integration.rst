Aare-ACLR integration notes
===========================

These notes give what chip integration needs beyond the ports and registers
of the interface document (Aare-ACLR interface): the outline and pins, the
clocks and resets as seen from outside, the power grid and the hand-off
views. Every figure that comes from a layout or a run is one of release
1.2's final run, ``make signoff`` on a clean checkout of commit e30737f
(run records, release 1.2's reg_ack repair and final run). Release 1.2 is
commit 54a5296: the commits after e30737f up to it change no input of a
layout, so its layouts are those of that run, and the tops' release runs on
them are in the run record "Release 1.2: the renewed record and the tops'
release runs". The partition's layout there equals that of releases 1.0 and
1.1 by DEF checksum.

Floorplan
---------

The partition core is sized from its synthesized standard-cell area and its
macros at the plan's starting utilization of 63%, counted as the synthesized
cells and the macros over the core::

    core area = (cell area + macro area) / 0.63
              = (12,748 + 9,691) / 0.63 = 35,617 um2

The core keeps the aspect that the macro layout needs (a history macro of
84 um and a statistics column beside the transform's register files) and is
215.136 x 166.32 um, 3,984 sites by 616 rows, so the start is at 62.7%. A
1.08 um margin surrounds it. Sizes are multiples of 0.048 um so that
mirrored copies keep their pins on the top's tracks.

The die holds two partition rows and two columns, the spine between the
columns and the channels::

    width  = 12 (west channel) + 2 x 217.296 (partitions) + 100.032 (spine)
             + 1.512 (margins) = 548.136 um
    height = 2 x 168.48 (partitions) + 12 (channel between rows)
             + 2.592 (margins) = 351.552 um

The ratio is 1.56. The spine width is set by its three macro columns
(16.72 um each) and the two logic strips that their pins face.

========  ==========  ===========  ================
instance  placement   orientation  interface corner
========  ==========  ===========  ================
u_path0   south-west  R0           north-east
u_path1   north-west  MX           south-east
u_path2   north-east  R180         south-west
u_path3   south-east  MY           north-west
========  ==========  ===========  ================

Pins
----

The DDC pins stand at the south end of the spine in path order, ddc_valid
first and then ddc0 to ddc3 from west to east, starting 4 um inside the
spine. Every other pin is on the west edge, from south to north: the scan
chains of paths 0 and 3, the test pins and the top's chains, the register
port, clocks and resets (clk at the mouth of the channel between the rows,
so the clock trunk runs straight to the die centre), the interrupts, and the
chains of paths 1 and 2.

Port budgets between the levels
-------------------------------

Every path between the top and a partition runs from a flip-flop through
wire to a flip-flop within one 678 ps cycle, of which the setup uncertainty
takes 20 ps. The remaining 658 ps are shared out as follows.

=========  ======  ==============================================================
level      budget  what it covers
=========  ======  ==============================================================
top        420 ps  clock-to-output or setup of its register (about 80 ps at SS),
                   220 ps of repeated wire through the channel to the interface
                   corner, and the 120 ps of skew allowed across partition ports
partition  238 ps  port buffer, wire to the pin register, and its setup or
                   clock-to-output (about 150 ps at SS)
=========  ======  ==============================================================

The partition's constraints therefore place its inputs 420 ps and its
outputs 420 ps from the mean clock arrival. Hold at an input counts from the
mean clock arrival plus 20 ps of the launching top register's clock-to-output,
with no credit for the top's wire. At FF that register and its output inverter
take about 45 ps. Without the credit, setup at SS and hold at FF leave the
partition's pin registers no common window, because the derates act on some
330 ps of clock path that the pin registers do not share with the mean
register. The top's own hold check on the partition's views and the flat
timing check cover the 20 ps.

Clocks and resets
-----------------

clk enters on the west edge and runs as a trunk along the channel between
the rows to the die centre, where four equal branches reach the partitions'
clock pins at their interface corners. ctrl_clk has a small tree beside the
register port. The two clocks are asynchronous; every crossing passes the
register port's handshake and is bounded by one core period.

Each reset must be held low for at least 5 ctrl_clk periods (40.7 ns). The
limit comes from rst_n, which clears both halves of the register crossing.
The register port's own test, in zero-delay simulation over 254 phases of the
two clocks with a write held through the reset, found 3 periods of rst_n
enough and 2.75 periods too short (in 4 phases the hub took the held write
twice after the reset). ctrl_rst_n alone clears no state of the crossing, and
the same test found every length from 1 period without a replayed transfer.
One period more lets a synchronizer resolve, and one more is margin.

Power grid
----------

VDD and VSS bumps stand on a 50 um checkerboard, each fed to the grid at
every crossing of its own net's M8 and M9 straps under a 25 um pad. The
bump columns are centred on the span of the partitions and the rows on the
die. M8 and M9 carry 2 um straps in eight VDD and VSS pairs to a bump pitch,
and M7 straps of 0.544 um at 1.28 um reach the partitions' M6 supply pins,
which stand at 2.7 um. Each M6 supply strap of the partition is cut into 16
pins of about 13.4 um. An IR analysis that draws a block's current from the
centre of each pin shape then spreads a partition's load over its area, as
its cells draw it. The static drop budget is 2.4% at full load: 1.8% from
the bumps to the partition pins and 0.6% inside the partition. The grid
description of each level is written with the hand-off views, read from
the layout: the bump array and its nets, every strap layer with width,
pitch, offset and direction, the via arrays between layers, the partition's
supply pins and the top's vias onto them in each instance, and the IR
shares with the measured drop of each.

Power
-----

Power is given at SS, 0.63 V and 100 C, from the gate-level runs
``workload`` (full load) and ``idle`` of the testbench on the final netlists
with their extraction, for the base top (``make power-ratio``).
The memory macros enter with their Liberty power, which the kit gives at the
typical corner only, so every figure with macros in it is an estimate.

========================  ==========  ========
mW                        full load   idle
========================  ==========  ========
each partition's cells    80.9        6.68
the top's cells           13.4        10.3
60 memory macros          311.8       7.73
whole design              648.6       44.8
========================  ==========  ========

Idle power of the whole block, macros included, is 13.30% of full-load
standard-cell power ((37.06 + 7.73) / 336.88 mW), against the
specification's limit of 15%. It is an estimate, as the macros' part rests
on typical-only views. Sign-off counts more: it adds the specification's
macro draws (3 mW for a 256x128 SRAM, 2 mW for a 256x64 SRAM and 1.5 mW for
a register file) to the macros' Liberty power, and reads 181.2 mW for a
partition (101.2 mW of it in macros) and 776.7 mW for the die. The grid is
sized for that load.

Static IR drop
--------------

Sign-off analyses each level alone at its own load. It feeds the top from
the bump pads and sinks each partition at its supply pins with the power of
the partition's own run, and it feeds the partition from its pins.

=========  ===========  ===========  ======
level      VDD          VSS          share
=========  ===========  ===========  ======
aare_aclr  4.71 mV      4.07 mV      1.8%
           (0.75%)      (0.65%)
aclr_path  2.00 mV      2.82 mV      0.6%
           (0.32%)      (0.45%)
=========  ===========  ===========  ======

The drop of an instance is the top's drop at that instance plus the
partition's own. The per-instance totals and maps of both rails are built
from the two runs' voltage files (``make ir-signoff``, maps in
``doc/images/ir-signoff``). The limit is 3% per rail at 1.25 times full load.

========  ====  ==========  ================  ================
instance  rail  top (mV)    total (mV, %)     at 1.25x (mV, %)
========  ====  ==========  ================  ================
u_path0   VDD   1.31        3.31  0.52%       4.13  0.66%
u_path0   VSS   1.42        4.24  0.67%       5.30  0.84%
u_path1   VDD   1.31        3.31  0.52%       4.13  0.66%
u_path1   VSS   1.40        4.22  0.67%       5.28  0.84%
u_path2   VDD   1.30        3.30  0.52%       4.12  0.65%
u_path2   VSS   1.33        4.16  0.66%       5.20  0.82%
u_path3   VDD   1.29        3.29  0.52%       4.12  0.65%
u_path3   VSS   1.35        4.17  0.66%       5.22  0.83%
========  ====  ==========  ================  ================

The top's analysis joins all supply pins of an instance to one node, so its
figure is close to the mean pin voltage. The sum is therefore slightly
optimistic where the partition's own grid does not even out its pins. The project's own analysis (``make ir-drop``)
also takes the specification's macro draws alone, but it ties the pins of a
partition less tightly than sign-off does, so its figures are an upper
bound.

Hand-off views
--------------

``make handoff`` collects the views of both levels from their final layouts
into ``build/handoff``. ``make signoff`` runs it after both sign-off runs, so
that the grid description quotes their drop.

=======================  =====================================================
file                     how it is made
=======================  =====================================================
LEVEL.gds                the layout's final stage. The top's GDS holds the
                         partition's layout as one cell placed four times. The
                         memory macros are cells without a drawing, because
                         the kit's memories have only an abstract.
LEVEL.v                  the routed netlist, with fill and tap cells
LEVEL.spef               the final extraction. The kit has one set of
                         extraction rules, so the one SPEF serves every corner.
sdc/MODE.sdc             the constraints of each mode (func, mbist, shift), read
                         behind the built tree and written out whole, so that
                         they stand without the files that they source
grid.txt                 the grid description: bumps, straps, via arrays,
                         supply pins and the IR shares with the measured drop
bumps.toml               the top's bump array with the net of each bump
aclr_path.lef            the partition's abstract, from its final layout
aclr_path_CORNER.lib     the partition's timing views at slow, typical and fast,
                         each written in a session with only that corner's
                         libraries loaded, from the final extraction with the
                         clock propagated and without port drivers, so that the
                         clock arcs carry the partition's insertion delay
=======================  =====================================================

The top's sign-off and the flat timing read the same partition views as the
hand-off: sign-off reads the three Liberty views and the LEF of the final
partition, and the flat timing reads both netlists with their extraction.

Releases
--------

The REVISION register at top address 0x0023 (Aare-ACLR interface, top
registers) tells the builds apart with one read: 0x00000102 in release 1.2,
0x00000101 in release 1.1, and 0 in release 1.0, where the address is
unlisted. ID reads 0x41434C52 in every build.

Release 1.2 repairs the top's register port and status logic. Firmware sees
these changes:

- A CONTROL write with START and ABORT, with nothing running, now starts
  nothing and sets REFUSED.
- STATUS shows RUNNING, CHECKING or DONE in every read from START to DONE,
  and BIST_BUSY or BIST_DONE in every read during and after a memory test.
  No START, COEF, MASK or LOG access is taken before DONE shows.
- ctrl_rst_n alone no longer clears the register crossing. A write that the
  hub took before it is acknowledged after it and is not performed again.
- ctrl_rst_n, the port's own reset, clears reg_ack as soon as it is
  asserted, asynchronously to ctrl_clk; a controller treats that fall as it
  treats its own reset. Under rst_n alone the port changes only at ctrl_clk
  edges, so a controller that runs on samples it as usual: reg_ack falls at
  the second rising edge after the assertion at the latest, and an
  acknowledge before it is that of a transfer the hub took
  (Aare-ACLR interface, Register port).

The top was laid out again from the repaired RTL, with the same floorplan,
pins, bumps and power grid, and the REVISION register was then added by the
same ECO as in release 1.1: 64 cells in free sites, no cell of the base top
moved, and each of bits 15:0 from its own tie cell with a tie of the other
value beside it, so a later metal-only ECO can set any bit without a
base-layer change. The partition is unchanged.

=======================  =====================================================
hand-off file            release 1.2
=======================  =====================================================
aare_aclr.gds            new, from the ECO'd top, with the partition
aare_aclr.v              new
aare_aclr.spef           new
sdc/MODE.sdc             written again from the ECO'd top
grid.txt                 written again, with the ECO'd top's sign-off drop
bumps.toml               unchanged
aclr_path.*              unchanged: the partition's layout equals that of
                         releases 1.0 and 1.1 by DEF checksum, and the
                         files equal those that the top's sign-off read
                         (``partition.sha256`` beside them)
=======================  =====================================================

``make signoff`` writes release 1.2's views of the top to
``build/handoff/release-1.2/aare_aclr`` beside those of the base top.

Estimates
---------

Some figures rest on views rather than on the whole design:

- Memory timing uses the kit's typical view with a derate of 10% at every
  corner, twice the derate of the standard cells.
- Memory power is the typical Liberty power plus the specification's macro
  draws, at every corner.
- The top's own sign-off times each partition by its Liberty view and sinks
  its current at its supply pins. Flat timing across the hierarchy reads the
  partition's netlist and extraction instead. On the base top's final
  layout it read setup at SS +16.2 ps and hold at FF +12.4 ps, where the
  top's sign-off alone read +27.5 ps and +11.4 ps.
- The IR drop of an instance adds two analyses, each with ideal sources at
  the boundary between the levels.
