First synthesis
===============

Both levels were synthesized at the slow corner with all three threshold
flavours as soon as the RTL elaborated (commit e9da051 for the settings).

=========  =======  =======  ===============  ================
level      cells    flops    planned cells    sign-off fit
=========  =======  =======  ===============  ================
aclr_path  141,242  22,046   72,000           110,000
aare_aclr  33,534   9,922    32,000           110,000
=========  =======  =======  ===============  ================

The partition was almost twice its plan and above the 110,000 cells that
sign-off fits in one level on this machine. The channel accumulators alone
took 71,600 cells: every channel was evaluated for both bins of a cycle, 32
look-ups of the 64-entry shape table and 32 products of 32 x 16 bits. The
next record gives the change that followed.

The top was 5% above its plan. Its only miss in the synthesis estimate
(3 ps) was the scan feedthrough of the partition, a black box at that point.

LANES stayed at 2. The architecture asks that a partition above the
110,000-cell fit be re-examined before LANES moves, and the re-examination
found the accumulators' structure, not the lane count, to be the cause
(next record). After that change the partition has 86,889 cells, 14,900
from its plan. With LANES = 1 the units that scale with the lanes would
shrink to about half (transform 44,000 to about 20,000 without the final
stage, filter 18,200 to 9,100, power 3,800 to 1,900, accumulators 11,400 to
about 6,000, statistics 4,700 to about 3,000), for about 48,000 cells, 24,000
from the plan. LANES = 2 is therefore the nearer. The one-lane figure is an
estimate from the unit counts and was not synthesized.
