Release 1.2: register port and status repair
============================================

Five faults of the top's RTL, present in releases 1.0 and 1.1, were seen in
simulation at the top's ports with legal input. Each broke a rule of the
interface document while the results stayed right. This record gives each
fault's cause and repair, the tests that show it, the new layout of the top,
the REVISION ECO on it and the sign-off runs. The partition's RTL did not
change, and its layout equals that of release 1.1 by DEF checksum
(db15f31b).

Faults and repairs
------------------

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - repair (commit c866504)
   * - START and ABORT in one write, with nothing running, started a
       measurement
     - the hub's START condition left out the ABORT bit of the same write,
       and an abort is only made while the sequencer runs
     - START is refused when the write also holds ABORT; a BIST_START in
       that write is handled as without the START
   * - a STATUS read served in the cycle a memory test ended showed neither
       BIST_BUSY nor BIST_DONE (3 of 120 top tests, 2 of 72 partition
       tests)
     - BIST_BUSY is combinational, and BIST_DONE was set one cycle after the
       end was seen
     - the end of a test sets BIST_DONE and BIST_FAIL in the status word in
       the cycle in which BIST_BUSY falls
   * - at the end of a check, and at a gap or ABORT, STATUS showed no phase
       for one or two cycles, and in the second a START was taken and COEF,
       MASK and LOG reads were served before DONE
     - the sequencer's finish state cleared RUNNING and CHECKING, its done
       flag was registered as it went idle, and the hub set DONE one cycle
       later again
     - the sequencer flags the end in the measurement's last cycle, which
       still shows its phase, and CHECKING holds through the finish, so
       DONE rises at the edge at which the sequencer goes idle
   * - a write held through ctrl_rst_n alone was performed twice (15 of 24
       cases)
     - ctrl_rst_n alone cleared both halves of the register crossing, which
       held the only record that the hub had taken the request
     - only rst_n, which also clears the hub, clears the crossing;
       ctrl_rst_n alone takes no new request and holds reg_ack low, and a
       transfer in flight completes and is acknowledged once after the
       reset; a request dropped before its acknowledge is finished without
       one
   * - reg_ack stayed high, and could rise, at the first ctrl_clk edges of a
       reset (47 edges high, 16 rises, over 24 resets)
     - only the crossing's synchronous reset, two flip-flops behind the
       reset synchronizer, cleared the acknowledge
     - reg_ack is gated by both ctrl_clk reset synchronizers, whose
       asynchronous clear holds it low from the moment either reset
       asserts

Tests
-----

Each fault has a test in the project's bench, written from the interface
document. Sign-off takes at most 12 runs of the bench, so each test follows
the run of its kind: the START and ABORT cases follow ``abort``, the STATUS
sweeps follow ``bist``, and the held and dropped requests and the reg_ack
samples follow ``reset_transfer``. The STATUS sweeps run ctrl_clk at exactly
12 core cycles (8.136 ns), so that a step of one core cycle moves a read by
exactly one.

.. list-table::
   :header-rows: 1

   * - fault
     - test
     - RTL before the repair (1179938)
     - repaired RTL
   * - START with ABORT
     - CONTROL 0x5 and 0xD with nothing running, 0x5 in a measurement
     - fails: RUNNING seen; STATUS 0x21 without BIST_BUSY for 0xD
     - passes
   * - STATUS at a memory test's end
     - reads moved over one read spacing (72 core cycles) across 72 top
       and 72 partition tests
     - fails: STATUS 0 at one offset in 72 at each level
     - passes
   * - STATUS at a measurement's end and at a gap
     - 32 ends and 32 gaps, with a COEF, MASK or LOG read or a START in
       place of the read that lacks DONE
     - fails: STATUS 0, a LOG read served, a START taken and irq_done
       pulsed for the old DONE
     - passes
   * - write held through ctrl_rst_n
     - a START held through ctrl_rst_n from 1.25 to 7 periods in quarter
       steps; the same through rst_n; 16 requests dropped in ctrl_rst_n
       and followed by a new one
     - fails in all 24 ctrl_rst_n cases: STATUS 0x21, the START performed
       twice (the rst_n and dropped cases pass there too)
     - passes
   * - reg_ack in a reset
     - reg_ack sampled at every ctrl_clk rising edge in 24 resets of either
       pin during a FRAMES transfer
     - fails in 20 of 24 resets, high at up to 3 edges
     - passes

