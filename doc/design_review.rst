Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below was shown with a concrete
failing case, and the plan and the specification carry its fix. The last
column names the test or run that covers the finding. Runs are runs of the
top-level testbench (``+test=NAME``).

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Lane 0 carries even branches and lane 1 odd ones. A two-lane
       feedforward transform pairs branches c and c + 512, which sit on one
       lane, so its first stage combines the wrong samples.
     - high
     - Each lane is a 512-point single-delay-feedback pipeline, and a final
       radix-2 stage multiplies lane 1 by W1024^k.
     - model test against a direct DFT with tones on bins k and k + 512;
       runs ``rect`` and ``workload``, bin-exact against the model
   * - R2
     - Branch counts that run from reset drift apart when the partition's
       gates close while the sequencer keeps counting, and a valid gap
       misframes every later measurement.
     - high
     - Branch 0 is an event: the sequencer restarts its count at each start,
       a partition loads its count from the first mark of a run, and the
       frame mark restarts the transform.
     - runs ``gaps`` (idle gaps that are not multiples of 512) and
       ``abort`` (valid gap, then a clean measurement)
   * - R3
     - An idle gate at the partition's clock pin also stops the pin
       registers, the register bus and the reset register.
     - high
     - The clock splits at the pin into an ungated register branch and a
       gated datapath branch; every gate is forced open during reset.
     - runs ``workload`` and ``channels`` (every partition's POWER
       registers read after irq_done), ``reset_traffic`` (core reset during
       a run, then a clean measurement), and the four-state run of
       ``reset_both``
   * - R4
     - A reset synchronized only in its own domain lets a posted write be
       acknowledged and lost, or a transfer be replayed after release.
     - high
     - Each reset is synchronized into both domains, both halves of the
       crossing are held in reset while either is asserted, and reg_ack
       stays low meanwhile.
     - runs ``reset_transfer`` (each reset alone in every ctrl_clk cycle of
       a read and a write, and an access in the first cycle after each
       reset) and ``reset_both`` (both at the minimum length from a random
       start, two seeds)
   * - R5
     - One lane of a two-sample stream would take 1,024 cycles a frame and
       alias the outer half of the band.
     - medium
     - With one lane the partition takes a stream decimated by two, and its
       filter and transform have 512 branches and points.
     - model test of the one-lane case against a direct DFT
   * - R6
     - A bin readout or BIST start during a run either corrupts an update
       or holds reg_ack for the whole run.
     - medium
     - Such a request is answered at once with a busy status and changes
       nothing.
     - run ``readout``
   * - R7
     - The 13 partition macros have 655 um of pin sides, more than the
       outer edges of a partition give.
     - high
     - The history macros stand in two facing pairs at right angles to the
       interface edge.
     - the partition's placed floorplan and the floorplan check in CI
   * - R8
     - SRAM clock pins on the ungated tree cost 2.7 pJ a cycle each, about
       317 mW in idle.
     - high
     - Every SRAM clock pin hangs below its unit's gate.
     - the idle-to-full power ratio from runs ``idle`` and ``workload`` on
       the final netlists
   * - R9
     - IR limits judged at the typical corner understate the drop at
       0.63 V, because a fixed macro power draws more current there.
     - medium
     - Power and drop are analysed at SS at both levels.
     - sign-off power and drop at both levels, and the per-instance totals
       at 1.25 times full load built from both levels' sign-off voltage
       files (``make ir-signoff``)
   * - R10
     - The partition's cell ceiling lies above what sign-off fits per level
       on this machine.
     - medium
     - The ceiling stays; the first synthesis is reported against the
       110,000-cell fit.
     - first synthesis of each level, in the run records
   * - R11
     - A coefficient RAM and a log RAM in one spine column do not fit, and
       an empty arm of the band between rows would be a 40 um channel.
     - medium
     - The spine holds three macro columns and all top logic; channels stay
       at most 12 um.
     - the top's placed floorplan and the floorplan check in CI

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A reset asserted alone reaches the other domain's synchronous logic
       inside its setup window, so part of the register crossing clears
       and a request can go metastable.
     - high
     - Each synchronizer output passes two more flip-flops without
       asynchronous reset in the receiving domain, and only their output
       resets logic. The minimum reset length includes them.
     - runs ``reset_transfer``, ``reset_traffic`` and ``reset_both``; the
       crossing check of sign-off
   * - S2
     - A run aborted while the branch-0 mark is inside the gated broadcast
       pipeline leaves the mark frozen there, and the next run loads its
       branch count from it.
     - high
     - The coef_first stages run on the ungated clock and are cleared
       outside a run, marks are made only during a run, partitions ignore
       marks outside a run, and ``seq_clear`` empties every unit's mark
       pipeline.
     - run ``abort`` (a gap abort, ABORT before the origin and at seven
       phases of a frame, then a clean measurement equal to the model)
   * - S3
     - A measurement start during BIST, and coefficient writes during a
       run, had no stated outcome.
     - medium
     - A start during BIST is refused, coefficient, mask and log accesses
       during a run are refused, and a refusal sets a sticky status bit.
     - run ``readout``
