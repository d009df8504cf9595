Release 1.2: reg_ack under rst_n alone, the top's layout and the final run
==========================================================================

With rst_n alone asserted, reg_ack fell between two ctrl_clk edges while the
controller ran on. This record gives the fault, its repair and the tests
that show it, the top's new layout with two fixes to the layout's own view
of the DDC input ports, the REVISION ECO on it, and the whole
``make signoff`` of release 1.2. The partition's RTL did not change, and
its layout equals that of release 1.1 by DEF checksum (md5 db15f31b).

Fault and repair
----------------

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - repair (commit 2f489f1)
   * - with rst_n alone asserted between two ctrl_clk rising edges while
       reg_ack was high, reg_ack fell with rst_n, between the edges
     - reg_ack was gated by the output of rst_n's reset synchronizer in
       ctrl_clk, whose asynchronous clear follows rst_n at once
     - reg_ack is gated by port_ready, behind the two flip-flops after that
       synchronizer, and by the port's own reset synchronizer: only
       ctrl_rst_n clears it between edges, and under rst_n alone it falls
       at the second rising edge after the assertion at the latest

Before that edge, reg_ack can be high only for a transfer that the register
hub performed before its reset: the acknowledge needs the hub's done flag,
which only a performed transfer raises, and the core half is held in reset
within three core cycles of rst_n, long before the port's second ctrl_clk
edge. A request that the port samples at edge 1 or 2 is therefore never
performed under rst_n; the crossing is cleared at edge 3, and the request,
if still high when the resets end, is served as a new one.

The reason given above holds for a read. For a write the done flag rises
when the hub accepts it, so a write acknowledged at edge 1 or 2 may still
be waiting for a fill and is then dropped by the reset (run record
"Release 1.2: writes acknowledged at the first edges of rst_n alone").

Every output of the register port was checked for a change off a ctrl_clk
edge: reg_rdata is a flip-flop of ctrl_clk without reset, and reg_ack is
the AND of ctrl_clk flip-flops, of which only the port reset's synchronizer
output is cleared asynchronously.

Tests
-----

.. list-table::
   :header-rows: 1

   * - test
     - input
     - RTL of 03c89f2
     - repaired RTL
   * - port monitor (every run of the bench)
     - any change of reg_ack or reg_rdata more than 0.5 ns after a
       ctrl_clk rising edge while ctrl_rst_n is high; reg_ack held low
       from ctrl_rst_n's assertion and from the second rising edge of
       rst_n alone
     - ``reset_transfer`` fails with 37 errors, each a change of reg_ack
       between edges: 16 in the new cases, 4 in the resets within
       transfers, 6 in the resets on a FRAMES transfer and 11 in the held
       STARTs and dropped requests
     - passes
   * - rst_n alone on a high reg_ack (``reset_transfer`` run)
     - 16 cases: a read and a write of FRAMES, rst_n falling 0/8 to 7/8 of a
       period after a ctrl_clk rising edge (and clear of clk edges),
       5 periods low, the request held 8 periods after reg_ack rose
     - fails (the monitor, in all 16 cases)
     - passes; reg_ack was high at the reset's first edges in 16 of 16, and
       carried the read's value there
   * - rst_n on a FRAMES transfer on its way (``reset_transfer`` run)
     - 12 resets at 1.5 to 8.1 periods into a read or a write; a reg_ack
       high in the reset must carry the value read before it
     - fails in 6 of its resets (the monitor); the value check found
       nothing
     - passes
   * - unit test of the top (``tests/unit/aare_top_tb.sv``)
     - the same monitor; rst_n alone at 1/8 to 7/8 of a period after an
       edge while reg_ack is high; its failing input gates reg_ack by the
       synchronizer output as before the repair
     - the failing input fails at all 7 points
     - passes

The before column comes from the bench built on the RTL of 03c89f2 with
the new tests, the after column from the bench on 2f489f1 (35235b1 for the
tests). All 12 runs pass on the repaired RTL.

The unit test's reset sweep over 254 phases now tells a replayed write apart
from an acknowledge of a write that the hub took before the reset. rst_n of
3 periods and more replays none, as before; 2.75 periods replays in 4 of
254 phases (3 before the repair), 2.00 periods in 52 (51), 1.00 in 89 (89).

Layout of the top
-----------------

The repair changes the top's netlist, so the top was laid out again with
the same floorplan, pins, bumps and grid. The first layout read -30.6 ps
setup at SS in the final report (TNS -2.56 ns), every miss on the DDC
inputs' capture registers ``u_ddc.pin_data``, each behind three HB3 hold
cells, while their hold at FF stood at +31 to +47 ps. Two causes, both in
the layout's own view of those ports (32c412f):

- The routed repair timed the ports from the reference register that the
  constraints had picked when the tree was built, and the routed tree's
  mean arrival had moved since. It now reads the constraints again ahead of
  the repair: -11.2 ps in the final report.
- Before routing, the tree's estimates clock those registers later against
  the reference than the routed tree does. In the flow's own timer their
  median hold slack at FF read +9.5 ps after the tree and +36.9 ps routed,
  and setup at SS +56.2 and +8.9 ps, so hold repair padded them for hold
  that routing gave back. Up to routing the layout now takes their hold
  25 ps easier, and the routed repair times it in full.

