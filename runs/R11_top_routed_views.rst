.. ===========================================================================
.. R11_top_routed_views.rst
.. Top placement on the routed partition's views
.. ===========================================================================

R11 Top placement on the routed partition's views
=================================================

With the partition's timing views taken from its routed layout, every
output arc of the partition carries its clock tree, about 245 ps at SS.
The top's placement then missed by 171 ps on the scan outputs in func mode:

::

    scan_out[102]  required 690.00  arrival 861.25  slack -171.25
    scan_out[99]   required 690.00  arrival 855.35  slack -165.35

The chain ends of ``u_part7`` and ``u_part6`` cross 560 um of die to the
west-edge scan pins under the one-cycle bound that covers the scan ports
outside shift mode. They carry no data there, so the top now passes the
partitions' chain ends to the pins only under ``test_mode`` (commit
a28ac05); the functional modes then time them as constants, and the scan
outputs stop toggling with functional data.

=======  ==========  ==========  =============================
Run      WNS (ps)    TNS (ps)    Cause of the worst path
=======  ==========  ==========  =============================
R11a     -171.3      -3,858      scan_out in func mode
R11b     0 (+60.1)   0           none
=======  ==========  ==========  =============================
