.. ===========================================================================
.. R18_top_route_eco.rst
.. Top routing with clock layers and an ECO stage
.. ===========================================================================

R18 Top routing and ECO stage
=============================

R15 left the routed top 79.8 ps short of setup. Its global-route estimate
put the top's clock tree about 100 ps later than extraction did, so the
partitions read 30 to 90 ps early there. Hold repair at global route then
drew about 12,400 buffers onto the partitions' spill and ring outputs, and
once extracted the partitions were in fact up to 72 ps late, which turned
those buffers into setup misses (u_part4/ring_out_data[5] to
ring_part_in[5][5], -79.8 ps).

Three changes went into the repository's stages (commit f212d94), all from
the partition placement and views of R16 (commit c22ccf4):

* Clock nets route on M5 to M7, the layer that the tree and its balance are
  estimated on. At global route the partition offsets then read -37 to +7
  ps at SS, against +6 to +72 ps once extracted in R15.
* Hold is no longer repaired at global route. The route stage judges
  overflow and setup only, and hold is repaired after routing.
* A new ECO stage (``flow/eco_top.tcl``) trims each partition's clock pads
  on extracted parasitics, repairs setup and hold there, and reroutes the
  nets it touched. Router markers left by the incremental route are
  cleared by routing again, first from the wires and then with the nets
  around each marker (2 um) stripped.

The runs that decided something are these.

======  =========================================  ========  ========  ========  =========  ======
Run     Change                                     Stage     WNS (ps)  Hold      Overflow   Router
======  =========================================  ========  ========  ========  =========  ======
R18a    no hold repair at global route             groute    -10.3     -42.2     5 edges
R18b    M2 0.05                                    groute    -31.0     -39.3     2 edges
R18c    clocks on M5 to M7                         groute    +5.0      -17.9     2 edges
R18d    M2 0.00, M4 0.00                           groute    +4.2      -14.2     0
R18d                                               route     +13.7     +1.6                 0
R18e    ECO, clock trim                            eco       +13.7     +1.6                 3
R18f    ECO, markers rerouted with neighbours      final     +13.6     +1.6                 0
======  =========================================  ========  ========  ========  =========  ======

The overflow of R18a to R18c sat in one to five gcells at the corners of
u_part4 and u_part5 on the row channel, one track over the adjusted
capacity each, with free tracks underneath.

The trim found the partitions' offsets from the top's registers (mean over
SS and FF) between -21.0 and +27.6 ps after routing. It removed three pads
and added two, which left every partition within 4.5 ps. Slack did not
move, because the worst paths lie inside the top.

===============================  ======================================
Figure                           R15g            R18f
===============================  ======================================
Setup, worst (SS)                -79.8 ps        +13.6 ps
Hold, worst                      -12.9 ps        +1.6 ps
Standard cells                   60,322          45,894
SLVT share                       5.3 %           7.3 %
Router violations after fill     0               0
Partition offset, SS             +6 to +72 ps    -4.5 to +3.4 ps (mean
                                                 of SS and FF)
===============================  ======================================

Flat timing of the final top with every partition's routed netlist and
extracted parasitics passes 70 of 72 checks. The two misses are one path,
in the functional and BIST modes at SS: scan_in[97] into a scan input
inside u_part6 is 1.9 ps over the 690 ps bound that those modes put on the
scan inputs. The worst functional classes are part_to_part +43.7 ps,
part_to_top +60.4 ps and top_to_part +69.7 ps at SS, and the least hold
is 2.3 ps inside the top at FF.

All runs used the partition's routed database, views and GDS of R16.