.. list-table::
   :header-rows: 1

   * - layout (flow's own timer, final report)
     - setup at SS
     - hold at FF
     - ECO: touched endpoints at SS
     - flat timing, setup and hold
   * - first
     - -30.6 ps
     - +14.7 ps
     - +39.6 ps
     - not run
   * - constraints read again after routing
     - -11.2 ps
     - +14.7 ps
     - +39.7 ps
     - not run
   * - DDC hold eased up to routing (32c412f)
     - +24.5 ps
     - +12.4 ps
     - +36.4 ps
     - +16.2 ps and +12.4 ps

The REVISION ECO on the last layout added 64 cells (with 248 fillers taken
out and 274 put back around them), removed no cell of the base top, rewired
74 nets and rerouted at most 116. No bit's read mux ends in an inverter
that only its register reads, so the ECO folded none into its select, where
on the layout of 3417bf0 it had folded two; the ECO sign-off's frozen check
therefore lists no exception (d9d3585).

Final run
---------

``make signoff`` on a clean clone of e30737f, with an empty build folder and
an empty home, started on 2026-12-28 at 01:49 UTC. It ran the layout of both
levels and the ECO, the whole sign-off of the partition and then of the base
top with the release bars, and the own checks with their failing inputs
beside them. Its layouts equal by DEF checksum those of the runs above
(partition db15f31b, base top 66e424df, ECO'd top 03a69fb8), so the
pictures in ``doc/images`` show them.

::

    part               start     end       duration  result
    layout             01:49:04  01:55:59  0:06:55   pass
    aclr_path          01:55:59  03:42:54  1:46:55   pass
    aare_aclr          03:42:54  05:33:51  1:50:57   fail, exit 1 (record)
    aare_aclr_eco      05:33:51  -         -         had not ended when this was written
    ir-signoff         05:33:51  05:34:11  0:00:20   pass
    power-ratio        01:55:59  03:46:15  1:50:16   pass
    ir-drop            03:46:15  03:55:46  0:09:31   pass
    eco-power-ratio    03:55:46  -         -         see below
    check-layout       01:55:59  01:56:01  0:00:02   pass
    hier-checks        01:56:01  01:58:48  0:02:47   pass
    scan-sim           01:58:48  01:59:06  0:00:18   pass
    bench-four-state   01:59:06  02:27:09  0:28:03   pass
    eco-check-layout   02:27:09  02:27:10  0:00:01   pass
    eco-hier-checks    02:27:10  02:30:33  0:03:23   pass
    eco-scan-sim       02:30:33  02:31:01  0:00:28   pass
    eco-bench-four-state 02:31:01 02:31:03 0:00:02   pass
    eco-equiv          02:31:03  02:31:17  0:00:14   pass
    eco-metal          02:31:17  02:33:40  0:02:23   pass

The table is written from the parts' start and exit lines in the run's log,
since the run had not ended.

Verdicts, each with ``--release``:

::

    SIGNOFF PASS aclr_path: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL aare_aclr (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, faults
    FAIL  record       18 of 21 items passed, 0 s
            fail cell_area_um2: 7374.8, recorded as 7098.9 (within 142)
            fail excepted_endpoints: 534, recorded as 546 (within 0.02)
            fail wire_length_um: 6.3102e+05, recorded as 6.0688e+05 (within 1.21e+04)

The base top's new layout has 3.9% more cell area and 4.0% more wire than
the layout that ``runs/signoff.csv`` recorded (release 1.1's base top), and
12 endpoints fewer behind exceptions; every other figure lies within 2%.
Its other 28 checks passed, among them:

- slack 63 of 63: setup at SS +27.5 ps (func, mbist), +309.5 ps (shift);
  hold at FF +11.4 ps
- bench 16 of 16 and gatesim 24 of 24; coverage 100% of lines and
  branches; mutants 29 of 30 and 19 of 20 in control logic (the two
  survivors in the partition's RTL, as before)
- DRC 0 judged markers, LVS, equiv, rtl, crossings 8 of 8, clocks 24 of
  24, levels (the partition's report says PASS)
- IR: VDD 4.71 mV (0.75%) and VSS 4.07 mV (0.65%) against the top's 1.8%
  share; power 776.7 mW

The partition's figures equal those of its earlier runs: setup +19.5 ps,
hold +6.8 ps, IR 2.82 mV (0.45%), power 181.2 mW, coverage 100%, mutants
30 of 30 and 18 of 20 in control logic, record 20 of 20.

Own checks of the run:

- ``power-ratio``: (37.0566 + 7.7340) / 336.8765 mW = 13.30% (limit 15%),
  POWER RATIO PASS; the halfway limit of 12.15% and the other failing
  inputs fail as they must.
- ``ir-signoff``: per-instance totals 0.84% at 1.25 times the load (5.30 mV,
  VSS of ``u_path0``), limit 3%.
- ``hier-checks``: flat timing +16.2 ps setup at SS and +12.4 ps hold at FF
  on the base top, and the same on the ECO'd top.
- ``eco-metal``: the metal-only change of one bit passes frozen 6 of 6.

ECO'd top: its release run started at 05:33 after the base top and had not
ended when this record was written (06:17). These checks had passed:
placement, size, structure, grid, design, equiv, parasitics, electrical,
frozen (6 of 6), slack (63 of 63), corners, crossings (8 of 8) and lvs. Its
record rows in ``runs/signoff.csv`` also stand from release 1.1's layout.
``eco-power-ratio`` was still building its gate-level bench.

What stays open
---------------

- Release 1.2 is not signed off. ``runs/signoff.csv`` holds release 1.1's
  top figures; the new layout moved three of them beyond 2%. A run that
  renews them from the same layouts (``signoff run signoff/aare_aclr.toml
  --only placement,routing,exceptions --record``) had passed placement and
  routing and had not ended when this was written; the ECO'd top needs the
  same. Then one ``make signoff`` on a clean checkout.
- The bench's 12 runs take about 45 s together on this machine, over the
  40 s that sign-off asks for; sign-off notes it and passes.
