.. ===========================================================================
.. R39_release_build.rst
.. Both levels built with the hold fixes and class budgets
.. ===========================================================================

R39 Both Levels With the Hold Fixes and Class Budgets
=====================================================

Both levels were built from synthesis with ``make place-part views-part
place-top finish-top power-views`` at 8 threads: the partition at commit
4d22bd9, against the class budgets of specification 14.3 and with its hold
repair padding only the ends that miss, and the top around it with the fixes
of R37 and the partitions balanced 20 ps after the top's registers.

The top's route stage first stopped before detailed routing, with seven row
channel edges a track short between ``u_part4`` and ``u_part5`` at the very
first global route. The partition's pins had moved, since pin placement
follows the new netlist. The stage was run again from its start with M6's
routing reserve at 0.00, which commit cb1292e makes the setting, and it
routed clean.

Result
------

The flow's own figures of the final layouts are set against release 1.0
below; the cell counts come from the cell report.

==============================  ===============  ===============
Figure                          R32              R39
==============================  ===============  ===============
Partition standard cells        36,167           35,592
Partition hold buffers          1,144            312
Partition utilization           61.99 %          61.66 %
Partition setup / hold (flow)   +8.2 / +6.9 ps   +14.8 / +9.7 ps
Top standard cells              65,336           44,500
Top hold buffers                23,508           1,110
Top cell area                   8,997.7 um2      7,389.0 um2
Top repair buffers              7,468            8,693
Top setup / hold (flow)         +5.1 / +9.1 ps   +8.1 / +9.2 ps
Router violations               0 and 0          0 and 0
==============================  ===============  ===============

Of the top's 1,110 hold buffers, 876 end at the update port registers, 859
of them binding in the functional and memory test modes at FF.

Checks that fail
----------------

Flat timing passed 70 of its 72 checks. The two that fail are the input
ports' setup at SS in the functional and memory test modes::

    flat: ports         func   SS     setup     -38.4 ps  FAIL

The path runs from ``upd6_data[39]`` through three delay cells (245 ps at SS)
into ``update_data[6][39]``. Flat timing places the port budget against a
partition register, which is now clocked after the top's registers, and the
delay cells that hold needs at FF cost about three times their delay at SS.
The top's own timing reads the same path at +8.1 ps.

The budget check (``make budget-check``) fails on 20 rows. The update and
reset inputs take 412.6 and 395.6 ps of their 345 ps at SS. At FF every input
class arrives earlier than its least arrival (the update inputs at 2.2 ps,
against 25 ps), and the color and ring outputs need 4.6 and 4.2 ps of hold
beyond their 0 ps. The balance averages the offset over SS and FF, and the
partition's own tree shrinks more between the corners than the top's, so the
partitions came 24 to 44 ps late at SS and only 8 to 18 ps late at FF; the
budgets of 14.3 assumed 13 to 27 ps at both. The partition's tree is also
35 ps shorter at SS than release 1.0's (229.7 against 265.3 ps).

The placed top reads -20.5 ps of setup with ideal clocks, on a path into
``u_apb_bridge.u_core_half.response_data[0]``; the clock tree stage meets
setup. It is listed as a stage miss, since the stage check in CI would fail
on it, and the path has not been analysed.

Trial R40: no partition offset
------------------------------

The top's back end was run again on the same partition with the partition
offset at 0 ps (a settings override, not committed), to see how much of the
misses the offset makes. The top came out at 44,810 cells with 1,433 hold
buffers, and flow slack of +8.7 ps setup and +9.2 ps hold.

==============================  ===============  ===============
Check                           R39              R40
==============================  ===============  ===============
Flat timing, input port setup   -38.4 ps         -14.4 ps
Flat timing checks passed       70 of 72         70 of 72
Budget check rows failing       20               20
Updates setup used (345 ps)     412.6 ps         385.0 ps
Updates earliest (25 ps)        2.2 ps           15.3 ps
Spill heads hold needed (15)    13.7 ps          25.6 ps
==============================  ===============  ===============

Without the offset the spill heads again need more hold than the partition
keeps, and the input ports still miss flat timing, because the update port
paths carry their hold delay at SS while flat timing places the port budget
against a partition register about 21 ps later than the top's (finding C13).
Offsetting whole partitions cannot serve setup at SS and hold at FF at once
with these trees. The next attempt should make the first spill stage capture
early, or the partition's spill output registers launch late, and derive the
budgets at both corners from a layout built that way; the top's routed repair
should also see the class budgets at the partition pins, since it now repairs
against the partition's timing view alone.

Sign-off of R39
---------------

``make -k signoff-levels CPUS=0-7 THREADS=8`` ran both levels on the R39
layouts at commit 0de8c10, without ``--record``. Neither level signed off::

    SIGNOFF FAIL ctr_part (not signed off): 27 passed; failed: drc, record
    SIGNOFF FAIL ctr_top (not signed off): 24 passed; failed: drc, slack, electrical, sdc, levels, record

=====================  =========================================================
Check                  Result
=====================  =========================================================
Partition drc          One V0.M1.AUX.3 marker at the OR2x2 ``_41204_`` (66.97,
                       22.27 um), in 41 of the 204 windows sampled
Partition record       Synthesis gave 31,185 cells against the recorded 30,562,
                       since the netlist follows the new budgets
Partition slack        Passed: setup +24.2 ps, hold +4.9 ps
Top drc                Five V0.M1.AUX.3 markers, every one inside a partition
                       (``u_part2``, ``u_part6``, ``u_part7``)
Top slack              Setup -2.5 ps at ``upd6_data[39]`` into
                       ``update_data[6][39]``, 17 endpoints; hold +9.3 ps
Top electrical         An HB2xp67 that setup repair put on the ``test_mode``
                       tree, which case analysis holds in every mode, drove
                       it at 0.79 ns of slew at SS
Top sdc                The shift mode's least arrival of 4 ns at the
                       functional inputs against the top's port entry of 0 ns
Top levels, record     Follow from the partition's failure and the new cell
                       area
=====================  =========================================================

Every other check passed at both levels, the bench, coverage, mutants, IR,
gate simulation, LVS and equivalence among them. The workload power was
53.39 mW at the partition and 459.44 mW at the top, against 53.58 and
462.21 mW recorded for release 1.0. The partition's hold slack of +4.9 ps is
below the +5 ps that release 1.1 asks for.

The delay cells now serve hold repair alone (de0ac10), and the top's port
entry takes the 4 ns strobe (e385a35); trial R41 rebuilds the top with the
first. The DRC markers were not mended.

What was not run
----------------

Release 1.1 was not made from these layouts. The own checks of
``make signoff`` other than flat timing, the budget check, the stage check
and the cell report were not run on R39.
