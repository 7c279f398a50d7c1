.. ===========================================================================
.. R35_release.rst
.. Release bars of both levels at f2dc2ae
.. ===========================================================================

R35 Release Bars
================

``make release CPUS=0-7 THREADS=8`` ran the sign-off command with its release
bars (``--release``) on the partition and then on the top, at commit
f2dc2ae. That commit adds the bench of R33 and the macro models and memory
test runs of R34 to the signed-off design of R32. Nothing of the layout
changed, so the run took the R32 build, whose final DEFs and netlists are
byte-identical to those of R31 and R32. A release run judges every check and
compares the recorded figures with ``runs/signoff.csv``.

Result
------

Both levels passed every check of the release::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ctr_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 3270 s
            note: the deck ran on 541 of the die's 2701 windows; --seed draws others
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ctr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The main figures of the release run are given below. They equal those of
R32 but for the workload power, which moved by 0.01 mW at the partition and
0.09 mW at the top with the bench's new draws.

==================================  ===================  ===================
Figure                              ctr_part             ctr_top
==================================  ===================  ===================
Setup slack, every mode and corner  +12.4 ps             +9.7 ps
Hold slack, every mode and corner   +6.5 ps              +11.0 ps
Static IR drop (VDD / VSS)          0.52 / 0.48 %        1.61 / 1.64 %
Power (workload run)                53.59 mW             462.3 mW
Coverage, lines / branches          98.6 / 98.8 %        98.8 / 98.5 %
Mutants caught, all / control       30 of 30, 18 of 20   29 of 30, 19 of 20
Bench runs, time in all             93 s                 84 s
==================================  ===================  ===================

The memory test runs of R34 were repeated on the R32 netlists at f2dc2ae,
with the duty-bound run of R33 and its run past the bound, and all passed::

    BIST GATE PASS: 4051 cycles, 192 of 192 macros pass, 0 planted faults reported
    BIST GATE PASS: 4051 cycles, 104 of 192 macros pass, 88 planted faults reported
    BIST GATE PASS: 4051 cycles, 186 of 192 macros pass, 6 planted faults reported
    BIST GATE PASS: 4051 cycles, 186 of 192 macros pass, 6 planted faults reported
    BIST GATE PASS: 4051 cycles, 186 of 192 macros pass, 6 planted faults reported
    BIST GATE PASS: 4051 cycles, 192 of 192 macros pass, 0 planted faults reported
    BIST GATE PASS: 4051 cycles, 192 of 192 macros pass, 0 planted faults reported
    test duty seed 11: 888800 core cycles, 6522 APB transfers, 97557 spill beats, 0 errors

Not covered
-----------

The bench runs take 84 to 93 s in all where the sign-off command asks for
less than 40 s to keep its gate simulation and mutant checks short; it
notes this and does not fail it. The other own checks of ``make signoff``
(floorplan, stage figures, clock report, SLVT share, scan flush, four-state
reset and flat timing) were not repeated at f2dc2ae. Their inputs differ
from R32 only in the macro models, which the scan flush and the reset check
read. A CI dry run on a fresh clone of 308fbe6, which holds the code of
f2dc2ae, ran both with the other CI steps and passed 13 of 13 in 29:48. Two project rows stay in
``signoff/pending``, outside the sign-off command's checks: the top's use of
more than its share at five partition pin classes, and the duty-bound run,
which does not post the host's own read-and-clears.
