Mutant invariants
=================

Five mutants survived the final runs of the whole sign-off, each on a reason
that no run had checked. Each reason was written as an invariant of the RTL
and checked in every run of the project's bench (``make bench``, in Verilator,
and ``make bench-four-state`` in the simulator). The checkers stand in
``tb/tb_aare_aclr_invariants.sv`` and are bound into the RTL modules. The
sign-off's bench must not reach inside the design, and with the binds in it
the design check failed (``bench/inside: 6 places where the bench reaches
inside the design``). The make targets therefore add the file to the bench's
sources, and the sign-off still builds its bench at the ports alone.

Invariants
----------

=================================  ====================================================  ==========================================  ===========
mutant                             invariant                                             checker, bound into                         held
=================================  ====================================================  ==========================================  ===========
``path_power.sv:66`` (top)         a part from -16384 to -1 meets a top booth digit of   none kept (see below)                       no
                                   zero magnitude
``path_chacc_product.sv:19``       row i of the weight product is zero below bit 2i      ``product_row_check``,                      yes
(top)                                                                                    ``path_chacc_product``
``aclr_path.sv:163`` (top)         a clear reaches the transform, at its own clock,      ``transform_clear_check``, ``path_fft``     yes
                                   between the end of one run and the start of the next
``path_binstat.sv:193``            the statistics' ``done`` is high in every core cycle  ``done_order_check``, ``path_binstat``      yes
(partition)                        in which the channel accumulators' ``done`` is
``path_binstat.sv:245``            a result stream starts at position 0, and every       ``stream_start_check``, ``path_binstat``;   yes
(partition)                        result word that the mask check uses, the word        ``mask_input_check``, ``aare_mask``
                                   leaving its window included, came with
                                   ``res_valid``
=================================  ====================================================  ==========================================  ===========

The product's invariant is a constant of the RTL. The mutant sets bit 0 of row
5, and bit 0 of row 3, which it is ANDed with, is a constant 0. Sign-off's
proof did not finish within its time and left the mutant as a survivor. The
transform's mutant keeps its clock running between runs and gates it during
reset. The check is clocked
by the transform's own clock, so a run that starts from a state left by an
earlier run or by idle cycles fails it. The mask check's delay line shifts in
every cycle, so the leaving word is checked against a delay line of
``res_valid`` of the same depth.

All twelve runs hold every invariant. With ``+invariant_counts`` the channels
run reports 1,367,624 product cycles, 56 run starts, 901,856 cycles of the
accumulators' ``done``, 56 stream starts and 56,924 leaving words. The twelve
runs took 15.2 s in Verilator. The gaps, abort and workload runs took 1.8,
1.5 and 2.1 s, against 2.1, 1.7 and 2.2 s for an earlier build without the
checkers, so their cost is lost in the noise.

The held digit of the power stage
---------------------------------

The stated reason for ``path_power.sv:66`` was wrong. The changed constant is
in the test for the case's default, not in a case item. A top digit input of
``1111`` (a part from -16384 to -1) then matches none of the assignments, and
the digit register keeps its previous value. That value is zero only if the
last part outside -16384 to -1 lay between 0 and 16383. Parts beyond -16384
to 16383 do occur. 450 accumulated words of the channels run had one, from the
full-scale levels, whose other bins are exactly zero, so no run had met the
case.

A checker of the stated invariant held in all twelve runs. A new measurement
at the end of the channels run places a tone with parts near 17000 at output
position 1 (bins 256 and 768) and a weak one with parts near -150 at position
2 (bins 128 and 640), on lane 0 in even frames and lane 1 in odd ones, with
the same samples on every path. The checker then failed on the correct RTL,
in all four paths at once::

  error 226033.335 ns, cycle 333382: invariant: an accumulated part between -16384 and -1 met a top booth digit that is not zero

So the mutant can be seen at the ports, and the checker was dropped. The
measurement compares the 32 channel sum words of paths 1 to 3 with path 0. A
copy of ``path_power.sv`` that holds the digit of part 3 in path 1, as the
drawn mutant does, fails it::

  path 1 POWER word 20 reads ff6b5f90, path 0 00015f90
  error 237695.824 ns, cycle 350583: held digits: 2 channel sums differ between paths

Bad inputs
----------

``make bench-invariants-bad`` copies one RTL file per invariant into
``build/tb/invariants_bad``, breaks it, and runs ``test=alarm`` in the
simulator. It passes only if each run reports its invariant and does not end
in ``BENCH PASS``.

======================  ==============================================  ==================================================================
copy                    change                                          first report
======================  ==============================================  ==================================================================
path_chacc_product.sv   row i starts as i instead of 0                  row 1 of the weight product has xxxx01 below bit 2
aclr_path.sv            the transform's clear tied low                  a run reached the transform with no clear since the last run
path_chacc.sv           accumulators' done from ``last[0]``             the channel accumulators' done rose before the statistics' done
path_binstat.sv         a stream starts at position 1                   a result stream started at position 1
path_binstat.sv         ``res_valid`` low at stream position 600        bin 587 took a leaving word that came without res_valid
======================  ==============================================  ==================================================================

The copies of the product, the transform and the accumulators' done fail
``test=alarm`` through the invariants alone, as the mutants they stand for do
at the ports.

Sign-off
--------

Both levels were run with ``--only lock,design,bench,coverage,mutants`` on 4
threads at commit d8bcb5a, the partition in 50 min and the top in 48 min.
Both ended ``SIGNOFF PARTIAL`` with 5 of 5 checks passed, among them all
twelve bench runs and coverage. The draw was that of the final runs, as the
survivors and the mutant set aside carry the same numbers and changes.

==========================  ==================  ==================
mutants caught              final runs          this run
==========================  ==================  ==================
partition, over all         30 of 30            30 of 30
partition, control logic    18 of 20            18 of 20
top, over all               28 of 30            29 of 30
top, control logic          19 of 20            19 of 20
==========================  ==================  ==================

The top's mutant 8 (``path_power.sv:66``) is now caught in ``test=channels``,
with the lines shown above. These four survive, each behind an invariant that
held:

=======  =========  ============================  ============================================
number   level      place                         change
=======  =========  ============================  ============================================
90       partition  ``path_binstat.sv:193``       ``last_1`` stuck at 1
107      partition  ``path_binstat.sv:245``       ``stream_position[4]`` inverted while no
                                                  stream runs
21       top        ``path_chacc_product.sv:19``  bit 0 of a constant inverted in ``a & c``
104      top        ``aclr_path.sv:163``          ``reset_n`` inverted as the condition of the
                                                  transform's clock enable
=======  =========  ============================  ============================================

The partition's mutant 13 (an address bit of a statistics bank) was set aside
by the sign-off's rule for RAM pins, as before. The bench's Verilator runs took
12.5 s at the partition and 14.1 s at the top.

Not checked
-----------

* The sign-off's own bench, its gate simulations and its mutant runs do not
  run the checkers. Its mutant runs simulate a flattened design, in which the
  bound modules do not exist.
* The invariants hold in the twelve runs. They are not proved for every
  input.
* ``make bench-invariants-bad`` runs in the simulator alone. In Verilator one
  bad copy was run by hand, the accumulators' done from ``last[0]``, and
  ``test=alarm`` ended ``BENCH FAIL (16 errors)``, all of them this
  invariant's.
