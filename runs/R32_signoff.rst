.. ===========================================================================
.. R32_signoff.rst
.. Clean sign-off of 86cfa2d at both levels
.. ===========================================================================

R32 Clean Sign-off
==================

``make -k signoff SIGNOFF_FLAGS=--record CPUS=0-7 THREADS=8`` ran on a fresh
clone of 86cfa2d into an empty build folder. The commit holds the design and
flow of c8604fa (R31) with the stale pending rows and the floorplan check's
layer range corrected. The flow wrote final DEFs and netlists of both levels
that are byte-identical to those of R31.

Result
------

Both levels passed the sign-off command in the same run, and every own
check of ``make signoff`` passed::

    SIGNOFF PASS ctr_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ctr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    floorplan: 12 passed, 0 failed, 0 listed misses
    stage: 12 passed, 0 failed, 0 listed misses
    PASS  slvt share 9.47 % of 36167 cells, limit 35 %
    PASS  slvt share 5.52 % of 65336 cells, limit 35 %
    SCAN FLUSH PASS: 12 chains, 8177 flops, 794 shift cycles
    SCAN FLUSH PASS: 110 chains, 76535 flops, 961 shift cycles
    RESET-X PASS
    flat: PASS, 72 checks (stage final)
    test duty seed 11: 1350408 core cycles, 5446 APB transfers, 192878 spill beats, 0 errors
    BIST GATE PASS: 4051 cycles, 192 of 192 macros pass, 0 planted faults reported
    BIST GATE PASS: 4051 cycles, 104 of 192 macros pass, 88 planted faults reported

The recorded figures equal those of R31, so ``runs/signoff.csv`` is
unchanged. The table below gives the main ones.

==================================  ===================  ===================
Figure                              ctr_part             ctr_top
==================================  ===================  ===================
Setup slack, every mode and corner  +12.4 ps             +9.7 ps
Hold slack, every mode and corner   +6.5 ps              +11.0 ps
Static IR drop (VDD / VSS)          0.52 / 0.48 %        1.60 / 1.64 %
Power (workload run)                53.58 mW             462.21 mW
Mutants caught, all / control       30 of 30, 18 of 20   29 of 30, 19 of 20
Survivors                           90, 99               19, 96
DRC windows read                    41 of 204            541 of 2,701
Check time, DRC                     908 s                2,772 s
==================================  ===================  ===================

The top's survivors 19 and 96 are the two that R26 proved equal to the
design at the ports. The partition's survivors 90 and 99 are control
mutants inside the allowance of the mutant bars. Flat timing gives its least
setup slack, +10.1 ps at SS, at the update inputs and on the paths from
partition to top in the functional and memory test modes, and its least hold
slack, +1.8 ps at FF, at ``spill_tready`` in shift mode.

Worst paths
-----------

The layouts are those of R31, and so are the paths that limit them. The
partition's worst setup path in sign-off (+12.4 ps, func at SS) runs from the
input ``upd_valid``, which the budget has arrive 310.5 ps after the
partition's reference register edge, through an inverter and an AO32 into
``region_address[2]``. Of its 280 ps inside the partition, five buffers that
the hold repair put on this input take 188 ps, so hold on the input sets
the delay that setup then pays at SS. The top's worst setup path, from ``u_part4/spill_valid[2]``
into a spill buffer entry of ``g_spill_first[4]``, is limited by the
partition's late output (499.6 ps after its clock pin in the timing view), by
a net that two buffers carry to 35 and 31 loads, and by four hold buffers on
the same endpoint that hold at FF needs. The top's least hold in sign-off, +11.0 ps
at FF in shift mode from ``upd0_data[20]`` into its update register, equals
the 11 ps hold allowance that the routed repair gives the input ports.

Not covered
-----------

The DRC deck reads a sample of windows on each run, so markers in other
windows are not judged. The partition bench's mutant figures here are from
the bench of 86cfa2d. The bench changes of R33 and the memory test runs of
R34 came later and are judged by the release run of both levels.
