.. ===========================================================================
.. R03_top_spill_tready.rst
.. Top placement missed on the spill beat counter
.. ===========================================================================

R03 and R04 Top placement and the spill beat counter
=====================================================

The first top placement (R03, commit 0cd183f) missed setup by 153 ps, with
33 failing endpoints. The ten worst all started at the ``spill_tready`` port:

::

    u_spill_final.spill_beats[26]    -153.0 ps
    u_spill_final.fifo_tail_valid    -152.4 ps
    u_spill_final.spill_beats[12]    -152.4 ps
    u_spill_final.spill_beats[19]    -144.2 ps

The 32-bit SPILL_BEATS counter took its enable straight from
``spill_tready``, whose budget leaves 410 ps of the cycle. The counter's value
is read out towards the APB bridge in the west, so placement pulled it away
from the spill pins on the notch's edge, and the port then drove a long wire
and a 32-bit enable. Placing the valid and ready pins mid-row took the miss
to -75 ps but did not cure it.

The counter now counts from a registered accept, one cycle behind the
stream (commit 1b9f305), so ``spill_tready`` only steers the output FIFO. R04
placed the top with no negative slack, worst setup slack +42.2 ps.

=======  ==========  ==========  ==================
Run      WNS (ps)    TNS (ps)    Failing endpoints
=======  ==========  ==========  ==================
R03      -153.0      -4,130      33
R04      0 (+42.2)   0           0
=======  ==========  ==========  ==================