The before and after results were taken with each test as a run of its own,
before they were folded into the runs named above. Seeds 1 to 4 in the
four-state simulator gave the same results on both RTL versions. With the
tests in, the bench's 12 runs take 36.2 s in Verilator, against 15.0 s
before, and its Verilator build about 21 minutes, against 13. The port
monitor now holds reg_ack low at every edge of a reset in every run, where
it allowed three edges.

The unit test of the top (``tests/unit/aare_top_tb.sv``) counts every
accept of a write held through ctrl_rst_n, and its failing input, which
clears the controller half in the port reset as before the repair, replays
the write and fails. Its reset sweep over 254 phases of the two clocks, in
zero-delay simulation, gives the reason for the minimum reset length:

=======================  ======================================================
reset length (periods)   transfers with the held write taken twice, of 254
=======================  ======================================================
ctrl_rst_n, 1 to 5       0 at every length
rst_n, 1.00              89
rst_n, 2.00              51
rst_n, 2.75              3
rst_n, 3.00 to 5.00      0
=======================  ======================================================

Layout of the repaired top
--------------------------

The partition, built again from an empty build folder, gave the DEF of
release 1.1 by checksum. The top's synthesis gave 33,301 cells (9,916
flip-flops), and its layout two findings, each fixed in the layout's own
constraints (``constraints/aare_aclr/flow.sdc``); sign-off's constraints did
not change.

- The REVISION ECO puts a select ahead of bits 15:0 of the hub's read data
  register. On the first layout those paths stood at +33 to +75 ps, and
  after the ECO five of its touched endpoints were under the ECO's own
  10 ps margin (worst +3.1 ps at ``rdata_q[10]``, behind an AND3x1 with a
  115 ps slew in the read mux). The layout now bounds those 16 paths at
  the period less 40 ps (b0e403c).
- CI on 95028a6 found flat timing across the hierarchy at -3.8 ps setup at
  SS on ``irq_alarm[1]`` (+4.3 ps on ``irq_done``), where the top alone read
  +51.1 ps. Flat timing takes the outputs' reference among the partitions'
  registers too, and there the interrupt outputs read about 55 ps less.
  The layout now gives them 400 ps of outside budget in place of 340
  (3417bf0).

.. list-table::
   :header-rows: 1

   * - layout (flow's own timer, final report)
     - setup at SS
     - hold at FF
     - ECO: touched endpoints at SS
     - flat timing, setup and hold
   * - first (c866504)
     - +17.2 ps
     - +13.4 ps
     - +3.1 ps (5 under 10 ps)
     - not run
   * - read data bound (b0e403c)
     - +32.3 ps
     - +12.2 ps
     - +35.5 ps
     - -3.8 ps and +14.4 ps (CI, 95028a6)
   * - interrupt budget (3417bf0)
     - +23.6 ps
     - +14.5 ps
     - +35.9 ps
     - +16.2 ps and +14.4 ps

On 3417bf0 the ECO added 64 cells (with 228 fillers taken out and 256 put
back around them), removed two
inverters of the read mux, rewired 74 nets and rerouted at most 129, moved
no cell of the base top, and left the design at +23.6 ps setup and
+14.5 ps hold. Sign-off's quick checks on the first layout passed
``structure`` and ``crossings`` (8 of 8) and ``constrained`` (26 of 26), and
``exceptions`` found that a false path from the reset pins to ``reg_ack``
matched no path; that exception was dropped (cd13e2b).

Idle-to-full power ratio
------------------------

The ratio now counts the macros' idle power, as the specification's target
reads. On the base top of b0e403c (its layout, before the interrupt budget
changed only the interrupt output paths), ``make power-ratio power-bad`` on
95028a6 gave:

::

    idle, cells and macros / full load, standard cells: (37.2340 + 7.7340) / 337.0647 mW = 13.34% (limit 15%)
    POWER RATIO PASS
    standard cells alone 11.0465%, whole block 13.3411%, limit 12.1938%
    failed: ratio 13.34% above the limit of 12.1938%

The figure is an estimate, since the macros' power rests on typical-only
views. The new failing input, a limit halfway between the standard cells'
share and the whole block's, fails as it must; the earlier ones (a limit of
0.01%, an idle run with a third of its pins annotated, a missing activity
file) fail as before. The gate-level bench of that run was built before the
new tests were folded into the runs of their kind, which changes only the
bench's dispatch, not the ``workload`` and ``idle`` runs that it simulates.

