Channel accumulators reworked
=============================

Cause
-----

The first synthesis gave the partition 131,356 to 141,242 cells (two runs
of the same day), with the channel accumulators at 54,761 to 71,600. Each
of the 16 channels weighed both bins of every cycle.

Fix
---

The specification now lets a bin count only in the lowest-numbered enabled
channel that holds it (Aare-ACLR specification, section Power, channels and
bin statistics). Each lane picks its channel with 16 range comparisons and
a priority encoder, makes one shape look-up and one product, and adds it
into that channel's sum. The 64-bit sums are kept in four parts of 12, 11,
11 and 30 bits, each taking the carry of the part below a cycle later, so
no adder is wider than 12 bits and back-to-back hits need no stall. The
reference model and the cases were changed to the same rule, and the
partition's unit tests cover overlapping channels, both lanes in one channel
and a wrap over bin 0.

=================  ========  ========
figure             before    after
=================  ========  ========
path_chacc cells   54,761    11,581
aclr_path cells    131,356   86,889
aclr_path flops    21,502    17,669
SLVT share         15.8%     18.8%
=================  ========  ========

The partition is still 21% above its plan of 72,000 cells, inside the
110,000-cell fit. The transform (44,000 cells) is the largest unit.
