Aare-ACLR interface
===================

This document gives what is seen at the ports and registers of Aare-ACLR,
fully enough to verify the block from. Functions and number formats are
those of the specification (Aare-ACLR specification).

Top-level ports
---------------

==================  =====  ===========  ========  =================================================
port                dir    width        clock     function
==================  =====  ===========  ========  =================================================
clk                 in     1                      core clock, 1.47456 GHz
rst_n               in     1            async     core reset, active low
ctrl_clk            in     1                      register port clock, 122.88 MHz
ctrl_rst_n          in     1            async     register port reset, active low
reg_req             in     1            ctrl_clk  request, four-phase handshake
reg_we              in     1            ctrl_clk  1 for a write
reg_addr            in     16           ctrl_clk  word address
reg_wdata           in     32           ctrl_clk  write data
reg_ack             out    1            ctrl_clk  acknowledge
reg_rdata           out    32           ctrl_clk  read data, valid while reg_ack is high
irq_done            out    1            clk       measurement ended (level)
irq_alarm           out    4            clk       alarm of each path (level)
ddc_valid           in     1            clk       common valid of the four streams
ddc0_data..3_data   in     56 each      clk       {Q1, I1, Q0, I0}, 14-bit two's complement
scan_en             in     1                      scan shift enable
test_mode           in     1                      test mode
scan_in             in     184                    scan chain inputs
scan_out            out    184                    scan chain outputs (0 in functional RTL)
==================  =====  ===========  ========  =================================================

Register port
-------------

The port uses a four-phase handshake on ``ctrl_clk``. The controller raises
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable and holds them
until ``reg_ack`` rises. For a read, ``reg_rdata`` is valid while ``reg_ack`` is
high. The controller then drops ``reg_req``, and the block drops ``reg_ack``
after it sees ``reg_req`` low. A new request may start once ``reg_ack`` is low.

Writes are posted: ``reg_ack`` rises once the core half of the crossing has
handed the write to the register hub, which then performs it whatever
``ctrl_rst_n`` does. Reads are acknowledged when their data has returned.
Requests are served one at a time, in order, so a read after a write to the
same address returns the written value.

Each reset reaches the port's logic through its synchronizer and two
flip-flops in ``ctrl_clk``. Counting the first ``ctrl_clk`` rising edge after
a reset's assertion as edge 1, the port samples a request at edges 1 and 2,
takes none from edge 3 on, and takes the next once both resets have ended.
Where the assertion comes within a flip-flop's setup time of edge 1, each of
these edges and those below may be one edge later.

- ``ctrl_rst_n``, the port's own reset, clears ``reg_ack`` as soon as it is
  asserted, asynchronously to ``ctrl_clk`` like the reset itself. A request
  taken at edge 1 or 2, or one in flight, is performed, and if it is still
  high when the resets end it is acknowledged then, once: a write that the
  register hub took before the reset is not performed again.
- ``rst_n`` alone leaves the controller running, and the port's outputs then
  change only at ``ctrl_clk`` rising edges. ``reg_ack`` falls at edge 2 at
  the latest, so a controller clocked on the rising edge sees it low from
  edge 3 on. At edges 1 and 2 it may see ``reg_ack`` high only for a
  transfer that the register hub took before its reset, and a read then
  carries the value from before the reset. ``rst_n`` clears the hub and
  both halves of the crossing, so any other transfer, a request taken at
  edge 1 or 2 among them, ends without an acknowledge, and a request still
  high when the resets end is served as a new one. ``rst_n`` also drops a
  write that the hub has taken but not yet performed, which is one that
  waits for a fill, whether or not it has been acknowledged.

``reg_ack`` then stays low until both resets have ended and the port takes a
request again.

Register map
------------

Addresses are word addresses. An address that is not listed reads 0 and
ignores writes. RO registers ignore writes. W1C bits clear where 1 is
written.

Top registers:

