.. ===========================================================================
.. R36_partition_mutants.rst
.. Proof and analysis of the partition's two survivors
.. ===========================================================================

R36 Survivors of the Partition's Mutant Check
=============================================

The sign-off command's mutant check of the partition (R33, commit c563de8)
left two survivors, both in control logic. Each change was read from the
check's mutant list and against the RTL, and each was planted in a scratch
copy of the RTL with ``scripts/plant_mutant.tcl``. Mutant 90 changes nothing
at the ports under the top's memory test sequencing and is now proved by
``make mutant-proofs``. Mutant 99 shows at the partition's ring port under
legal inputs, so it has no proof and is listed as open.

The survivors are listed below with their outcome.

======  ================================================  ==========  =======================================
Number  Change                                            Outcome     Settled by
======  ================================================  ==========  =======================================
90      Quiesce exit of the BIST sequence held off        equal       property proof, ``make
        (``rtl/ctr_part.sv:562``)                                     formal-sequence-start``, 40 s
99      Stage C left out of the meter lane's busy flag    shows at    none, open
        (``rtl/ctr_meter_lane.sv:791``)                   the ports
======  ================================================  ==========  =======================================

1. Mutant 90
------------

After the initialization pass that ends a memory test, the sequence returns
to the functional state while ``bist_mode`` is still high, enters the
quiesce state again on the next cycle, and goes back to the functional
state when ``bist_mode`` falls. The mutant leaves out that last exit, so
after every run it waits in the quiesce state until the next one. The two
states drive the block's outputs alike, and from the quiesce state the
mutant leaves only on ``bist_start``. The two therefore part only
if ``bist_start`` is high while the design is in its functional state. The
property below rules that out, and with it the mutant and the design take
the same outputs of the block in every cycle:

    No partition sees ``bist_start`` (as registered) in its functional state,
    from the first reset on.

The check is bound into the partition (``scripts/ctr_part_sequence_check.sv``)
and proved in the top's memory test sequencing of R26
(``scripts/ctr_part_bist_env.sv``: the scheduler, the column registers and
the done chain, with the other partitions' done levels, the spill path, the
ring and the updates free). The environment now takes the number of column
registers as a parameter, and ``scripts/sequence_start.sby`` proves the
property for 5 down to 1 registers, which covers every partition position
from column C0 to C4. The lanes' quiet flag, the initialization busy flag,
the engine's completion and the spill empty flag are cut free, so the proof
holds whatever the lanes and the memory test engine do. With the default of
5 registers the environment gives the same AIG as before, byte for byte, so
the proof of mutant 96 is unchanged.

The lines below are from ``make formal-sequence-start`` at commit c21af14::

    SBY 17:22:03 [build/formal/sequence_start_column0] DONE (PASS, rc=0)
    SBY 17:22:04 [build/formal/sequence_start_column4] DONE (PASS, rc=0)

Two other routes gave no answer. The equivalence checker compared the
design and the mutant inside the same environment (its make target is in
``tools/``, listed in the tools README) and stopped at its budget after 814 s, with
``u_part1.sequence_state`` differing under a guessed pairing, which is the
state difference described above. The same property without the cuts, over
the whole partition, reached frame 111 of ABC's PDR in 1,210 s and was
stopped.

2. Mutant 99
------------

The meter lane's busy flag feeds only the partition's quiet flag. An update
also occupies a counter lane whose busy flag covers the same stages, and a
host operation keeps its own busy flag, so only a refill can sit alone in
stage C. When the last refill before BIST entry is issued in the final cycle
with maintenance enabled, no meter operation was issued in the three cycles
before it, and the counter lanes' last sweep has passed its stage C, the
mutant's quiet flag rises for one cycle while the refill is still in the
lane. A host memory access received but not yet issued when
``bist_mode`` rose (specification, section 8.3) is then withdrawn at once,
five cycles before the design withdraws it. Its response carries the same
PSLVERR, but leaves the ring port earlier. In the top, ``bist_start``
follows 16 cycles later and the pipelines have drained long before, so the
memory test itself is not affected.

