.. ===========================================================================
.. R22_top_rebuild.rst
.. Top rebuilt on the signed-off partition
.. ===========================================================================

R22 Top on the signed-off partition
===================================

The top was built again from synthesis to GDS (commit 7fa6509) on the
partition of R19 and R21, whose views changed with its grid, and with the
fixes that the first top sign-off run called for (R20). The partition's
insertion delay rose from 219 to 265.5 ps at SS with that build.

=================================  ===============================
Stage                              Result
=================================  ===============================
Placement, setup                   +35.3 ps, 42,306 cells
Clock tree, setup / hold           +5.6 ps / +3.1 ps, 100 ports
                                   buffered
Global route, after repair         +13.8 ps / +5.2 ps, no overflow
Detailed route                     +10.5 ps / +2.4 ps, 0 violations
ECO stage                          +12.0 ps / +10.1 ps, 0 violations
Final, after fill                  +11.9 ps / +10.1 ps, 0 violations
Cells, utilization, SLVT           53,444, 60.9 %, 8.7 %
=================================  ===============================

The ECO stage found the partitions 2.7 to 53.7 ps late against the top's
registers once routed (mean of SS and FF) and removed 15 of their clock
pads, which left every partition within 8 ps. Its first repair round, which
now always runs, raised the least hold slack from 1.7 to 10.1 ps. The
incremental route left seven router markers, which a second pass and two
reroutes of the nets around them cleared.

The routed clock tree at SS has a mean insertion of 518.8 ps at the top's
11,029 registers with 33.5 ps of skew, and the port registers lie within
19.5 ps of the mean. The partitions' registers sit between -0.3 and +15.8
ps from the top's mean at SS.

Flat timing of the final top with each partition's routed netlist and
extracted parasitics, at SS and FF in all three modes, passes 70 of 72
checks. The misses are one path in the functional and BIST modes at SS:
scan_in[93] reaches a scan flop inside u_part6 in 729 ps, against the 690
ps bound that the functional constraints put on scan inputs (-58.9 ps). The
path carries data only in shift mode, where it meets its 4 ns budget. The
partition's own hold buffers on its scan inputs take 200 ps of it.

The worst slack of each class over all three modes is given below.

==============  ==========  ========  ==========================================
Class           Setup, SS   Hold, FF  Paths
==============  ==========  ========  ==========================================
inside          +19.1 ps    +12.5 ps  Inside the eight partitions
part_to_top     +20.9 ps    +27.9 ps  Spill and ring outputs into the top
top_to_part     +53.7 ps    +58.4 ps  Update, credit and ring inputs
part_to_part    +87.1 ps    +33.4 ps  Ring hops through the channel registers
top             +62.8 ps    +10.1 ps  Among the top's registers
ports           -58.9 ps    +1.8 ps   Ports of the top
==============  ==========  ========  ==========================================

The scan flush passes through all 110 chains and 76,535 flops of the final
netlists in 961 shift cycles. The stage check passes 12 of 12 items.
