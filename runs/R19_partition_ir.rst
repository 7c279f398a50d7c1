.. ===========================================================================
.. R19_partition_ir.rst
.. Partition static IR drop at the macro row ends
.. ===========================================================================

R19 Partition IR drop
=====================

The partition's static drop was 1.24 % on VDD and 1.53 % on VSS in R17,
against 0.6 %. The sign-off command's current files (``ir/VDD.current.csv``
and ``ir/VSS.current.csv``) show the cause. Rows that a macro's halo cuts
short can end up to a strap pitch (5.4 um) from their last M2 to M5 via
stack, and the macros' clock buffers (BUFx12, about 64 uA each) and the
clock tree's leaf buffers stand at those row ends.

At the inner west column the rows start at x = 33.966 um. The regular VSS
strap at 33.72 to 33.84 um misses them, and the VDD strap at 33.912 to
34.032 um overlaps the rail ends by only 66 nm, too little for a via (the
grid generator reports 224 such VDD vias as obstructed). The first working
stack stands at x = 39.372 um, so 62.7 uA from ``macro_clkbuf5765`` ran
4.4 um along the 18 nm M1 and M2 rails (about 28 ohm/um together) and up
one V2 to V4 stack (about 46 ohm): 8 mV of rail and 3 mV of stack, as the
check reported. Every row end without a strap pair within 1 um dropped 4
to 10 mV; those with one stayed at 2.4 to 3.1 mV.

The grid now adds one M5 pair at each row end that has no regular pair
within 1 um (``rail_end_reach``), 0.15 um inside the rows
(``rail_end_margin``). A new pair keeps clear of the macros' side halos,
where signals drop onto the M4 pins, and of the regular pair before it,
since the grid generator drops a strap at the bare wide-metal spacing.
Seven pairs were added, at x = 8.95, 20.81, 31.31, 34.18, 63.49, 79.46 and
101.87 um.

Each trial was built from the synthesized netlist of R16 to GDS, and only
the ir check of the sign-off command was run on it.

=======  ===========================================  ===============  ========  ===============  ======
Trial    Grid                                          Drop VDD / VSS   Overflow  Setup route/ECO  Hold
=======  ===========================================  ===============  ========  ===============  ======
R17      as before                                     1.24 / 1.53 %    1 edge    +6.6 / +6.6 ps   10.3
R19a     5 pairs, 0.25 um in, off macros and halos     0.64 / 0.52 %    3 edges   -3.7 / +11.6     12.9
R19b     7 pairs, 0.25 um in, across macro interiors   0.45 / 0.47 %    3 edges   -7.2 / +21.7     13.0
R19c     7 pairs, 0.15 um in                           0.49 / 0.47 %    0         -16.6 / +14.5    12.5
=======  ===========================================  ===============  ========  ===============  ======

R19a still missed on VDD (4.47 mV at the region table's clock buffer,
whose row end it had skipped). In R19c the worst point is a clock tree
buffer at (63.88, 95.85) with 3.41 mV, and the macro clock buffers beside
the inner west column drop 1.3 to 1.9 mV. Every trial ended with 0 router
violations.

The extra via stacks take about 1.4 % of the M3 routing resource and 3.5 %
of M5. Setup after detailed routing came out worse in every trial (down
to -16.6 ps before the ECO stage) and the ECO stage recovered it each time.
The step from three overflowing edges in R19b to none in R19c is more
likely placement noise than an effect of the margin. R19c is the layout
that the partition's next sign-off run and the top were built on.
