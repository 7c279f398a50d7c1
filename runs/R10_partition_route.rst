.. ===========================================================================
.. R10_partition_route.rst
.. Partition clock tree, routing and finish
.. ===========================================================================

R10 Partition clock tree and routing
====================================

The partition was taken from placement through the clock tree, global and
detailed routing, fill and GDS. Timing is the worst over the func, bist and
shift modes, setup at SS and hold at SS and FF, on extracted parasitics
after routing.

Three faults stopped the first attempts, each found in the router's or the
global router's reports:

* The router found no access to any of the 3,193 macro pins (DRT-0073).
  Macros placed at exact positions on the site grid had their M4 pins half
  a track pitch (24 nm) between tracks. The floorplan now moves each macro
  by under half a pitch onto the M4 tracks before the power grid is built.
* With pin access restored, the router left 2,436 violations where it
  dropped vias straight onto the pins of the inner macro columns and their
  metal reached the macros' own supply stripes. V4 is now kept off a
  0.10 um strip along each macro's pin edge, so every pin leaves on M4.
* After the floorplan change, global routing overflowed on four gcell edges
  at (35.3, 88.9) um: the outer lane's nets cross the inner macro column,
  whose macros block M1 to M4 and leave only M6 between its straps. Gaps
  of ten rows (2.70 um) between stacked macros give those nets M2 and M4
  passages; the partition grew from 115.56 x 161.46 to 111.78 x 166.86 um
  of core.

The tree hangs each macro's clock pins one level above the register leaves.
Taken from a leaf's own input net, the macros ran 30 to 45 ps behind their
registers and needed 877 hold buffers; one level up they run 15 to 70 ps
ahead and needed 402.

The final figures are these (commit 20c91e5).

===========================  ============================================
Figure                       Value
===========================  ============================================
Global route overflow        0
Router violations            0, before and after fill
Setup, worst mode            +48.3 ps (func and bist); +4.24 ns (shift)
Hold, worst mode             +5.5 ps
Standard cells               34,993
Utilization                  60.4 % of the core
SLVT share                   9.9 % of cells (LVT 13.9 %)
Insertion delay at SS        164 to 279 ps, mean 245 ps
Register skew at SS          25.7 ps
===========================  ============================================

The routed netlist was proven equivalent to the RTL, and the scan flush
passed on all 12 chains. The sign-off command has not yet been run on this
layout.
