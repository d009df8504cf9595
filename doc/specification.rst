Aare-ACLR specification
=======================

Aare-ACLR measures adjacent-channel power and spectral-emission-mask margin
on the four PA feedback paths of a radio unit's observation receiver. Each
path has a partition (``aclr_path``, instances ``u_path0`` to ``u_path3``)
that filters, transforms and accumulates the samples of that path. The top
level (``aare_aclr``) holds what the paths share: the prototype filter
coefficients, the mask limits with the mask and ACLR check, the worst-margin
log, the sequencer and the register port. The ports and registers are given
in the interface document (Aare-ACLR interface). This document gives the
function, the structure and the physical plan.

The sizing parameter ``LANES`` in ``aclr_pkg`` is 2: a partition processes
two samples per cycle. Every figure below is for ``LANES = 2``.

Clocks
------

========  ========  ===========================  =====================================
clock     port      period                       what it clocks
========  ========  ===========================  =====================================
clk       clk       0.678 ns (1.47456 GHz)       datapath, sequencer, memories, register bus
ctrl_clk  ctrl_clk  8.138 ns (122.88 MHz)        register port, asynchronous to clk
========  ========  ===========================  =====================================

Modes
-----

=====  ===================================  =========================================
mode   clocks                               held by case analysis
=====  ===================================  =========================================
func   clk and ctrl_clk at speed            scan_en = 0, test_mode = 0
mbist  as func                              the BIST select of every memory wrapper = 1
shift  clk and ctrl_clk at 5 ns (200 MHz)   scan_en = 1, test_mode = 1
=====  ===================================  =========================================

Samples, frames and the measurement origin
------------------------------------------

The sample index counts core cycles in which ``ddc_valid`` is high at the
top-level pins. It is 0 in the first such cycle after reset or after a cycle
with ``ddc_valid`` low, and it increments in every later cycle with
``ddc_valid`` high. Sample pair ``n`` is the content of ``ddcN_data`` in the
cycle with sample index ``n``. Lane 0 (bits 27:0) holds the earlier sample.

A measurement has an origin ``O``, the sample index of branch pair 0 of
frame 0. Frame ``f`` is the 512 sample pairs ``O + 512 f`` to
``O + 512 f + 511``. Within a frame, pair ``p`` holds branch ``2p`` on lane 0
and branch ``2p + 1`` on lane 1. The input of branch ``c`` in frame ``f`` is
written ``x_f[c]``. With a scheduled start the origin is the register
``START_AT``. With an immediate start the sequencer chooses the origin and
reports it in ``ORIGIN``.

Polyphase filter
----------------

The prototype filter has 5,120 signed 16-bit coefficients ``h[0]`` to
``h[5119]``. Branch ``c`` uses ``h[c + 1024 t]`` for tap ``t`` = 0 to 4. The
output of branch ``c`` in frame ``f`` is computed separately for I and Q::

    acc   = sum over t = 0..4 of h[c + 1024 t] * x_{f-t}[c]      (exact, 33 bits)
    y_f[c] = sat16(acc >>> 13)

``>>>`` is an arithmetic right shift (rounding toward minus infinity) and
``sat16`` limits to -32768 .. 32767. Frames ``f < 4`` use history from before
the origin and are never accumulated.

The history of one branch (four 28-bit samples, ``x_{f-1}`` in bits 27:0 up to
``x_{f-4}`` in bits 111:84, I in the low 14 bits of each sample) fits one
128-bit word. Each lane owns two history macros of 256 words. Branch pair
``p`` of a lane is stored in macro ``p mod 2`` at address ``p >> 1``. The
read of one branch and the write-back of the same branch lie an odd number
of cycles apart, so a single-port macro is never read and written in one
cycle.

Transform
---------

Each lane transforms its own 512 branches. Lane ``l`` forms
``z_l[m] = y[2m + l]`` for ``m`` = 0 to 511 and computes ``Z_l = FFT512(z_l)``
with the fixed-point algorithm below. Inputs and outputs are 16-bit complex.

Arithmetic:

* ``half(a)`` is ``a >>> 1`` on each component.
* ``mj(a)`` multiplies by -j exactly: ``(a.re, a.im)`` becomes
  ``(a.im, -a.re)``. Its result can be +32768 and is carried at 17 bits into
  the next butterfly, whose ``half`` brings it back to 16 bits.
