.. ===========================================================================
.. R06_top_scan_ring.rst
.. Top placement with scan: scan ports and the ring return
.. ===========================================================================

R06 to R08 Top placement with scan
==================================

With scan flops at the top (commit a1214ed) the stitching stopped first: the
top's 11,119 flops in 8 chains would run to 1,390 flops a chain. The top now
has 14 chains of its own (13 on the core tree, one on the APB tree) and the
scan port width is 110 (commit 84b1925).

R06 then missed setup by 215 ps on ``scan_out``: in func mode the scan ports
carried the 276 ps color budget, and the far partitions' chain outputs cross
the die to the west edge. Scan ports carry no data outside shift mode, so
they are now bounded to one core cycle without hold check in func and bist
(commit f5691bb).

R07 missed by 133 ps on the ring's return from ``u_part7`` to the head:

::

    u_part7/ring_out_valid -> 16 buffers -> ring_return[0][8]/D    -132.9 ps

All three return stages had been placed together beside the head, 500 um
from ``u_part7``, so one stage carried the whole distance. Inclusive regions
now hold the stages beside ``u_part7``'s ring pins, in the C2-C3 channel and
in the C1-C2 channel (commit e5a9e69). R08 placed the top with no negative
slack.

=======  ==========  ==========  =====================================
Run      WNS (ps)    TNS (ps)    Cause of the worst path
=======  ==========  ==========  =====================================
R06      -215.3      -8,488      scan_out with a 276 ps budget in func
R07      -132.9      -1,617      ring return placed in one stage
R08      0 (+57.5)   0           none
=======  ==========  ==========  =====================================

R08 still reported 110 unconstrained endpoints: the first scan pins behind
``scan_in`` had no clock arrival in func and bist, so the one-cycle bound did
not reach them. The scan inputs now keep a core clock arrival at the clock
edge under the same bound; R09 placed the top with the same slack and no
unconstrained endpoint.
