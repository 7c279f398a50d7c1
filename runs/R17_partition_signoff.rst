.. ===========================================================================
.. R17_partition_signoff.rst
.. Third whole sign-off run of the partition
.. ===========================================================================

R17 Partition sign-off on the CI-form layout
============================================

The sign-off command ran in full on the partition as R16 built it (commit
c22ccf4). It passes 25 checks; the static IR drop and the run record stay
open, and the one DRC marker of R14 no longer shows in the windows that the
deck ran on (41 of 204), so its row left signoff/pending.

These lines are from the report:

::

    PASS  slack        54 of 54 items passed, 273 s
    PASS  gatesim      20 of 20 items passed, 759 s
    PASS  mutants      2 of 2 items passed, 901 s
            fail drop/VDD: 1.2413 % (at most 0.6), 8.69 mV at macro_clkbuf5765 (34.992, 93.69)
            fail drop/VSS: 1.5271 % (at most 0.6), 10.7 mV at macro_clkbuf5764 (34.506, 129.06)
    figures: power_mw=53.947 period_ns=0.69 setup_slack_ns=0.021763 hold_slack_ns=0.009925

The drop keeps its place beside the inner west column, at the clock
buffers of the macros, as in R14.