Sign-off
--------

The sign-off runs were made one at a time by hand on the build folder of
the layouts above, not by one ``make signoff``.

- The partition, ``signoff run signoff/aclr_path.toml --release`` on
  95028a6 (its inputs equal those of 3417bf0), 8 threads, beside a CI run
  and the ECO'd top's run: SIGNOFF PASS, 29 passed, in 2 h 10 min. Setup
  +19.5 ps at SS, hold +6.8 ps at FF, record 20 of 20, coverage 100% of
  lines and branches, mutants 30 of 30 and 18 of 20 in control logic, IR
  2.82 mV (0.45%), power 181.2 mW. A first attempt stopped at the design
  check, as sign-off takes at most 12 runs of the bench and the tests had
  been added as three runs of their own; they were folded into the runs
  of their kind. A second attempt was lost with the shell that started it.
- The ECO'd top, ``signoff run signoff/aare_aclr_eco.toml --record`` on
  3417bf0, 10 threads. ``--record`` renews the ECO'd top's rows of
  ``runs/signoff.csv``, since the new layout moved its setup slack by more
  than the record check's 2% of the period (+17.6 to about +25 ps), and
  the command can't record and apply the release bars in one run.
  The run had not ended when this record was written, 2 h in, beside the
  partition's run and a CI run for its first 70 minutes. These checks had
  ended and passed: size, design, equiv, structure, crossings (8 of 8),
  parasitics, electrical, slack (63 of 63: setup +24.9 ps at SS in func
  and mbist, +282.0 ps in shift, hold +14.4 ps at FF), corners, lvs, bench
  (16 of 16), exceptions, clocks, constrained, sdc and coverage (6 of 6).
  ``frozen`` failed, 5 of 7 items:

  ::

      fail placement: 2 changes: _38583_ (removed), _38643_ (removed)
      fail listed: 2 frozen.except names that match no change: _38552_, _38570_

  The configuration's exceptions named release 1.0's two read-mux
  inverters; on the repaired top the ECO replaces those of bits 7 and 9.
  With the names fixed (dd08086), ``--only frozen,goals`` passes frozen 7 of
  7 and the goals it measures: cells_moved 0, cells_added 48 (the 16 spare
  ties have no connection and are not counted), cells_removed 2 and
  nets_rerouted 86. The run's gatesim, mutants, power, IR, DRC, goals and
  record checks had not ended, so ``runs/signoff.csv`` is not renewed.
- The base top's whole sign-off was not run.
- The four-state run (``make bench-four-state``, ``reset_both`` with seed 3)
  passed on the repaired RTL: no control output unknown after reset.

CI on a clean clone of 95028a6, with an empty HOME, ran 68 minutes beside
the two sign-off runs. The bench and mutant parts passed at both levels
(mutants 2 of 2 items at each), the four-state and invariant failing
inputs were caught, and two items failed, both fixed in 3417bf0: flat
timing (above) and a coverage exclusion whose text named the hub's old
fail condition. On 3417bf0 the flow part then passed in 24 min 55 s and
the top's coverage check passed 6 of 6; the other parts were not run again,
as 3417bf0 changed neither the RTL nor the bench.
