.. ===========================================================================
.. R38_partition_budgets.rst
.. Partition built against the class budgets
.. ===========================================================================

R38 Partition Built Against the Class Budgets
=============================================

The partition was built from synthesis against the class budgets of
specification 14.3 (commit c42353b), with its hold repair as before, which
pads the ends that meet the hold margin narrowly as well as those that miss
it. The top was not built on it.

Result
------

======================  ===========  ===========
Figure                  R32          R38
======================  ===========  ===========
Standard cells          36,167       35,991
Hold buffers            1,144        728
Utilization             61.99 %      61.79 %
Setup slack (flow)      +8.2 ps      +14.0 ps
Hold slack (flow)       +6.9 ps      +12.6 ps
======================  ===========  ===========

The buffers on the update and ring inputs (``i_data``, ``u_ring.in_data``
and ``u_ring.in_addr``) fell from 312 to 158, and those that remain bind in
shift mode at FF, where the least arrivals are 5 ps lower. A probe of the
routed partition traced the 95 hold chains that start at an input port: on
46 of their 205 buffers the chain's end met its hold check with the chain's
delay taken off, so those buffers were padding that the budgets had made
needless. The figure is an estimate, since it takes the chain's rising
delay in one scene against the end's worst slack over all scenes.

The partition's repair stages therefore read the router's settings as the
top's do, and pad only the ends that miss the margin (R39). The first
synthesis against the new budgets also sized the core 0.54 um wider, before
the outline of release 1.0 was kept by a setting.
