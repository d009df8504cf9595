Release 1.2: writes acknowledged at the first edges of rst_n alone
==================================================================

The documents of release 1.2 said that, under rst_n alone, a controller may
see reg_ack high at the first two ctrl_clk rising edges only for a transfer
that the register hub had performed before its reset. That is not true of
a write. Writes are posted: reg_ack rises once the core half of the
crossing has handed the write to the hub, and a COEF or MASK access, a
START, a BIST_START or a fill waits in the hub while a fill runs. The hub
may thus have taken a write, and acknowledged it, that rst_n then drops
before it is performed. An acknowledge at edge 1 or 2 is that of a
transfer the hub took, as at any other time. This record gives what was
read, the test that now shows it, and the documents changed. No RTL, no
constraint and no layout changed.

What was read
-------------

- ``aare_regport``: the core half raises its done flag, which the
  controller half turns into ``reg_ack``, when the hub accepts a write, and
  for a read when its data returns.
- ``aare_hub``: a write is accepted in the hub's idle state and then waits
  in its execute state while ``stall`` is high, which a running fill sets
  for COEF and MASK accesses, for CONTROL writes with START or BIST_START
  and for COEF_FILL and MASK_FILL. rst_n returns the hub to idle and drops
  the waiting write.
- ``aare_coef``: the coefficient unit takes an access only when idle, so
  with the hub's wait forced off in the simulator (below) the write was not
  performed either.

Test
----

The unit bench of the top (``tests/unit/aare_top_tb.sv``, partitions
stubbed) got a test of writes into rst_n alone (7c6a34c for COEF, b771a73
for MASK_LIMIT; the make target ``unit-top`` in af6d165, run by ``make
test`` and so by CI). Input: both resets ended, a register R written 0x2222
and read back, R being COEF_5, COEF_4000 (0x2000 + n), MASK_LIMIT_7 or
MASK_LIMIT_400 (0x4000 + 2n); for the waiting kind, COEF_FILL written
0x00081111 (every tap, 768 core cycles of FILL_BUSY), which a MASK access
waits for too. The controller then raises a write of R = 0x3000 + the low
12 bits of R's address and drops the request at the first ctrl_clk rising
edge at which it sees reg_ack, or holds it through the reset if it sees
none by edge 2. rst_n alone falls a whole number of quarter periods of
ctrl_clk and 50 ps after the request rose, and stays low for 5 periods;
ctrl_rst_n stays high. Once FILL_BUSY is clear, R is read.

The 50 ps keep each fall clear of a ctrl_clk edge. A fall at the same
instant as an edge (the first version of the test) was taken by the
synchronizer one edge later, which the interface allows for an assertion
within a flip-flop's setup time of edge 1, and the test then counted an
acknowledge at edge 2 as one at edge 3.

Results of ``make unit-top`` on a clean checkout of b771a73, with the
four registers in the order above:

.. list-table::
   :header-rows: 1

   * - kind
     - rst_n after the request (periods)
     - reg_ack first seen
     - read after the reset
   * - waiting (fill running)
     - 3.00 to 3.75
     - edge 2 (4 cases each)
     - 0x1111 (the cut fill reached it), 0x2222, 0x2222, 0x2222: dropped
   * - waiting (fill running)
     - 4.00 to 4.75
     - edge 1 (4 cases each)
     - 0x1111, 0x2222, 0x2222, 0x2222: dropped
   * - not waiting
     - 1.00 to 2.75
     - not by edge 2; the request is held and served after the reset
     - 0x3005, 0x3FA0, 0x300E, 0x3320: performed
   * - not waiting
     - 3.00 to 3.75
     - edge 2 (4 cases each)
     - the same: performed
   * - not waiting
     - 4.00 to 4.75
     - edge 1 (4 cases each)
     - the same: performed

32 waiting and 32 non-waiting writes were acknowledged at edge 1 or 2; the
test fails if either kind has none. The test fails a waiting write,
acknowledged before or at edge 2, that reads its new value, and a
non-waiting write, or one held through the reset, that does not.

Failing inputs, in the same run (``tests/unit/aare_run.sh all``):

- ``nofill``: no fill is started, so the "waiting" writes do not wait:
  ``FAIL waiting write of COEF_5 acknowledged at reset edge 2 reads
  00003005, where rst_n drops it``, one line for each of the 32 writes
  acknowledged at edge 1 or 2.
- ``stall``: the hub's wait is forced with no fill running:
  ``FAIL not waiting write of COEF_5, reg_ack at reset edge 2, reads
  00002222, where it is performed``, one line for each of the 32 writes
  acknowledged at edge 1 or 2.

A design-side failing input for the waiting check, the hub's wait forced
off during the fill, was tried and dropped: the coefficient unit ignores an
access while it fills, so the write was not performed and the check passed.

The other tests and failing inputs of both unit benches passed as before.
The bench of the whole top was not changed, apart from two comments and one
failure message that said "performed"; it still checks only the value that
a read acknowledged at edge 1 or 2 carries.

Documents
---------

The interface (Register port, the rst_n item), the specification (Resets,
the paragraph above the table and the rst_n row), the integration notes
(Releases) and the README's open items of release 1.2 now say "took" where
they said "performed", and the interface's rst_n item and the rst_n row of
the Resets table add that rst_n drops a write that the hub has taken but
not yet performed, which is one that waits for a fill, whether or not it
has been acknowledged. The explanation in the run record "Release 1.2:
reg_ack under rst_n alone, the top's layout and the final run" (Fault and
repair), that the acknowledge needs a performed transfer, is wrong for a
write; this record corrects it.

Open
----

- The check runs in the unit bench, with the partitions stubbed, not in the
  bench of the whole top or at gate level.
- It covers COEF and MASK_LIMIT writes; MASK_SEG writes, START,
  BIST_START and the fills wait on the same ``stall`` and were not run.
