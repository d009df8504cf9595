Runs
====

Each row is a run that decided something. ``signoff.csv`` holds the main
figures of the last recorded whole sign-off of each level; the sign-off
command writes it (``signoff run ... --record``) and compares every later
run with it. Slack is at SS, 0.63 V, 100 C in
the functional mode, from the flow's own timer unless the record says
otherwise. Area is standard-cell area. A dash means the stage was not
reached or the figure was not taken.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - router DRC
     - cells
     - area (um2)
   * - `first synthesis <01-first-synthesis.rst>`_
     - e9da051
     - aclr_path
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 141,242
     - 
   * - `accumulators reworked <02-channel-accumulators.rst>`_
     - 78eb3b3
     - aclr_path
     - synthesis
     - -36 (estimate)
     - 
     - 
     - 
     - 
     - 86,889
     - 13,122
   * - `first synthesis <01-first-synthesis.rst>`_
     - e9da051
     - aare_aclr
     - synthesis
     - -3 (estimate)
     - 
     - 
     - 
     - 
     - 33,534
     - 5,197
   * - `first layout <03-first-layout.rst>`_
     - b659b2b
     - aclr_path
     - detailed route
     - -44 (global route)
     - -3.7
     - met
     - 35 (trial route at placement)
     - 0
     - 86,889 synthesized
     - 
   * - `first layout <03-first-layout.rst>`_
     - b659b2b
     - aare_aclr
     - detailed route
     - -316 (placement)
     - -20.7
     - 
     - 1,021
     - 0
     - 33,534 synthesized
     - 
   * - `outline and closure <04-outline-and-closure.rst>`_
     - b20c61b
     - aclr_path
     - detailed route
     - +10.0
     - 0
     - -10.1 (FF)
     - 99 (global route)
     - 0
     - 82,064 synthesized
     - 12,748 synthesized
   * - `outline and closure <04-outline-and-closure.rst>`_
     - b20c61b
     - aare_aclr
     - detailed route
     - +6.0
     - 0
     - +9.7 (FF)
     - 41 (global route)
     - 0
     - 33,331 synthesized
     - 5,179 synthesized
   * - `whole sign-off <05-whole-signoff.rst>`_
     - 55b6935
     - aclr_path
     - GDS, whole sign-off
     - +14.3 (sign-off)
     - 0
     - +10.7 (FF, sign-off)
     - 83 (global route, adjusted capacity)
     - 0
     - 81,943 logic
     - 14,930 (sign-off)
   * - `whole sign-off <05-whole-signoff.rst>`_
     - 55b6935
     - aare_aclr
     - GDS, whole sign-off
     - +24.1 (sign-off)
     - 0
     - +10.0 (FF, sign-off)
     - 165 (global route, adjusted capacity)
     - 0
     - 33,331 synthesized
     - 
   * - `mutant invariants <06-mutant-invariants.rst>`_
     - d8bcb5a
     - both
     - bench, coverage and mutants (sign-off); mutants 30 of 30 and 18 of 20 at the partition, 29 of 30 and 19 of 20 at the top
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - `CI and sign-off time <07-ci-and-signoff-time.rst>`_
     - 490cea0
     - both
     - CI to detailed route in 30:54, from 109:59
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - `IR analysis <08-ir-analysis.rst>`_
     - ed405b9
     - aare_aclr
     - static IR of the final layouts (55b6935) against sign-off
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - `closure <09-closure.rst>`_
     - 9eb9313
     - aclr_path
     - GDS, whole sign-off: PASS
     - +19.5 (sign-off)
     - 0
     - +6.8 (FF, sign-off)
     - 
     - 0
     - 81,943 logic
     - 15,076 (sign-off)
   * - `closure <09-closure.rst>`_
     - 9eb9313
     - aare_aclr
     - whole sign-off stopped: port skew of the interrupt registers
     - 
     - 
     - 
     - 
     - 0
     - 33,331 synthesized
     - 
   * - `closure <09-closure.rst>`_
     - a5e13ea
     - aare_aclr
     - GDS, whole sign-off: FAIL on two stale pending rows, 27 checks passed
     - +17.6 (sign-off)
     - 0
     - +14.3 (FF, sign-off)
     - 
     - 0
     - 33,305 logic
     - 7,099 (sign-off)
   * - `final run <10-final-run.rst>`_
     - 8df74b5
     - aclr_path
     - GDS, whole sign-off with the release bars: PASS
     - +19.5 (sign-off)
     - 0
     - +6.8 (FF, sign-off)
     - 201 congested edges, 0 after detailed routing
     - 0
     - 81,943 logic
     - 15,076 (sign-off)
   * - `final run <10-final-run.rst>`_
     - 8df74b5
     - aare_aclr
     - GDS, whole sign-off with the release bars: PASS
     - +17.6 (sign-off)
     - 0
     - +14.3 (FF, sign-off)
     - 50 congested edges, 0 after detailed routing
     - 0
     - 33,305 logic
     - 7,099 (sign-off)
   * - `release 1.1 ECO <11-release-1.1-eco.rst>`_
     - 7cbacb1
     - aclr_path
     - GDS, whole sign-off with the release bars: PASS
     - +19.5 (sign-off)
     - 0
     - +6.8 (FF, sign-off)
     - 
     - 0
     - 81,943 logic
     - 15,076 (sign-off)
   * - `release 1.1 ECO <11-release-1.1-eco.rst>`_
     - 7cbacb1
     - aare_aclr (1.0)
     - GDS, whole sign-off with the release bars: PASS
     - +17.6 (sign-off)
     - 0
     - +14.3 (FF, sign-off)
     - 
     - 0
     - 33,305 logic
     - 7,099 (sign-off)
   * - `release 1.1 ECO <11-release-1.1-eco.rst>`_
     - 7cbacb1, 5488f98
     - aare_aclr (ECO)
     - ECO on the routed 1.0 top to GDS, whole sign-off with the release
       bars: PASS
     - +17.6 (sign-off)
     - 0
     - +14.3 (FF, sign-off)
     - 
     - 0
     - 33,298 logic
     - 7,104 (sign-off)
   * - `release 1.1 final run <12-release-1.1-final-run.rst>`_
     - ea45551
     - aclr_path
     - GDS, whole sign-off with the release bars: PASS
     - +19.5 (sign-off)
     - 0
     - +6.8 (FF, sign-off)
     - 
     - 0
     - 81,943 logic
     - 15,076 (sign-off)
   * - `release 1.1 final run <12-release-1.1-final-run.rst>`_
     - ea45551
     - aare_aclr (1.0)
     - GDS, whole sign-off with the release bars: PASS
     - +17.6 (sign-off)
     - 0
     - +14.3 (FF, sign-off)
     - 
     - 0
     - 33,305 logic
     - 7,099 (sign-off)
   * - `release 1.1 final run <12-release-1.1-final-run.rst>`_
     - ea45551
     - aare_aclr (ECO)
     - ECO on the routed 1.0 top to GDS, whole sign-off with the release
       bars: PASS
     - +17.6 (sign-off)
     - 0
     - +14.3 (FF, sign-off)
     - 
     - 0
     - 33,298 logic
     - 7,104 (sign-off)
   * - `sign-off run with the failing inputs <13-failing-inputs-in-signoff.rst>`_
     - a528deb
     - aclr_path
     - GDS, whole sign-off with the release bars: PASS (layout equal by
       checksum to the release 1.1 final run)
     - +19.5 (sign-off)
     - 0
     - +6.8 (FF, sign-off)
     - 
     - 0
     - 81,943 logic
     - 15,076 (sign-off)
   * - `sign-off run with the failing inputs <13-failing-inputs-in-signoff.rst>`_
     - a528deb
     - aare_aclr (1.0)
     - GDS, whole sign-off with the release bars: PASS (layout equal by
       checksum)
     - +17.6 (sign-off)
     - 0
     - +14.3 (FF, sign-off)
     - 
     - 0
     - 33,305 logic
     - 7,099 (sign-off)
   * - `sign-off run with the failing inputs <13-failing-inputs-in-signoff.rst>`_
     - a528deb
     - aare_aclr (ECO)
     - ECO to GDS, whole sign-off with the release bars: PASS (layout equal
       by checksum), every own check's failing inputs and the metal-only
       change's frozen check
     - +17.6 (sign-off)
     - 0
     - +14.3 (FF, sign-off)
     - 
     - 0
     - 33,298 logic
     - 7,104 (sign-off)
   * - `register port and status repair <14-register-port-repair.rst>`_
     - 95028a6
     - aclr_path
     - GDS, whole sign-off with the release bars: PASS (layout equal by
       checksum to release 1.1's)
     - +19.5 (sign-off)
     - 0
     - +6.8 (FF, sign-off)
     - 
     - 0
     - 81,943 logic
     - 15,076 (sign-off)
   * - `register port and status repair <14-register-port-repair.rst>`_
     - c866504
     - aare_aclr (base)
     - GDS; the ECO's touched endpoints at +3.1 ps, under its 10 ps margin
     - +17.2
     - 0
     - +13.4 (FF)
     - 
     - 0
     - 33,301 synthesized
     - 
   * - `register port and status repair <14-register-port-repair.rst>`_
     - 95028a6
     - aare_aclr (base)
     - GDS; CI's flat timing -3.8 ps on irq_alarm[1]
     - +32.3
     - 0
     - +12.2 (FF)
     - 
     - 0
     - 
     - 
   * - `register port and status repair <14-register-port-repair.rst>`_
     - 3417bf0
     - aare_aclr (base)
     - GDS; flat timing +16.2 ps setup, +14.4 ps hold
     - +23.6
     - 0
     - +14.5 (FF)
     - 
     - 0
     - 
     - 
   * - `register port and status repair <14-register-port-repair.rst>`_
     - 3417bf0
     - aare_aclr (ECO)
     - ECO to GDS; whole sign-off not ended: 16 checks passed, frozen
       failed on release 1.0's inverter names (fixed in dd08086)
     - +24.9 (sign-off)
     - 0
     - +14.4 (FF, sign-off)
     - 
     - 0
     - 
     - 
   * - `reg_ack repair and final run: first <15-reg-ack-and-final-run.rst>`_
     - 2f489f1's RTL, 03c89f2's layout scripts
     - aare_aclr (base)
     - GDS; final report -30.6 ps, all on the DDC inputs' capture registers
     - -30.6
     - -2.56
     - +14.7 (FF)
     - 
     - 0
     - 33,232 synthesized
     - 
   * - `reg_ack repair and final run: constraints read again after routing <15-reg-ack-and-final-run.rst>`_
     - 2f489f1's RTL, 32c412f's first half
     - aare_aclr (base)
     - GDS
     - -11.2
     - -0.77
     - +14.7 (FF)
     - 
     - 0
     - 
     - 
   * - `reg_ack repair and final run: DDC hold eased up to routing <15-reg-ack-and-final-run.rst>`_
     - 32c412f
     - aare_aclr (base)
     - GDS; flat timing +16.2 ps setup, +12.4 ps hold
     - +24.5
     - 0
     - +12.4 (FF)
     - 
     - 0
     - 
     - 
   * - `reg_ack repair and final run: final run <15-reg-ack-and-final-run.rst>`_
     - e30737f
     - aclr_path
     - whole sign-off: SIGNOFF PASS with the release bars
     - +19.5 (sign-off)
     - 0
     - +6.8 (FF, sign-off)
     - 
     - 0
     - 82,064 synthesized
     - 15,076
   * - `reg_ack repair and final run: final run <15-reg-ack-and-final-run.rst>`_
     - e30737f
     - aare_aclr (base)
     - whole sign-off: SIGNOFF FAIL, record alone (cell area, wire length, excepted endpoints moved)
     - +27.5 (sign-off)
     - 0
     - +11.4 (FF, sign-off)
     - 
     - 0
     - 33,232 synthesized
     - 7,375
   * - `reg_ack repair and final run: final run <15-reg-ack-and-final-run.rst>`_
     - e30737f
     - aare_aclr (ECO)
     - ECO to GDS; whole sign-off not ended at the time of writing
     - +24.5 (ECO's timer)
     - 0
     - +12.4 (FF, ECO's timer)
     - 
     - 0
     - 
     - 
   * - `release 1.2: release runs <16-release-1.2-signoff.rst>`_
     - 4d4a01a
     - aare_aclr (base)
     - whole sign-off: SIGNOFF PASS with the release bars
     - +27.5 (sign-off)
     - 0
     - +11.4 (FF, sign-off)
     - 
     - 0
     - 33,232 synthesized
     - 7,375
   * - `release 1.2: release runs <16-release-1.2-signoff.rst>`_
     - 4d4a01a
     - aare_aclr (ECO)
     - whole sign-off, twice: SIGNOFF FAIL on time-outs of the simulator's builds (beside the partition's run: bench, gatesim, mutants, power, ir; alone: mutants, power, ir), record on the figures not measured
     - +27.5 (sign-off)
     - 0
     - +11.4 (FF, sign-off)
     - 
     - 0
     - 33,334 synthesized
     - 7,380
   * - `release 1.2: release runs <16-release-1.2-signoff.rst>`_
     - 4d4a01a
     - aclr_path
     - whole sign-off with the release bars: stopped with the machine before its end; 19 checks passed, none failed
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - `release 1.2: release runs <16-release-1.2-signoff.rst>`_
     - 54a5296
     - aare_aclr (ECO)
     - whole sign-off: SIGNOFF PASS with the release bars (patience 6)
     - +27.5 (sign-off)
     - 0
     - +11.4 (FF, sign-off)
     - 
     - 0
     - 33,334 synthesized
     - 7,380
   * - `writes acknowledged at the first edges of rst_n alone <17-acknowledge-in-rst-n.rst>`_
     - b771a73
     - aare_aclr (unit bench, RTL)
     - unit bench of the top: 96 writes into rst_n alone (COEF, MASK_LIMIT), 64 of them acknowledged at edge 1 or 2; waiting writes dropped, others performed; both failing inputs fail
     - 
     - 
     - 
     - 
     - 
     - 
     - 
