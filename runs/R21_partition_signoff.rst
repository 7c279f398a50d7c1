.. ===========================================================================
.. R21_partition_signoff.rst
.. Partition sign-off pass on the row-end grid
.. ===========================================================================

R21 Partition sign-off pass
===========================

The sign-off command ran in full on the partition of R19 (commit d703843),
with ``--record``, in 25 minutes with four jobs. It passed every check that
applies, and wrote the partition's 15 main figures to ``runs/signoff.csv``.
These lines are from the report:

::

    PASS  routing      6 of 6 items passed, 573 s
    PASS  coverage     3 of 3 items passed, 960 s
    PASS  slack        54 of 54 items passed, 1063 s
    PASS  ir           2 of 2 items passed, 1133 s
    PASS  gatesim      20 of 20 items passed, 1293 s
    PASS  drc          3 of 3 items passed, 1303 s
    PASS  mutants      2 of 2 items passed, 1512 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ctr_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels,
            goals, faults, record

The main items read as follows.

==========================  ===============================================
Item                        Result
==========================  ===============================================
Setup, worst (func, SS)     +22.1 ps, upd_data[4] to i_data[4]
Hold, worst                 +12.3 ps
Static drop                 0.49 % VDD, 0.47 % VSS (at most 0.6 %), at a
                            clock tree buffer at (63.88, 95.85)
Power (workload, TT)        53.64 mW
Line coverage               98.56 %, 1,234 of 1,252
Branch coverage             98.76 %, 476 of 482
Port skew (core_clk, SS)    20.5 ps (at most 34.5 ps)
Clock slew (TT)             45.6 ps (at most 60 ps)
==========================  ===============================================

The checks say what they left out. The DRC deck ran on 41 of the die's 204
windows, and 21,121 markers in 15 rules that stock blocks break too were
not judged. The macros are black boxes taken as their LEF pins, their
timing views are typical only, and one set of RC rules serves both the
slow and the fast corner. The drop is static, fed over the 31 M6 pin
shapes of each supply. Coverage leaves out 11 points in constant code.
