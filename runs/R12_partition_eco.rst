.. ===========================================================================
.. R12_partition_eco.rst
.. Port buffers and the ECO stage on the routed partition
.. ===========================================================================

R12 Port buffers and the routed-layout ECO
==========================================

The partition's first sign-off run found 18 ports that met logic with no
buffer between them, so placement now buffers every switching port (commit
19d5746). With the buffers in, the routed partition missed setup by 3.2 ps
on the counter lane's add-and-forward loop:

::

    g_counter[0].u_lane.w_word[22] -> g_counter[0].u_lane.a_value[32]   -3.16 ps

The same path read +27 ps at global route; detailed routing took about
30 ps from it. The flow now has an ECO stage between routing and finish
(commit 8b28432): it repairs setup and hold on extracted parasitics inside an
incremental global route, takes the wires off every net of a resized or
moved cell, and routes them again.

=========================  =============  =============
Figure                     Before ECO     After ECO
=========================  =============  =============
Setup, worst mode          -3.0 ps        +13.8 ps
Hold, worst mode           +9.5 ps        +12.8 ps
Nets rerouted              n/a            561
Router violations          0              0 (after fill)
Standard cells             35,829         36,081
Utilization                60.6 %         60.7 %
=========================  =============  =============

The routed partition's clock reaches its registers after 177 to 310 ps at
SS (mean 271 ps), with 38 ps of register skew and 20.8 ps of spread at the
port registers. SLVT cells are 7.5 % of the total.

A denser M5 grid (2.7 um pitch in place of 5.4 um), tried against the
partition's IR drop, overflowed global routing on two gcell edges and was
not kept; the drop remains open (see signoff/pending).

R13 is the top placed on this partition's views: setup +43.9 ps, no
unconstrained endpoint (commit 19d5746).
