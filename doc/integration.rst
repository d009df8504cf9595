Aare-ACLR integration notes
===========================

These notes give what chip integration needs beyond the ports and registers
of the interface document (Aare-ACLR interface): the outline and pins, the
clocks and resets as seen from outside, the power grid and the hand-off
views. Figures that come from a layout name the run that made them in the
run records.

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
register port's own test found 3 periods enough in zero-delay simulation
over 254 phases of the two clocks, and 2.75 periods too short (a transfer
was replayed). One period more lets a synchronizer resolve, and one more is
margin.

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

Hand-off views
--------------

The layout's final stage writes each level's GDS, netlist, DEF, SPEF and
SDC, and the partition's abstract step writes its LEF and its Liberty at
the slow, typical and fast corners, each corner in a session of its own from
constraints without port drivers. ``make signoff`` builds both levels from
a clean checkout to these views and runs the whole sign-off on them.

================  =========================================================
level             views
================  =========================================================
aclr_path         GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC
aare_aclr         GDS, netlist, SPEF, SDC, and the grid description
                  (constraints, floorplan and grid scripts under flow/)
================  =========================================================

A target that collects these views into one hand-off folder is not written
yet.
