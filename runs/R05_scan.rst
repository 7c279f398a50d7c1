.. ===========================================================================
.. R05_scan.rst
.. Scan flops and chains in the placed partition
.. ===========================================================================

R05 Partition placement with scan
=================================

From commit a1214ed every flop is swapped for its scan twin after the power
grid, and after a first global placement the chains are stitched by
location. The partition's 8,201 flops form 12 chains of 681 or 682 flops
(32 % spare under the limit of 1,000), grouped by clock root and ordered in
bands of rows so that both chain ends stay near the west-edge scan pins.
scan_en gets a buffer tree of BUFx4 leaves of 32 flops under BUFx8 branches.

The figures before and after scan are given below.

=========================  =================  =================
Figure                     R02, no scan       R05, with scan
=========================  =================  =================
Worst setup slack          +25.0 ps           +33.2 ps
Hold, ideal clocks         -19.4 ps           -7.0 ps
Utilization                59 %               62 %
=========================  =================  =================

The partition reaches the planned 62 % before the clock tree and hold
buffers, so the core will grow once those stages run; that is recorded as
an open item for the first routed run. A flush simulation of the stitched
netlist passed on all 12 chains in 796 shift cycles and failed, as it must,
on a copy with one chain link skipping a flop.
