.. ===========================================================================
.. R14_partition_signoff.rst
.. First whole sign-off runs of the partition
.. ===========================================================================

R14 Partition sign-off
======================

The sign-off command ran in full on the routed partition twice. The first
run (layout of R10, commit 0eca152) failed seven checks; the second (layout of
R12, commit 8ce798c) failed three. Between them the flow gained port buffers
and the ECO stage, the configuration allows the unread ``test_mode`` input,
and the macro models match a planted stuck bit against netlist instance
names, which the gate-level runs of the stuck-bit test need.

The verdicts of the two runs are set side by side below.

===========  =============================  =============================
Check        First run                      Second run
===========  =============================  =============================
structure    FAIL (test_mode unread)        PASS
electrical   FAIL (18 ports unbuffered)     PASS
gatesim      FAIL (stuck-bit run, both      PASS
             netlists)
mutants      FAIL (all: 23 of 30)           PASS
slack        PASS (+58.4 ps, +7.9 ps)       PASS (+23.9 ps, +12.3 ps)
ir           FAIL (1.62 % VDD)              FAIL (1.51 % VDD and VSS)
drc          FAIL (1 marker)                FAIL (1 marker)
record       ERROR (no row)                 ERROR (no row)
===========  =============================  =============================

These lines are from the second run's report:

::

    PASS  slack        54 of 54 items passed, 606 s
    FAIL  drc          3 of 4 items passed
            fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1
            along the direction perpendicular to the M1 length' at (99.26, 25.52)
    FAIL  ir           0 of 2 items passed, 928 s
            fail drop/VDD: 1.5073 % (at most 0.6), 10.6 mV at macro_clkbuf5955 (34.506, 93.69)
            fail drop/VSS: 1.5091 % (at most 0.6), 10.6 mV at macro_clkbuf5953 (34.506, 166.32)
    PASS  gatesim      20 of 20 items passed, 981 s
    PASS  mutants      2 of 2 items passed, 1106 s
    figures: power_mw=53.718 period_ns=0.69 setup_slack_ns=0.023895 hold_slack_ns=0.012261
    SIGNOFF FAIL ctr_part (not signed off): 25 passed; failed: ir, drc, record

The drop is on the M1 rails next to the clock buffers that drive the macros'
clock pins beside the inner west column; the 18 nm rails carry a buffer's
current up to 2.7 um to the nearest M5 strap. A denser M5 grid overflowed
global routing (R12), so the drop stays open. The DRC marker lies inside an
OR2x2 that abuts an INVx2 and has not been diagnosed. Both stand in
signoff/pending, as does the run record, which is written once those rows
close.
