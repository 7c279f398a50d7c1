.. ===========================================================================
.. R53_partition_tree.rst
.. Partition clock tree with shared macro buffers
.. ===========================================================================

R53 Partition Clock Tree With Shared Macro Buffers
==================================================

The partition's register tree is built by the tree builder with the 24
macros' 43 clock pins left out. The clock tree stage then puts a BUFx12 at
each macro's pins and hangs its input on the net two levels above the
nearest register leaf, so that the macros are clocked a little before
their registers. From R45 on the mean insertion at SS rose from 235.7 ps
(R42, 229.7 ps in R39) to 262.6 ps and the register skew from 16.5 ps to
46.4 ps, although no clock tree setting changed between R44 (5c90952) and
R45 (b990c3d).

Cause
-----

The tree builder chooses its own depth. The partition of R42 and R44,
built again here at 5c90952 (35,514 cells, 235.7 ps, exactly as recorded),
has a tree of five levels, so level 2 is one of three branch nets
(``clkbuf_2_0_0_clk`` to ``clkbuf_2_2_0_clk``), each with two branch
buffers and seven to nine macro buffers. With OR2x2 left out (R45) the
netlist and placement changed, and the tree came out one level shallower:
the clock port, ``clkbuf_0_clk``, a single trunk buffer
``clkbuf_1_0_0_clk``, six branch buffers and 128 leaves of 60 to 64
registers. Two levels above a leaf is then the trunk, and all 24 macro
buffers hung on it. The builder's own tree was not the fault: it reported
219.1 to 244.4 ps and 25.3 ps of skew (CTS-0901), shorter than R44's 238.1
to 253.4 ps. No hold or repair cell stood on a clock net in either layout.

The level-2 nets of both layouts, routed and extracted at SS, are compared
below.

==============================  =====================  =====================
Figure                          R44 (five levels)      R50 (four levels)
==============================  =====================  =====================
Level-2 nets                    3                      1 (the trunk)
Loads on each                   9 to 11                30
Macro buffers on each           7 to 9                 24
Routed wire on each             200 to 234 um          667 um
Driver delay                    42 to 49 ps            65.5 ps
Wire delay to branch buffers    about 10 ps            16 to 55 ps
Branch means of the registers   not measured           244.9 to 280.0 ps
==============================  =====================  =====================

The trunk thus held the registers 55 ps later at SS in the final layout
(262.6 ps against 207.2 ps once mended) and started the six branches 38 ps
apart. On the placement of R50 the tree alone came to a mean of 223.9 ps
and a skew of 24.1 ps at SS (placement estimate, before repair), and
hanging the macros on the trunk took it to 298.2 and 74.4 ps. A level-2
net of the five-level tree carries a third of the load, which still cost
R44 about 28 ps of insertion.

Fix
---

Above level 1, the macro buffers of one branch now share one BUFx12,
placed beside the branch buffer through which the nearest leaf was reached
and fed from the same level-2 net (commit 9a56542). The level-2 net gains
one buffer input at each branch buffer and no wire, and the macro wires
hang on the shared buffers. The macro buffers stay at the pins, since a
macro buffer driving 50 fF at the end of a 60 um wire put some macros
22 ps behind their registers.

Four ways of hanging the macros were tried on the placement of R50 and
are set against the tree alone below, with the figures at SS from the
placement estimate before repair.

====================================  ========  ========  ===============
Macro clock pins                      Mean      Skew      Macros from the
                                      (ps)      (ps)      mean (ps)
====================================  ========  ========  ===============
Off the tree                          223.9     24.1      n/a
On the trunk (R45 to R50)             298.2     74.4      -87.9 to -17.3
Buffer on the leaf's input net        230.8     28.1      -6.5 to +22.0
Own buffer beside the branch buffer   245.1     24.4      -63.1 to +22.1
Shared buffer a branch (R53)          229.9     24.1      -31.3 to -3.2
====================================  ========  ========  ===============

The same step on the five-level placement of R44 gave 222.7 ps and
14.1 ps at SS after the tree stage, against 251.1 and 23.6 ps as built
there, so it does not depend on the depth that the builder picks.

Result
------

The partition was taken from the placement of R50 (release 1.1,
commit 9b942a2) through ``make finish`` at commit 9a56542. The flow's
figures of the final layout and the sign-off run
``signoff run signoff/ctr_part.toml --only timing`` are set against
release 1.1 below. The final DEF came out byte-identical in three builds,
the last at commit 9a56542, and the sign-off run read that layout.

==============================  =====================  =====================
Figure                          R49 and R50            R53
==============================  =====================  =====================
Mean insertion SS / TT / FF     262.6 / 198.1 /        207.2 / 155.7 /
                                163.6 ps               127.3 ps
Register skew SS / TT / FF      46.4 / 50.1 / 51.3 ps  18.1 / 18.0 / 20.1 ps
Port register spread at SS      20.9 ps                7.9 ps
Macros from the mean at SS      -75.7 to -29.1 ps      -29.6 to -2.6 ps
Macros from the mean at FF      -55.0 to -8.5 ps       -18.4 to +0.6 ps
Clock tree cells                160                    166
Hold buffers                    974                    801
Standard cells                  35,929                 35,667
Utilization                     61.68 %                61.57 %
Setup / hold (flow)             +8.6 / +13.0 ps        +11.3 / +13.1 ps
Setup / hold (sign-off)         +4.6 / +9.6 ps         +21.9 / +6.7 ps
==============================  =====================  =====================

Sign-off passed 8 of 8 timing checks::

    PASS  slack        54 of 54 items passed, 240 s
    PASS  sdc          32 of 32 items passed, 649 s
    figures: period_ns=0.69 setup_slack_ns=0.021914 hold_slack_ns=0.006749

The worst setup path is now an internal one at SS, from
``g_counter[1].u_lane.a_op[3]`` into ``g_counter[1].u_lane.a_value[18]``
in the functional and memory test modes. The worst hold is ``upd_data[0]`` into ``i_data[0]`` in shift mode at
FF, whose register is clocked 25 ps after the port's reference register
with derates, at +6.7 ps where the flow read +13.1 ps. The router left no
violation.

What was not checked
--------------------

The top was not built on this partition. Its insertion is 55 ps shorter
at SS and 36 ps at FF, so the top's partition balance, the class budgets
derived from R40, the budget check and flat timing must be run again on
it, with the partition's views written anew. The rest of the partition's
sign-off (layout, DRC, LVS, IR, equivalence and the bench among them) was
not run. The hold margin of the partition's repair allows for flat timing
reading hold inside the top 4 to 6 ps worse than the partition alone, and
the sign-off hold of +6.7 ps leaves less than that above the +5 ps that
release 1.1 asks. The pending row for the partition's setup of R49 is left
as it stands until the top is built on this partition.
