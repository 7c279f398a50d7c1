.. ===========================================================================
.. R26_mutant_closure.rst
.. Test and proofs for the last three survivors
.. ===========================================================================

R26 Closure of the surviving mutants
====================================

R25 left three survivors of the top's mutant check. Their changes were read
from the check's mutant list, and each was planted by hand, behind a plusarg
and in the named instance only, in a scratch copy of the RTL. One of them
shows at the ports and now fails the bench. The other two change nothing at
the ports, and each is settled by a proof that ``make mutant-proofs`` runs
in CI.

The survivors are listed below with what settles each.

======  ==============================================  ==========  ========================================
Number  Change                                          Outcome     Settled by
======  ==============================================  ==========  ========================================
19      ``path_empty`` of column C1 without source      equal       equivalence proof, ``make
        1's buffer (``rtl/ctr_spill_column.sv:107``)                mutant-equivalence``, 84 s
94      ``u_part5`` requests its test during            shows at    bench, resets run, STATUS read one
        initialization (``rtl/ctr_part.sv:565``)        the ports   cycle before ``bist_done`` rises
96      ``host_aborted`` of ``u_part1`` without the     equal       property proof, ``make
        enable (``rtl/ctr_part_registers.sv:455``)                  formal-host-abort``, 143 s
======  ==============================================  ==========  ========================================

1. Mutant 94
------------

The mutant lets partition 5 raise its test request while the initialization
pass after a core reset still runs. The engine holds the request, so the
sessions still begin after initialization, but two cycles earlier than in
the design, which waits for the end of initialization before it requests.
This happens only when ``bist_req`` is high as the core reset ends, and it
moves nothing but the partition's own STATUS and BIST_RESULT by two cycles:
``all_done`` and ``bist_ack`` wait for the other partitions, so R25's
reasoning holds for the run length but not for the registers.

The resets run now ends with a run requested during the core reset. The
bench fixes the enable edge of a STATUS read of partition 5 first and then
releases the core reset a chosen number of cycles before it. Bisection over
that offset finds the first read that sees STATUS[0] low (120 cycles in the
simulator, 105 in the second simulator, whose earlier traffic differs). Two
runs then read STATUS 3,856 and 3,857 cycles later, where the design gives
``00000002`` and ``00000006``. The distance from the end of initialization
to ``bist_done`` (3,857 cycles) was measured on the design and is held like
the run length of 4,051. With the mutant planted, both simulators fail:

::

    BIST with core reset: STATUS 00000006 at 3856 cycles after initialization
    ERROR at cycle 28937: pipe 5 STATUS 00000006 3856 cycles after initialization ended, expected 00000002
    BENCH FAIL resets

The resets run grows from 2.1 to 3.2 s in the simulator and takes 4.3 s in
the second simulator.

2. Mutant 19
------------

A record waits in source 1's buffer with the column's output register empty
only while the column has no credit, and six credits with a three-cycle
return leave at least four records in the repeater and the final merge, so
the final flag stays low. The proof compares the design and the mutant over
column C1, its repeater and the final merge (``scripts/ctr_spill_c1_path.sv``,
connected and sized as in ``ctr_top``), with every other input free and one
reset for the three, which the top releases on one edge. The mutated flag
reaches nothing else in the top. Both sides are synthesized and compared from
reset with registers free, and they are equal (84 s with two threads, of
which 80 s is the comparison). Holding the column's whole empty term at 1
instead gives a difference on ``spill_path_empty`` in 6 s.

3. Mutant 96
------------

``host_aborted`` is read only in the lane and region states, and the mutant
differs there only in a cycle in which the quiet flag and the maintenance
enable are both high. The flag needs the enable low in the cycle before, so
such a cycle is the first one after a window of refusal. The property below
is proved on ``u_part1`` inside the top's memory test sequencing
(``scripts/ctr_part_bist_env.sv``: the scheduler, the five column registers
and the done chain as in the top, with the other partitions' done levels,
the spill path, the ring and the updates free, and the SRAM outputs cut
free):

    No lane or region operation waits in a cycle in which ``functional_quiet``
    and ``maint_enable`` are both high, from the first reset on.

With that, the mutant and the design take the same next state in every
cycle. SymbiYosys with ABC's PDR proves it in 143 s (44 frames). The same
check on the partition alone, where ``bist_mode`` is free, fails at step 146:
after initialization a lane operation is accepted, ``bist_mode`` is high for
four cycles, and the flag and the enable meet while the operation still
waits. The top never drives such a pulse, because ``bist_mode`` stays high
until every partition has run its test.

The equivalence checker was tried first on the same environment, with both
sides synthesized as for mutant 19, and gave no answer within its 900 s
budget (its lines are kept in ``tools/README.rst``), so the open tool stands
in for this step.

4. Results
----------

The survivors before and after this run are compared below.

==========================  ====  ====
Survivors of R25            R25   R26
==========================  ====  ====
Caught by the bench         0     1
Proved equal to the design  0     2
Open                        3     0
==========================  ====  ====

The full bench passed in the simulator on this commit, ten runs in 43 s
together (41 s in R25). In the second simulator only the resets run was
repeated, and it passed. ``make mutant-proofs`` passed in 5 min 22 s on one
core (``CPUS=10 THREADS=1``). The sign-off command's bench check passed on
it (``--only bench``: 15 of 15 items passed, 80 s), and its mutant check was
not run again. Its own proofs run for about a minute each, so it will still
report 19 and 96 as survivors; both bars already pass with them.
The bench check of mutant 94 depends on the partition's exact BIST timing,
so a change of the BIST sequence has to update ``INIT_TO_DONE_CYCLES``
together with the run length.