* ``W(L, e)`` is ``exp(-j 2 pi e / L)`` in Q2.14:
  ``cr = floor(16384 cos(2 pi e / L) + 0.5)`` and
  ``ci = floor(-16384 sin(2 pi e / L) + 0.5)``.
* ``rot(a, W)`` gives ``re = (a.re cr - a.im ci) >>> 14`` and
  ``im = (a.re ci + a.im cr) >>> 14``, each then ``sat16``.

``FFT512`` is a radix-2^2 decimation in frequency, as four pairs of stages
and a final radix-2 stage. ``d`` starts as the input in natural order::

    for s in 0, 1, 2, 3:
        L = 512 >> (2 s)                 # 512, 128, 32, 8
        Q = L / 4
        for each block start b = 0, L, 2L, ... below 512:
            for n = 0 .. Q-1:
                a0, a1, a2, a3 = d[b+n], d[b+n+Q], d[b+n+2Q], d[b+n+3Q]
                u0 = half(a0 + a2);  u2 = half(a0 - a2)
                u1 = half(a1 + a3);  u3 = mj(half(a1 - a3))
                v0 = half(u0 + u1);  v1 = half(u0 - u1)
                v2 = half(u2 + u3);  v3 = half(u2 - u3)
                d[b+n]    = v0
                d[b+n+Q]  = rot(v1, W(L, 2n))
                d[b+n+2Q] = rot(v2, W(L, n))
                d[b+n+3Q] = rot(v3, W(L, 3n))
    for each even b:
        d[b], d[b+1] = half(d[b] + d[b+1]), half(d[b] - d[b+1])

Position ``q`` of ``d`` then holds bin ``bitrev9(q)``. The pipeline emits the
positions in order, one a cycle on each lane, so bins leave in bit-reversed
order. ``rot`` by ``W(L, 0)`` leaves its input unchanged and needs no
multiplier.

Each lane is a single-delay-feedback pipeline of nine butterfly stages with
feedback delays of 256, 128, 64, 32, 16, 8, 4, 2 and 1 samples, and rotators
after the second, fourth and sixth butterflies and before the last. The
delays of 256 and 128 samples keep two 32-bit samples a word in their own
register files (``fakeregfile_128x64`` and ``fakeregfile_64x64``). The two
lanes' delays of 64 samples share one ``fakeregfile_64x64``, lane 0 in bits
31:0. Shorter delays are flip-flops. A delay never reads and writes one
register-file address in the same cycle.

The final stage combines the lanes. For output position ``q`` and
``k = bitrev9(q)``::

    T        = rot(Z_1[k], W(1024, k))
    X[k]     = half(Z_0[k] + T)
    X[k+512] = half(Z_0[k] - T)

Lane 0 carries bin ``k`` and lane 1 bin ``k + 512`` in the same cycle. A frame
mark travels with branch pair 0 from the filter output and restarts the
transform's counters, so the transform is aligned to each measurement.

Power, channels and bin statistics
----------------------------------

The power of a bin is ``P = X.re^2 + X.im^2``, unsigned, 32 bits.

Sixteen channel accumulators ``j`` = 0 to 15 each have a start bin, a stop
bin, a shape flag and an enable. Bin ``b`` lies in channel ``j`` when the
channel is enabled and ``(b - start) mod 1024 <= (stop - start) mod 1024``, so
a channel can span bin 0. A bin counts only in the lowest-numbered channel
that it lies in, so each bin of a lane needs one weight and one product a
cycle, and channels that overlap share no bin. Its weight is 32768 for a rectangular channel.
For a shaped channel it is ``SHAPE[min(d, 63)]`` with
``d = min((b - start) mod 1024, (stop - b) mod 1024)``; the 64-entry shape
table holds the root-raised-cosine roll-off. The channel power ``C_j`` is the
64-bit sum, over the accumulated frames and the channel's bins, of
``(P * weight) >> 15``. Channel 0 is the carrier, and channels 1 to 15 are
adjacent or alternate channels.

Each bin has a video average ``A`` and a peak ``M``, 32 bits each. In the
first accumulated frame ``A = P`` and ``M = P``. In each later one::

    A = A + ((P - A) >>> V)        (33-bit signed difference)
    M = max(M, P)

