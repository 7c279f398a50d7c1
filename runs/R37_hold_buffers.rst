.. ===========================================================================
.. R37_hold_buffers.rst
.. Cause of the top's hold buffers, and trials
.. ===========================================================================

R37 Hold Buffers of the Top
===========================

Release 1.0 (f2dc2ae, layouts of R32) carries 23,508 hold buffers in the
top's 65,336 standard cells. The cell report (``make cell-report``) was run
on those layouts, and the top's routed repair was repeated step by step on
a copy of its routed database, to find where the buffers come from before
the flow was changed.

Cells of release 1.0
--------------------

The cell report counts the routed levels as follows.

=========================================  ==========  ==========
Class                                      ctr_part    ctr_top
=========================================  ==========  ==========
Registers, clock gates and latches         8,177       11,125
Clock tree                                 159         445
Scan enable tree and scan outputs          277         255
Hold buffers                               1,144       23,508
Placement and timing repair                3,549       7,468
Logic                                      22,861      22,535
Standard cells                             36,167      65,336
=========================================  ==========  ==========

Of the top's hold buffers, 18,413 were put in by the routed repair (ECO
stage), 3,970 by the clock tree stage and 1,125 by the global route stage,
as the instance numbers show. By endpoint, 13,451 end at first-stage spill
entries, 3,706 at the update port registers, 1,909 at the final stage's
source entries and 1,840 at the column stages' source entries. Every chain
binds at FF, 18,619 buffers in all three modes alike and 4,764 in shift
mode alone, the update port registers among them.

Cause
-----

At the start of the routed repair, after the partition clock trim, 248
ends missed hold, every one on a top input port path: ``spill_tready``
into the final stage's FIFO (-32.9 ps) and ``upd*`` into the update port
registers (-4.8 ps), in shift mode at FF. No spill entry missed hold. The
repair round then put in 11,555 buffers, 8,382 of them on first-stage
spill entries::

    [INFO RSZ-0046] Found 248 endpoints with hold violations.
        0 |     0 |     0 | 0 | +0.0% | -32.869 | -1467.132 | u_spill_final.fifo_tail\[59\]$_DFFE_PP_/D
    final |   222 | 11555 | 0 | +0.6% |  -1.981 |    -4.480 | u_spill_final.fifo_tail\[69\]$_DFFE_PP_/D

The router's hold repair pads, by default, the ends that meet the hold
margin narrowly as well as those that miss it. The spill entries met it by
a few ps: the partition launches at its clock pin (184.6 ps early at FF)
plus its own 165 ps of insertion, the entry captures at 347.7 / 398.9 ps,
and the two clock paths share only the clock multiplexer (11.6 ps of
pessimism credit), so the 5 % derates on about 390 ps of separate clock
path cost close to 39 ps. The worst entry path had 8.3 ps of slack without
its buffers, and 45.6 ps with them. The same round on the same database,
with padding only for the ends that miss, put in 84 buffers and left
-0.1 ps.

The clock tree and global route stages repair on estimated clocks, which
put the partitions up to 90 ps early, and the routed repair took their
buffers off only on paths within 25 ps of the setup limit.

The update port registers need 60 to 90 ps at FF behind their ports in
every mode. A port's delay counts from the early arrival of the register
nearest the mean arrival, which shares no clock path with the capturing
register, so both clock paths take their full derate. With BUFx2 cells of
13 ps each, that is six to eight cells a bit. In shift mode the functional
inputs were timed from the scan clock edge into the D pins of scan flops,
which capture nothing while ``scan_en`` is high.

Fix
---

- The top's hold repair pads only the ends that miss its margin, which is
  9 ps in the routed repair, since sign-off read hold 2.7 ps below it (R30).
- The routed repair's hold trim takes the estimated stages' buffers off
  every path that the extracted layout does not need them on.
- The HB2, HB3 and HB4 delay cells are free for the top's repair; HB4xp67
  gives 34 ps at FF for 1.4 times the area of BUFx2.
- In shift mode the top's functional inputs count from the tester's input
  strobe, 4 ns after the scan clock edge, as its scan inputs may.

Trials
------

Both trials rebuilt the top from the clock tree stage on, around the
release 1.0 partition. The figures are the flow's own, on the final
layout.

======================  ===========  ===========  ===========
Figure                  R32          R37a         R37b
======================  ===========  ===========  ===========
Changes                 none         1, 2         1 to 4
Standard cells          65,336       46,874       44,037
Hold buffers            23,508       4,662        1,646
Cell area (um2)         8,997.7      7,531.4      7,379.3
Setup slack             +5.1 ps      +3.6 ps      +20.5 ps
Hold slack              +9.1 ps      +9.1 ps      +9.2 ps
======================  ===========  ===========  ===========

In R37a the routed repair ended at -4.4 ps of setup with the ports'
allowances, on the update port registers and the final stage's FIFO, whose
hold buffers took the slack. Of its 4,662 hold buffers, 3,769 ended at the
update port registers.

In R37b the routed repair ended at +12.5 ps of setup and +9.2 ps of hold
with the ports' allowances. Its hold buffers were 404 HB2xp67, 442 HB3xp67,
110 HB4xp67 and 690 BUFx2 and BUFx3 cells. Flat timing of R37b with the
release 1.0 partition passed 72 of 72 checks, the least being hold at the
update inputs (+2.2 ps at FF).

Budgets measured on R37b
------------------------

The budget table of R37b (``make budget-table``), against the partition
constraints of release 1.0 (45 % on every input, 55 % on every output, least
arrival and hold time 0 ps), showed these classes over their budgets.

=======================  ====  ===============  ===============
Class                    Dir   Setup margin     Hold margin
                               at SS            at FF
=======================  ====  ===============  ===============
Updates                  in    -2.0 ps          +22.8 ps
Spill credits            in    -5.9 ps          +21.5 ps
Ring in                  in    -43.2 ps         +13.7 ps
Spill heads              out   -6.6 ps          -27.3 ps
Ring out                 out   -22.8 ps         -8.8 ps
Colors                   out   +12.5 ps         -6.9 ps
BIST done                out   +14.0 ps         -19.6 ps
Scan in (shift)          in    -282.0 ps        -30.0 ps
=======================  ====  ===============  ===============

Every path through those pins had positive slack in flat timing, the least
being the spill heads at FF (+9.4 ps). The budgets of specification 14.3
were split from these figures, and the top now clocks the partition
registers 20 ps after its own, which moves that much of the cycle from the
partition outputs to their inputs. Synthesis against the new budgets gave
the partition 0.8 % more cell area, which the floorplan's sizing would have
turned into a core 0.54 um wider, so the outline of release 1.0 is now kept
by a setting.
