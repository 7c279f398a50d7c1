.. ===========================================================================
.. R28_outline.rst
.. Both levels rebuilt on the outline at 62 % utilization
.. ===========================================================================

R28 Outline at the Utilization Target
=====================================

The partition was sized again so that the routed block lands at 62 %
utilization, from the cell growth measured in R19 (1.2515), with a gap of
21 rows under the counter columns. Both levels were then built from
synthesis to GDS, the top on the new partition. The specification, section
13.7, derives the sizes.

The partition built at the first attempt. The top took several, each judged
at global route or by the router's markers, with one cause and one fix a
run:

=====  ==========================================  ==============================================
Try    Result                                      Cause and fix
=====  ==========================================  ==============================================
a      Global route: 396 edges a track short       Wires over the north partitions in a 1.13 um
                                                   north margin; the margin took the die height's
                                                   rounding (1.9 um)
b      Global route: 7 edges a track short         Where the row channel meets the column channel
                                                   of C1 and C2; M6 held no capacity back
c      Detailed route: 170 violations; the ECO     The same crossing, now full at detailed route;
       stage inserted 16,160 hold buffers and      the row channel widened to 11.93 um with a
       left 158                                    1.5 um north margin, M6 at 5 % again
d      Global route: 1 edge a track short          u_part5's clock pin, whose last wire had the
                                                   tree's double spacing (M5 held back at 5 % and
                                                   0 % changed nothing); that wire now takes the
                                                   default rule
e      Global route: 5 edges a track short         The row and column channel crossings again;
                                                   soft placement blockages keep cells out of them
f      Routed, 0 violations, setup +10.0 ps,       (final)
       hold +7.4 ps
=====  ==========================================  ==============================================

A further try repaired the routed top to a 25 ps setup margin to clear the
flat-timing miss below. It changed that path by 0.4 ps and added 5,900
cells, and was taken back.

Before and after
----------------

The table sets the previous layouts (R19 and R21 for the partition, R24 for
the top) against this run.

===============================  =======================  =======================
Figure                           Before                   R28
===============================  =======================  =======================
Partition core                   111.78 x 166.86 um       110.70 x 165.24 um
Partition block                  113.94 x 169.02 um       112.86 x 167.40 um
                                 (19,258 um2)             (18,893 um2)
Partition utilization, routed    60.7 %                   61.9 %
Partition cells, SLVT share      36,015, 8.4 %            36,127, 7.6 %
Partition routed setup / hold    +14.5 / +12.5 ps         +4.3 / +11.3 ps
Partition sign-off setup / hold  +22.1 / +12.3 ps         +17.0 / +11.0 ps
Partition IR drop                0.49 %                   0.48 %
Die bounding box                 734.40 x 367.20 um       729.00 x 364.50 um
                                 (269,672 um2)            (265,721 um2)
Column and row channels          11.77 and 11.52 um       11.56 and 11.93 um
North and south margins          1.12 and 17.02 um        1.52 and 16.26 um
Top, tightest gcells             113 % at (277.0, 193.8)  131 % at (280.4, 193.8)
Top routed setup / hold          +12.2 / +9.4 ps          +10.0 / +7.4 ps
Top cells                        54,701                   56,788
===============================  =======================  =======================

Both blocks meet the outline goals of the sign-off limits: the partition's
die area is 18,892.8 um2 against 18,900, and the top's bounding box is
265,720.5 um2 against 265,721. The partition passed its whole sign-off run
(29 checks) in 15.6 minutes with eight jobs.

The partition's worst setup path runs from the read-data register of a
counter macro, whose scan flop drives five loads at a 192 ps slew, through
the syndrome logic of the SEC-DED check; its launch clock arrives 31 ps
after the capture clock.

Flat timing
-----------

Flat timing of the final top with every partition passes 70 of 72 checks.
The scan inputs' paths are gone from the functional modes. The two misses
are one input port path at SS, in the func and bist modes:

::

    flat: ports         func   SS     setup      -4.0 ps  FAIL
    Startpoint: upd4_data[27] (input port clocked by core_clk)
    Endpoint: update_data[4][27]$_DFF_P_

The path carries a port buffer and nine hold buffers (about 260 ps at SS).
Timed at FF alone, as the sign-off command times it, the same path has
48.9 ps of hold slack, so it holds about three buffers more than hold needs.
The hold repair runs with SS and FF loaded together, and there it read
the path's FF hold near its 5 ps aim. The flat run also takes the mean
clock arrival over all registers, the partitions' included, which lies
about 17 ps later at SS than the top's alone, where the path reads
+12.6 ps. The miss stays listed in ``signoff/pending``.
