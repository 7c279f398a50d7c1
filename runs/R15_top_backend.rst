.. ===========================================================================
.. R15_top_backend.rst
.. First clock tree and routing of the top
.. ===========================================================================

R15 Top clock tree and routing
==============================

The top was taken from placement through its clock tree, global and detailed
routing, fill and GDS in a series of runs on copies of the partition's views
(placement of R11b, partition of R10). The stages are make targets of their
own (cts-top, route-top, finish-top); CI still stops the top at placement,
because the repository's route stage does not yet pass its own gate there.

The clock tree starts behind the test_mode multiplexer, which is moved next
to the core_clk pin, with a root for the top's registers and one buffered
wire for each partition. It is balanced to the partitions' own insertion
delay (271 ps mean at SS), averaged over SS and FF, and the APB tree is
delayed to match it for shift mode.

The runs that decided something are these.

======  =====================================  ========  ========  ========  ===========  ========
Run     Change                                 Stage     WNS (ps)  Hold      Overflow     Router
======  =====================================  ========  ========  ========  ===========  ========
R15a    LVT tree, repository constraints       CTS       -370.5    +0.8
R15b    scan_in arrival at the clock source    CTS       +8.5      -64.3
R15c    balance over SS and FF                 CTS       +11.4     +6.9
R15c                                           groute    +14.6     +1.3      576 edges
R15d    M2 adjustment 0.20, more iterations    groute    +4.2      +2.7      13 edges
R15e    incremental route only                 groute    +4.6      +4.2      1 edge
R15f    spill pins on the M5 tracks            route     -87.8     -45.7                  0
R15g    no rebalance at global route           final     -79.8     -12.9                  0
======  =====================================  ========  ========  ========  ===========  ========

Three causes came out of the reports:

* The scan inputs' clock arrival was taken at the registers' mean arrival,
  which put 600 to 750 ps of clock latency into their one-cycle bound after
  the tree. It is now taken at the clock source (commit 844ff64).
* The 130 spill pins lay 12 nm off the M5 tracks, which the make_tracks grid
  starts at 0.012 um, and left 130 off-grid router violations. The floorplan
  now takes the pins' offset from the track grid.
* The clock estimates at placement and global route put the top's tree 55
  and 100 ps later than extraction does, so a balance made there leaves the
  partitions up to 72 ps late once routed, and hold repair at global route
  added about 12,400 buffers, mostly on the partitions' spill outputs. The
  worst path left is a partition output into its channel register
  (u_part4/ring_out_data[5] -> ring_part_in[5][5], -79.8 ps at SS).

The routed top (R15g) has 0 router violations after fill, 60,322 cells and
5.3 % SLVT cells, and its GDS holds the partition's GDS. Setup misses by
79.8 ps (TNS -20.1 ns) and hold by 12.9 ps; the balance must be trimmed on
extracted parasitics after routing and the partition outputs repaired
there. The sign-off command has not run on the top.
