.. ===========================================================================
.. R24_top_final.rst
.. Top with the notch pin slots, and its sign-off run
.. ===========================================================================

R24 Top with the notch pin slots
================================

The top was routed again from the clock tree database of R22 with the M5
notch band and its pin slots (commit 5b14f94), and signed off in full with
``--record``.

=================================  ===============================
Stage                              Result
=================================  ===============================
Global route, after repair         +14.9 ps / +6.0 ps, no overflow
Detailed route                     +14.8 ps / +4.1 ps, 0 violations
ECO stage                          +12.3 ps / +9.4 ps, 0 violations
Final, after fill                  +12.2 ps / +9.4 ps, 0 violations
Cells, utilization, SLVT           54,701, 60.9 %, 8.6 %
=================================  ===============================

The ECO stage found the partitions 8.2 to 52.7 ps late once routed, added
one pad at the top's register root and removed seven partition pads. At SS
the routed tree has a mean insertion of 537.9 ps at the top's registers
with 31.9 ps of skew, the port registers lie within 18.6 ps of the mean,
and the partitions' registers between -6.8 and +18.8 ps from it.

Flat timing passes 70 of 72 checks, as in R22. The worst slack of each
class over all three modes is given below.

==============  ==========  ========
Class           Setup, SS   Hold, FF
==============  ==========  ========
inside          +19.1 ps    +12.5 ps
part_to_top     +13.8 ps    +27.5 ps
top_to_part     +57.4 ps    +55.6 ps
part_to_part    +84.2 ps    +32.0 ps
top             +63.9 ps    +9.4 ps
ports           -57.9 ps    +3.4 ps
==============  ==========  ========

The ports miss is the scan input path of R22 (scan_in[93] into u_part6
against the 690 ps bound of the functional modes). The scan flush passes
through all 110 chains and 76,535 flops of the final netlists.

The sign-off command then ran in full on this layout with ``--record``, in
53 minutes with six jobs, and the top passed every check that applies.
These lines are from the report:

::

    PASS  routing      6 of 6 items passed, 933 s
    PASS  gatesim      20 of 20 items passed, 934 s
    PASS  slack        66 of 66 items passed
    PASS  ir           2 of 2 items passed, 1526 s
    PASS  mutants      2 of 2 items passed, 2695 s
    PASS  drc          3 of 3 items passed, 3155 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ctr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==========================  ===============================================
Item                        Result
==========================  ===============================================
Setup, worst (func, SS)     +23.7 ps, u_part0/spill_valid[3] into its
                            first merge buffer
Hold, worst                 +6.1 ps
Static drop                 1.86 % VDD, 1.73 % VSS (at most 2.4 %), at a
                            clock buffer at (645.19, 59.67)
Power (workload, TT)        463.1 mW, each partition at its own 53.64 mW
Line coverage               98.79 %, 1,636 of 1,656
Branch coverage             98.49 %, 653 of 663
Mutants                     27 of 30 caught (all), 17 of 20 (control)
Port skew (core_clk, SS)    24.0 ps (at most 34.5 ps)
Clock slew (TT)             37.3 ps (at most 60 ps)
==========================  ===============================================

The same six mutants as in R23 survived, and still need tests. The notes
of R23 on what the checks leave out hold here too; the sign-off slack is
the partitions' Liberty views, and the flat figures above are this
project's own run.
