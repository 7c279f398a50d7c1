.. ===========================================================================
.. R02_partition_placement.rst
.. First partition floorplan and placement
.. ===========================================================================

R02 Partition floorplan and placement
=====================================

The partition was floorplanned and placed at full size (commit 0cd183f). The
core is sized for 62 % with the netlist's cell area grown by 20 % for scan,
clock tree and hold buffers: 113.94 x 160.38 um inside a 116.10 x 162.54 um
block. The four counter-lane columns of four ``fakeregfile_128x64`` stand
along the west and east edges with their pins facing the logic, the meter
column and the five region tables stand by the south edge.

The placement report gave the figures below.

=========================  ==========================================
Figure                     Value
=========================  ==========================================
Worst setup slack          +25.0 ps (no negative slack)
Hold, ideal clocks         -19.4 ps (repaired after the clock tree)
Cell and macro area        10,714 um2, 59 % of the core
Standard cells             36,184 without taps
=========================  ==========================================

The tightest paths were the register block's response multiplexer and the
meter lane's profile-index correction into stage C, both within 35 ps of the
period. Removing the 5 % derates moved the worst slack from +25 to +55 ps,
which confirmed that the derates are applied.
