First layout of both levels
===========================

The partition (86,889 cells) and the top (33,534 cells and four partition
abstracts) were placed, given their clock trees and routed with the
project's floorplans (commit b659b2b).

Partition
---------

The core is 199.152 x 153.36 um, derived from 13,122 um2 of cells at 63% of
the core less its 9,691 um2 of macros. Placement reached 70.9% after the
scan swap and repair. The router reported no violation.

At placement the functional mode missed by 276.6 ps (TNS -2.42 ns)::

    u_power.square_sum[2][12]$_DFF_P_/D           -276.57
    u_chacc.high[57]$_DFF_P_/D                     -140.24
    u_fft.g_rotation[0].u_rotator_8.scaled_re[7]   -100.81
    u_binstat.word_5[95]$_DFF_P_/D                  -70.59

After repair at global route the worst path was a port path
(``bus_addr[8]`` to its pin register, -42.8 ps, with ``scan_out[4]`` at
-47.7 ps), TNS -3.7 ns, and hold was met. The worst logic paths before
repair lay in the transform's rotators, where one twiddle register bit drove
29 loads, and in the power unit. The transform's rotators were rebuilt with
Booth-coded twiddles and a register per multiplier (commits 849c10f,
da1399e, 9af99aa), and the pin registers are being placed at their pins.

Top
---

The die is 516.168 x 325.632 um (1.585:1). Placement missed by 316 ps in
the functional mode (TNS -20.7 ns), most of it on scan ports, which the
constraints then timed with a test pin's budget in functional mode. The
clock skew was 554 ps, because the top's tree did not allow for the
partitions' own insertion delay. The trial route overflowed by 1,021 at the
mouth of the channel between the rows. The router reported no violation.

Not run
-------

IR drop, sign-off timing with extracted parasitics, and the fast corner
were not run on this layout.