================  ===============  ======  ======================================================================================================================================================================
address           name             access  fields
================  ===============  ======  ======================================================================================================================================================================
0x0000            ID               RO      0x41434C52
0x0001            CONTROL          W       0 START, 1 SCHEDULED (with START), 2 ABORT, 3 BIST_START
0x0002            STATUS           RO/W1C  0 RUNNING, 1 CHECKING, 2 DONE (W1C), 3 GAP (W1C), 4 MISALIGN (W1C), 5 REFUSED (W1C), 6 BIST_BUSY, 7 BIST_DONE (W1C), 8 BIST_FAIL (W1C), 9 FILL_BUSY, 19:16 ALARM (W1C)
0x0003            FRAMES           RW      15:0 frames to accumulate (0 is taken as 1); reset 16
0x0004            WARMUP           RW      7:0 frames discarded first (below 4 is taken as 4); reset 4
0x0005            START_AT         RW      31:0 origin of a scheduled start; reset 0
0x0006            ORIGIN           RO      31:0 origin of the current or last measurement; reset 0
0x0007            SAMPLE_INDEX     RO      31:0 sample index when the read reached the core, 0 while ddc_valid is low
0x0008            MASK_CONFIG      RW      6:0 window Wm (0 taken as 1, above 64 as 64), 12:8 shift G; reset Wm = 1, G = 0
0x0009            MEAS_COUNT       RO      31:0 measurements started since reset
0x000A            IRQ_ENABLE       RW      0 done, 4:1 alarm of paths 0 to 3; reset 0x1F
0x000B            BIST_RESULT      RO      7:0 fail bit of each top macro
0x000C+p          ACLR_RESULT_p    RO      15:1 failing channels of path p in the last check; reset 0
0x0010+j          ACLR_LIMIT_j     RW      23:0 least ratio of carrier to channel j power, 0 off, j = 1 to 15; reset 0
0x0020            COEF_FILL        W       15:0 value, 18:16 tap t, 19 all taps: the value is written into tap t (or every tap) of every branch; a tap above 4 without bit 19 writes nothing
0x0021            MASK_FILL_LIMIT  RW      31:0 limit for MASK_FILL; reset 0
0x0022            MASK_FILL        W       3:0 segment, 4 enable: every mask entry gets MASK_FILL_LIMIT, as it stood when the fill started, with this segment and enable
0x0023            REVISION         RO      15:8 major, 7:0 minor; 0x00000102 in release 1.2, 0x00000101 in release 1.1, 0 in release 1.0 (unlisted there)
0x2000+n          COEF_n           RW      15:0 prototype coefficient h[n], n = 0 to 5119
0x4000+2e         MASK_LIMIT_e     RW      31:0 limit L of mask entry e = 0 to 511
0x4001+2e         MASK_SEG_e       RW      3:0 segment, 4 enable
0x5000+4i+w       LOG_i_w          RO      word w of margin log entry i = 0 to 511
0x8000+0x1000p+a  PATH_p_a         RW      partition p register a (p = 0 to 3, a below 0x1000)
0xC000+a          ALL_PATHS_a      W       register a written in all four partitions; reads as partition 0
================  ===============  ======  ======================================================================================================================================================================

``ID`` reads the same in every build, so it does not tell builds apart.
``REVISION`` does, with one read, and like ``ID`` it can be read at any time.
Bits 31:16 read 0. Each of bits 15:0 is driven by a tie cell of its own, so
the value can be changed by a metal-only ECO.

``STATUS.RUNNING`` is set from an accepted START until the check phase,
including while a scheduled start waits for its origin, and ``CHECKING``
during the check phase. ``DONE`` rises at the clock edge at which the last of
them falls, so every read from START to DONE shows one of the three. ``BIST_BUSY`` is set
while the top's or any partition's memory test runs. ``BIST_DONE`` is set
whenever the memory test of any level ends, and ``BIST_FAIL`` when that test
found a fault, both in the cycle in which ``BIST_BUSY`` falls (the partitions'
own results stand in their registers). ``CONTROL.BIST_START`` tests the top's
macros only. A partition's test is started by its own ``CONTROL``
(``ALL_PATHS`` for all four). ``BIST_START`` leaves ``BIST_DONE`` and
``BIST_FAIL`` as they are. ``FILL_BUSY`` lasts 768 core cycles for a
coefficient fill (three for each of 256 words) and 256 for a mask fill. Seen
from the register port, a fill takes about 900 and 400 core cycles.