``V`` is the partition's ``VIDEO`` register (0 to 15). Lane 0 (bins below
512) and lane 1 each own two banks of ``fakeram_256x64``. Bin bit 8, which
changes every output cycle, picks the bank and bits 7:0 the address, with
``A`` in bits 31:0 and ``M`` in bits 63:32. The read-modify-write latency is
odd, so a bank is never read and written in one cycle.

A measurement discards the first ``WARMUP`` output frames (at least 4, for
the filter history) and accumulates the next ``FRAMES`` frames. The partition
counts frames at its own power output from the frame marks, so neither
frame count depends on pipeline lengths.

Mask check and ACLR check
-------------------------

After the frames are accumulated, the sequencer checks the paths one at a
time in order 0 to 3. The partition streams 1,040 words in consecutive
cycles: ``C_0`` to ``C_15``, then ``{M, A}`` of bins 0 to 1023 in natural order.

The mask check slides a window of ``Wm`` bins (``MASK_CONFIG``, 1 to 64) over
the video averages. For each position ``b`` = 0 to ``1024 - Wm``::

    S  = A[b] + ... + A[b + Wm - 1]                 (38 bits)
    S' = min(S >> G, 2^32 - 1)
    margin = sat32(L - S')                          (signed)

``G`` is the mask shift (0 to 31), and ``L`` and the segment come from mask
entry ``b >> 1``. Positions whose entry is disabled are skipped. For each of
the 16 segments the check keeps the smallest margin, with its ``S'`` and the
first position that reached it. A path fails the mask when any margin is
negative.

The ACLR check compares each adjacent channel with the carrier: channel
``j`` = 1 to 15 fails when ``ACLR_LIMIT_j`` is not 0 and
``C_j * ACLR_LIMIT_j > C_0`` (exact). ``ACLR_LIMIT_j`` is the least permitted
ratio of carrier to channel power, so 45 dB is 31623.

The alarm of a path is set when it fails the mask or any ACLR comparison. The
margin log receives, for each path and segment, an entry in slot
``MEAS_COUNT mod 8`` (see the interface document for its layout).

Coefficient broadcast
---------------------

The coefficient store holds one 160-bit word for each branch pair: for lane
``l`` and tap ``t``, ``h[2p + l + 1024 t]`` stands in bits
``80 l + 16 t + 15 : 80 l + 16 t``. Two ``fakeram_256x128`` side by side give
the width, and two such pairs give the 512 words.

A coefficient read takes exactly five cycles from the edge on which the
coefficient RAMs sample their address to the multiplier operand register in
every partition: the RAM output register, a branch register at the die
centre, the partition pin register, a register beside the filter and the
operand register. Every partition has the same register count, so the
latency is equal by construction. The sequencer's branch count, on the
ungated clock, addresses the RAMs. The top delivers each word to the
partition port in the same cycle as the sample pair of that branch pair, and
``coef_first`` marks the word of branch pair 0 in every frame of a run.

The ``coef_first`` stages run on the ungated clock and are cleared outside a
run, and a partition ignores marks while ``seq_run`` is low. A partition
loads its branch count from the first mark of a run and afterwards only
checks later marks; a mark that meets a count other than 0 sets its
misalignment status. An aborted run therefore leaves no mark behind for the
next one.

Sequencer
---------

A measurement runs through these phases.

========  ==============================================================
phase     action
========  ==============================================================
idle      every datapath clock gate closed but the register path's
start     branch count restarted at the origin, ``seq_clear`` pulsed,
          ``seq_run`` raised, unit gates opened
run       coefficients broadcast, partitions filter and accumulate
check     paths 0 to 3 stream their results, mask and ACLR checks,
          margin log written
done      ``STATUS.DONE`` and ``irq_done`` set, alarms updated
========  ==============================================================

The run phase ends when every partition has accumulated its last frame,
573 core cycles after that frame's last sample pair. A cycle with
``ddc_valid`` low until then aborts the measurement: the sequencer drops
``seq_run``, sets ``STATUS.GAP``, skips the check, leaves the log and alarms
unchanged and sets ``STATUS.DONE``. ``CONTROL.ABORT`` does the same without
``STATUS.GAP``. However the measurement ends, ``STATUS.DONE`` is set at the
clock edge at which ``RUNNING`` or ``CHECKING`` falls, and the sequencer
takes no START until then.

Clock gating
------------

In a partition the clock splits at the pin. An ungated branch clocks the pin
registers, ``path_regs``, the clock-gate enables and the reset pipeline. The
datapath branch has an idle gate at its root and a gate at each unit's root
(filter, transform, power with accumulators, bin statistics, memory test).
Every SRAM clock pin hangs below its unit's gate. A unit's gate opens for a
measurement, for BIST and for a register access to its memories, and every
gate is forced open while the partition is in reset. The top gates its
coefficient store, mask check, margin log and memory test the same way.
Between measurements only the register path runs.

Clock distribution
------------------

In a partition, ``clk`` enters at the interface corner and a buffer tree
reaches every register and macro clock pin. Sign-off reads an insertion
delay of 385 ps at SS and a skew of 31.0 ps. At the top, ``clk`` enters on
the west edge and runs as a trunk along the channel between the partition
rows to the die centre, where four equal branches reach the partitions'
clock pins. The top's own registers and macros hang on the same trunk, and
the tree is balanced against the partitions' insertion delay, which their
timing views carry in their clock arcs.

Two groups of port registers are moved off the balanced tree. The interrupt
registers launch one tree level early, behind a buffer of their own, because
they stand 230 um from their pins and their output budget counts from a mean
arrival that the partitions' registers pull forward. The DDC input registers
take one tree level more, because the tree reaches the south end of the
spine about 110 ps before the mean arrival and their inputs would otherwise
need hold padding that breaks setup. Both groups stay within 33.9 ps (5% of
the period) of the mean arrival, as sign-off's port-skew limit requires.

Resets
------

``rst_n`` (core) and ``ctrl_rst_n`` (register port) are active low and
asserted asynchronously. ``rst_n`` is synchronized by ``cell_reset_sync`` in
both domains and ``ctrl_rst_n`` in its own, and each synchronizer output
passes two more flip-flops without asynchronous reset in the receiving domain
before it is used as a synchronous reset. A register never sees a reset edge
that is not aligned with its own clock. Only ``reg_ack`` is gated by a
synchronizer output itself, that of ``ctrl_rst_n``, so it falls as soon as
the port's own reset is asserted. ``rst_n`` reaches the register port only
through the two flip-flops behind its synchronizer in ``ctrl_clk``, so under
``rst_n`` alone the port's outputs change only at ``ctrl_clk`` rising edges
while the controller runs on.

Counting the first ``ctrl_clk`` rising edge after a reset's assertion as
edge 1, the port samples a request at edges 1 and 2 and takes none from
edge 3 on, until both resets have ended. Under ``rst_n`` alone ``reg_ack``
falls at edge 2 at the latest: a controller clocked on the rising edge may
see it high at edges 1 and 2, only for a transfer that the register hub
took before its reset, and sees it low from edge 3 on. Where the
assertion comes within a flip-flop's setup time of edge 1, each of these
edges may be one edge later.

============  ==============================================================
reset         effect
============  ==============================================================
rst_n         every core register to its reset value, a measurement ended
              without ``irq_done``, both halves of the register crossing
              cleared at edge 3, ``reg_ack`` low after edge 2 and no request
              taken from edge 3. A transfer not acknowledged by then, one
              taken at edge 1 or 2 among them, ends without an acknowledge,
              and its request, if still high when the resets end, is served
              as a new one. A write that the hub has taken but not
              yet performed, which is one that waits for a fill, is
              dropped, whether or not it has been acknowledged. SRAM
              contents are kept.
ctrl_rst_n    ``reg_ack`` low from the assertion and no request taken from
              edge 3. Both halves of the crossing go on, so a transfer in
              flight, one taken at edge 1 or 2 among them, is completed and
              acknowledged once the resets have ended. The core, a running
              measurement and the core registers go on unchanged.
============  ==============================================================

Each reset must stay low for at least 5 ``ctrl_clk`` periods (40.7 ns),
alone or together. ``rst_n`` must clear both halves of the crossing before
either takes the held request again. Its synchronizer and two flip-flops in
``ctrl_clk`` take 3 edges of the slower clock, one period covers the phase of
the asynchronous assertion and one the crossing's handshake registers. The
reset pipeline to the partitions (4 core cycles) and the opening of every
clock gate (1 core cycle) fit well inside it. ``ctrl_rst_n`` alone clears no
state of the crossing and has no shorter limit of its own.

Memory test
-----------

``path_bist`` tests the 13 macros of its partition and ``aare_bist`` the 8 of
the top, all macros of a level in parallel, at speed, with March C- on solid
backgrounds: write 0 up; read 0 and write 1 up; read 1 and write 0 up;
read 0 and write 1 down; read 1 and write 0 down; read 0. Each memory wrapper
holds its BIST multiplexer. A test destroys the memory contents, so firmware
reloads coefficients and mask limits after it.

Scan
----

Flip-flops are mapped to DFFHQN cells, swapped for SDFH scan flops after the
floorplan and stitched by location after global placement into chains of at
most 500 flip-flops, each in one clock domain. A chain never ends on the first
stage of a synchronizer. Clock gates pass the clock in shift mode through
their test enable. A partition has 40 chains of at most 500 flip-flops (462 in the layout) and the top 24 (about
9,900 flip-flops, one of the chains on ctrl_clk), so the top has 184 scan
inputs and outputs.

Floorplan
---------

The die is a landscape rectangle of about 1.6:1. The four partitions stand
in two rows and two columns: ``u_path0`` south-west (R0), ``u_path1``
north-west (MX), ``u_path2`` north-east (R180) and ``u_path3`` south-east (MY),
each with its interface corner towards the die centre. The top's logic and
its eight macros fill a vertical spine between the partition columns. The gap
between the partition rows and a strip along the west edge are channels of
at most 12 um that hold only wires and their repeaters. The DDC pins stand at
the south end of the spine in path order, and every other pin on the west
edge.

The first estimate of the plan was a partition core of about 202 x 155 um.
From the synthesized partition (82,064 cells, 12,748 um2) and its macros
(9,691 um2) at 63% starting utilization, counted as cells and macros over
the core, the core is 215.136 x 166.32 um (3,984 sites by 616 rows, 62.7%),
inside a 1.08 um margin. With a spine of 100 um for three macro columns and
two logic strips, and channels of 12 um, the die is 548.1 x 351.6 um
(1.56:1). The derivation is in the integration notes (Aare-ACLR integration
notes, section Floorplan).

Power grid
----------

VDD and VSS bumps stand on a 50 um pitch in a checkerboard, each taken as a
25 um square pad. The columns are centred on the span of the four
partitions, 6.7 um east of the die's centre, so that the east and west
partitions see the same pattern, and the rows are centred on the die. M9
straps run north-south and M8 straps east-west, both 2 um wide in eight VDD
and VSS pairs to a bump pitch (6.25 um), with a pair centred under each bump
column and row. Over the partitions, M7 straps of 0.544 um at 1.28 um
connect M8 to the partitions' M6 pins; in the channels and the spine M7
stays at 10.8 um, so that the top's signals keep M7 there. The via arrays
take up to 4 x 8 cuts from M6 to M7, 8 x 8 from M7 to M8 and 10 x 10 from
M8 to M9. A partition has M1 and M2 rails, M5 straps of 0.12 um at 1.5 um,
and M6 straps of 0.288 um at 2.7 um as its supply pins. Each M6 strap is cut
into 16 pins of about 13.4 um, with gaps of 0.24 um between M5 straps, so
that the partition's load is drawn over its whole area in the analysis of
the top. Each partition macro has wide M5 straps of its own (0.312 um) over
its M4 supply pins, a VDD and a VSS strap on either side of its centre, and
the vias onto the M4 pins have pads one cut row (24 nm) tall. Partitions
route signals on M1 to M6, and the top on M1 to M7.

Static IR drop is at most 3% per rail at 1.25 times full load, which is 2.4%
at the full-load workload. The top takes 1.8% from the bumps to the partition
pins and the partition 0.6% from its pins to its cells. Macros draw 3 mW
(256x128), 2 mW (256x64) and 1.5 mW (register files) each, at SS, 0.63 V and
100 C.
