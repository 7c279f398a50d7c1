.. ===========================================================================
.. R41_hold_cells.rst
.. Top rebuilt with delay cells for hold repair alone
.. ===========================================================================

R41 Delay Cells for Hold Repair Alone
=====================================

The top's back end was built again on the partition of R39 at commit de0ac10,
where the delay cells are free only inside hold repair, with the partitions
balanced 20 ps after the top's registers as in R39. The partition of that
build folder was later rebuilt from synthesis by a make run that found its
stamps stale, and came out byte-identical to R39's (final DEF compared).

Result
------

``signoff run signoff/ctr_top.toml --only slack,electrical,sdc`` passed on
the final layout, at commit e385a35::

    PASS  electrical   19 of 19 items passed, 205 s
    PASS  slack        66 of 66 items passed, 206 s
    PASS  sdc          34 of 34 items passed, 624 s
    figures: period_ns=0.69 setup_slack_ns=0.008472 hold_slack_ns=0.009284

=========================  ===============  ===============
Figure                     R39              R41
=========================  ===============  ===============
Top standard cells         44,500           44,415
Top hold buffers           1,110            1,506
Top cell area              7,389.0 um2      7,363.8 um2
Top setup / hold (flow)    +8.1 / +9.2 ps   +18.3 / +9.3 ps
Sign-off setup / hold      -2.5 / +9.3 ps   +8.5 / +9.3 ps
Sign-off electrical        21 pins over     passed
Flat timing, port setup    -38.4 ps         -27.8 ps
=========================  ===============  ===============

The floorplan and scan check, the scan flush through all 110 chains and the
equivalence of both routed netlists with the RTL passed on this build
(``make ci-floorplan ci-scan ci-equivalence``). Flat timing still fails the
input ports' setup at SS in the functional and memory test modes, for the
reasons given in R39. The budget check, the DRC,
IR and the other sign-off checks were not run on R41.

CI dry run
----------

A fresh clone of commit 8cfa896 ran ``env -u HOME CI=true .ci/run`` into an
empty build folder and passed 13 of 13 steps in 28:06, the flow step taking
22:00. Its final DEFs are byte-identical to R41's top and R39's partition.