``irq_done`` is ``STATUS.DONE`` and ``IRQ_ENABLE[0]``. ``irq_alarm[p]`` is
``STATUS.ALARM[p]`` and ``IRQ_ENABLE[p+1]``. A start clears ``DONE``, ``GAP``,
``MISALIGN`` and ``ALARM``.

Margin log entry ``i = 64 s + 16 p + g`` belongs to slot ``s``, path ``p`` and
segment ``g``. Its words are: 0, the worst margin (signed); 1, its ``S'``; 2,
bit 31 valid and bits 9:0 the position; 3, the ``MEAS_COUNT`` of its
measurement. A segment with no enabled position gets valid 0, margin
0x7FFFFFFF, ``S'`` 0 and position 0. Coefficient, mask and log registers take
several core cycles, because their macros have no write mask and a write of
one field reads, merges and writes its word.

Partition registers
-------------------

==========  ==============  ======  =====================================================
address     name            access  fields
==========  ==============  ======  =====================================================
0x000       ID              RO      0x50415448
0x001       STATUS          RO/W1C  0 BUSY, 1 DONE, 2 MISALIGN (W1C), 3 REFUSED (W1C),
                                    4 BIST_DONE (W1C), 5 BIST_FAIL (W1C)
0x002       CONTROL         W       0 BIST_START
0x003       VIDEO           RW      3:0 video average shift V; reset 0
0x004       BIST_RESULT     RO      12:0 fail bit of each macro
0x005       FRAMES_DONE     RO      15:0 frames accumulated in the current or last run; reset 0
0x010+j     CHANNEL_j       RW      9:0 start, 19:10 stop, 20 shaped, 31 enable; reset 0
0x040+i     SHAPE_i         RW      15:0 weight, i = 0 to 63; reset 0
0x100+2j    POWER_j_LOW     RO      31:0 of C_j
0x101+2j    POWER_j_HIGH    RO      63:32 of C_j
0x800+2b    AVERAGE_b       RO      A of bin b = 0 to 1023
0x801+2b    PEAK_b          RO      M of bin b
==========  ==============  ======  =====================================================

Macro order in ``BIST_RESULT``: partition bits 0 to 3 the history macros
(lane 0 even and odd pairs, lane 1 even and odd pairs), 4 and 5 the 256-sample
delays of lanes 0 and 1, 6 and 7 the 128-sample delays, 8 the shared
64-sample delay, 9 to 12 the statistics banks (lane 0 banks 0 and 1, lane 1
banks 0 and 1). Top bits 0 to 3 the coefficient RAMs, 4 and 5 the mask RAMs,
6 and 7 the log RAMs.

Requests that meet
------------------

=====================================================  ====================================================
case                                                   outcome
=====================================================  ====================================================
START while a measurement or any BIST runs             refused: nothing starts, STATUS.REFUSED set
START with DONE still set                              allowed; DONE, GAP, MISALIGN and ALARM cleared
write to FRAMES, WARMUP, MASK_CONFIG, ACLR_LIMIT,      performed; the running measurement keeps the values
START_AT during a measurement                          latched at its start
write to COEF, MASK or a partition's CHANNEL, SHAPE,   refused: write dropped (it is still acknowledged),
VIDEO during a measurement                             REFUSED set in the level that owns the register
read of COEF, MASK or LOG during a measurement or the  refused: returns 0xFFFFFFFF, REFUSED set in the
top's memory test, or of a partition's AVERAGE or      level that owns the register
PEAK during a measurement or that partition's memory
test
BIST_START (top or partition) during a measurement     refused: REFUSED set
or during BIST of that level
ABORT with no measurement running                      ignored
COEF_FILL or MASK_FILL during a measurement            refused: REFUSED set
START, or a COEF or MASK access, while a fill runs     waits: served once the fill has ended
two requests to one partition                          served in arrival order, one at a time
write while ``rst_n`` is low                           not acknowledged until both resets have ended
ddc_valid low during the run phase                     abort, STATUS.GAP, DONE set, no check or log
ddc_valid low during the check phase                   ignored: the check uses stored results
ddc_valid low before a scheduled origin arrives        ignored; the sample index restarts at the next rise
ddc_valid low between an immediate START and its       ignored; the start waits for its origin's index in
origin                                                 the restarted stream, as a scheduled start does
ABORT during the check phase                           ignored
START and BIST_START in one write                      START taken, BIST_START refused
START and ABORT in one write                           ABORT taken, START refused; a BIST_START in the
                                                       same write is handled as without the START