A scratch testbench held the design and the mutant side by side on the same
pins, with no updates, a BUCKET read sent 0 to 8 cycles before ``bist_mode``
rose and 64 phases of ``bist_mode`` against the refill timer, each case after
a core reset, with ``bist_start`` 16 cycles after ``bist_mode``. The same 6
of 576 cases differed in Verilator and in the second simulator, at 2 of
every 32 phases::

    phase 6 offset -4: 6 differing cycles, error response at mode+16 (design) and mode+11 (mutant)
    phase 7 offset -3: 6 differing cycles, error response at mode+15 (design) and mode+10 (mutant)
    trials with a difference: 6 of 576

The equivalence checker also finds a difference of the whole partition
(the equivalence target of mutant 99 in ``tools/``, 18 s) at the meter lane's region table in frame
350. Its last frame drives ``bist_start`` without ``bist_mode``, which the top
never does, so that run shows only that the partition alone has no proof.
The mutant is therefore not equal to the design at the ports, the design and
the testbench are frozen, and it is listed in ``signoff/pending`` as
``mutant.ctr_part_99``. To catch it
the bench would need a host memory access that reaches the partition three
or four cycles before ``bist_mode`` does, in a phase of the refill timer that
leaves the refill alone. Only BUCKET reads were simulated, and counter and
region accesses wait in the same states of the partition registers.

3. Failing inputs
-----------------

Each new check was run once on an input where it must fail. The partition
task runs the proof on the partition alone (``make formal-sequence-start
SEQUENCE_START_TASKS=partition``). The planted line is
``rtl/ctr_part.sv:555`` read as ``if (bist_mode_q && bist_start_q)``, in a
scratch copy of the RTL, with the task of column C0. Both failures are
listed below.

==========================  ===============  =======
Run                         Result           Time
==========================  ===============  =======
Partition task              FAIL at step 3   9 s
Column C0, planted line     FAIL at step 29  100 s
==========================  ===============  =======

On the partition alone ``bist_start`` is free, and there the mutant does
show. In the scratch testbench a 10-cycle pulse of ``bist_mode`` followed by
``bist_start`` one cycle after it fell made the mutant run its memory test
and raise ``bist_done``, which the design never did (2,135 differing cycles),
while two runs in the top's order gave no difference. The planted line makes
the sequence wait for ``bist_start`` before it leaves the functional state,
and the proof fails where ``bist_start`` arrives there. That change did not
show at the ports in the scratch testbench either, because the engine takes
the request one cycle later without moving ``bist_done``, so the property is
sufficient but not necessary for equality.

4. Results
----------

``make mutant-proofs CPUS=12-13 THREADS=2`` passed at commit c21af14 in
252 s. Its targets were also timed one by one on the same commit.

=========================  ========  =======  =================
Target                     Mutant    Result   Wall time
=========================  ========  =======  =================
``mutant-equivalence``     19        PASS     41 s
``formal-host-abort``      96        PASS     173 s
``formal-sequence-start``  90        PASS     40 s
``mutant-proofs``          all       PASS     252 s
Equivalence, tools/        90        exit 2   13 min 40 s [1]_
Equivalence, tools/        99        exit 1   18 s
=========================  ========  =======  =================

.. [1] One thread, with synthesis of both sides; kept out of
   ``mutant-proofs``, like the equivalence run of mutant 99.

The survivors of the partition's check before and after this run are
compared below.

==========================  ====  ====
Survivors of R33            R33   R36
==========================  ====  ====
Proved equal to the design  0     1
Open                        2     1
==========================  ====  ====

5. Unchecked
------------

The property proof of mutant 96 took 125 s to 294 s in four runs of the same
model, because ABC's PDR does not take the same path each time, so its
margin to the 900 s budget varies. The sign-off command's mutant check was
not run again and will still report both survivors. The effect of mutant 99
at the top's APB port was not simulated, and whether the APB transfer ends a
pclk cycle earlier depends on the phase of pclk. The scratch testbenches
that set the design and a mutant side by side are not kept in the
repository.
