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

Top sign-off of try f
---------------------

A whole sign-off run of the top of try f (42 minutes, eight jobs) failed
four checks:

::

    FAIL  electrical   slew/func/SS: 47 pins over; worst
          g_spill_first[2]...entry[1][50]$_DFFE_PP_/SE 0.4477 ns (at most 0.32)
          port_buffers: 1 ports meet logic with no buffer or pad between: presetn
    FAIL  sdc          input_delay/func: scan_in[0] ... no [[timing.port]] gives input_ns
    FAIL  drc          rule/M4.S.2: 98 ... at (131.08, 180.52) in ctr_top ...
                       rule/V0.M1.AUX.3: 1 ... at (393.45, 118.12) in ctr_top
    FAIL  record       figures of R24 against those of this layout

Every mode holds ``scan_en`` by case analysis, so the flow's timer gave the
scan enable tree no slew, and a setup repair had left an INVx1 driving 105 um
of it. The flow now times ``scan_en`` free in shift mode. A later setup
repair had also taken off the buffer of ``presetn``, and the port buffers are
now kept. The scan inputs' arrival at the clock source in the functional
modes, which reached no check, is gone.

The M4.S.2 markers lie at the same spot of u_part0, u_part2 and u_part4, so
inside the partition, whose own sign-off drew other windows of its DRC deck.
A strap pair that the partition grid puts at the ends of 50 short rows
landed 48 nm inside the east macro column; its M4 via pad on the macros'
VSS pin stood 32 nm from the router's wire end on the ``ren_in`` pin. The
pairs now keep out of the pin band inside a macro's side, and a clip of the
partition around that column then shows no M4.S.2 marker (120 before). The
V0.M1.AUX.3 marker is a wire that the router ran through pin B of an OR2x2
cell on M1, covering the cell's V0 on all four sides; it is not mended.

Hold trim
---------

The routed repair now takes hold buffers from the clock tree and global
route stages off paths within 25 ps of their setup limit where the
extracted layout keeps the hold margin and 2 ps more in every scene, and
repairs hold once more if a trimmed net routes shorter than estimated. On
the layout of try f, 633 buffers came off 315 endpoints. The top then read
+16.9 ps setup and +9.3 ps hold, and flat timing passed 72 of 72, the ports
class at +0.9 ps. A reserve of 5 ps left upd6_data[43] at -1.0 ps.

After R28
---------

With the row-end strap fix the partition routed at +8.3 ps setup and +6.9 ps
hold (SLVT 9.5 %). Two fresh-clone runs of ``make signoff`` then stopped at
the top's global route gate, with 47 edges short after timing ``scan_en``
free in shift mode (which drew 1,422 buffers) and 29 after holding the scan
enable tree as built. Both overflows lay in the row channel just east of the
crossing of C1 and C2. Builds from placement on one set of inputs each then
gave:

==================================================  =======================
Partition, scan enable, crossing reach              Global route overflow
==================================================  =======================
R28 partition, tree held as built, 3 um             34 edges
Fixed partition, tree held as built, 8 um           2 edges
Fixed partition, tree free to repair, 8 um (R29)    0 edges
==================================================  =======================

The last routed with no violations at +18.1 ps setup and +7.1 ps hold, with
56,660 cells, and its scan enable tree shows no slew over 0.32 ns at SS with
``scan_en`` left free. The hold trim took 400 buffers off 150 endpoints.
Flat timing passed 70 of 72: ``spill_tready`` to ``u_spill_final.fifo_head[8]``
reads -3.1 ps in the func and bist modes at SS, a path with no hold buffer to
give. That layout is R29, commit 5be1e7a.

The partition of R29 then passed its whole sign-off run from a fresh clone
of 5be1e7a, in 28 minutes with four jobs beside a CI run:

::

    PASS  slack        54 of 54 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS ctr_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures: setup +12.4 ps, hold +6.5 ps, IR drop 0.52 %, utilization
62.0 %, die area 18,892.8 um2, coverage 98.6 % of lines and 98.8 % of
branches. A fresh-clone CI run of e68a095 passed 13 of 13 steps in 19:52.