BIST_START and ABORT in one write                      ABORT taken; BIST_START refused if a measurement was
                                                       running, taken otherwise
COEF, MASK or LOG access or a fill during the top's    refused: REFUSED set (a partition's memory test
memory test                                            does not block them)
BIST_START or a second fill while a fill runs          waits: served once the fill has ended
=====================================================  ====================================================

A measurement lasts from START to DONE. Firmware may read every other
register at any time.

Timing of a start: take ``I`` as the value that a ``SAMPLE_INDEX`` read
returns when served in the START write's place. An immediate start takes
origin ``I + 5``. A scheduled start meets its origin in the running stream for
``START_AT`` of at least ``I + 4``; an earlier value waits until the index
wraps or restarts after a gap. With ``ddc_valid`` low, an immediate start
takes origin 4 of the next stream.
``MEAS_COUNT`` increments when a START is accepted, and that value picks the
log slot and fills word 3 of its entries, so the first measurement after
reset writes slot 1.

Values: ``MASK_LIMIT`` and ``SHAPE`` weights are unsigned. Of several
positions with the same worst margin the first is logged. Write-only
registers and unused bits read 0, and ``reg_rdata`` is 0 after a write.
``FRAMES``, ``WARMUP`` and ``MASK_CONFIG`` read back as written; the limits
stated above apply when they are used. A partition's ``POWER`` registers
read their sums from the last measurement and are undefined after reset
until the first measurement clears them.

Latency: a partition register read is acknowledged on the internal bus 4
core cycles after the request reaches the partition's pins, and a bin read
after 7. Seen from the register port, a transfer takes a few ``ctrl_clk``
periods, set by the two synchronizers of the handshake.

Partition ports
---------------

All partition ports are registered at the pin on both sides, except clock,
scan and test_mode.

==============  ===  =====  =============================================================
port            dir  width  function
==============  ===  =====  =============================================================
clk             in   1      core clock
rst_n           in   1      core reset, synchronous, active low, from the top's register
ddc_valid       in   1      valid of the sample pair
ddc_data        in   56     sample pair, as at the top's pins
coef_data       in   160    coefficient word of the branch pair arriving with ddc_data
coef_first      in   1      marks branch pair 0, only during a run
bus_req         in   1      one-cycle request pulse
bus_we          in   1      with bus_req: write
bus_addr        in   12     with bus_req: register address
bus_wdata       in   32     with bus_req: write data
bus_ack         out  1      one-cycle acknowledge, at least 1 cycle after bus_req
bus_rdata       out  32     with bus_ack: read data (0 for writes)
seq_run         in   1      measurement running; rises at least 2 cycles before the first coef_first
seq_clear       in   1      one-cycle pulse before seq_run rises: clear accumulators and counts
seq_warmup      in   8      frames to discard, static during a run
seq_frames      in   16     frames to accumulate, static during a run
seq_check       in   1      request to stream results; the stream starts at most 8 cycles later
res_valid       out  1      result word valid, 1,040 consecutive cycles per request
res_data        out  64     C_0 .. C_15, then {M, A} of bins 0 .. 1023
stat_busy       out  1      memories in use by a run, a result stream or BIST
stat_done       out  1      all frames accumulated; low from seq_clear
stat_error      out  1      misalignment seen in this run
stat_bist_done  out  1      BIST ended
stat_bist_fail  out  1      BIST found a fault
scan_en         in   1      scan shift enable
test_mode       in   1      test mode
scan_in         in   40     scan chain inputs
scan_out        out  40     scan chain outputs (0 in functional RTL)
==============  ===  =====  =============================================================

One request is outstanding on the register bus at a time. A broadcast write
is one request to all four partitions, complete when all four have
acknowledged.
