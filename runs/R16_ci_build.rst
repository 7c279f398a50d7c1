.. ===========================================================================
.. R16_ci_build.rst
.. Clean build of the whole flow as CI runs it
.. ===========================================================================

R16 Clean build in CI form
==========================

The CI entry point ran from a fresh clone of commit c22ccf4 with an empty
build folder, as CI runs it: the sign-off command's lock, design, bench and
mutant checks at both levels, the partition from synthesis through its ECO
stage and GDS, the partition's routed views, the top from synthesis through
placement, the stage check, early sign-off at both levels, the floorplan and
scan check, the scan flush through all 110 chains, the collar select timing
run, the four-state reset check and the equivalence of the routed partition
and the placed top with the RTL. All twelve steps passed, in about 29
minutes on eight cores.

The figures of that build are these; a build in the working folder gave the
same slack to the picosecond.

===============================  ======================================
Figure                           Value
===============================  ======================================
Mutants, partition and top       both items pass at both levels
Partition, placed setup          +19.6 ps
Partition, routed setup / hold   +6.4 ps / +10.3 ps, ECO had nothing to mend
Partition router violations      0 after fill
Partition utilization            60.6 % routed, 60.0 % by the floorplan check
Partition SLVT share             6.7 %
Partition clock at SS            219 ps mean insertion, 17.2 ps skew
Top, placed setup                +55.5 ps
Channels                         11.52 and 11.77 um
===============================  ======================================

Between R12 and this build the routed partition's setup margin moved from
+13.8 to +6.4 ps with the macros now snapped inwards; the add-and-forward
loop of the counter lanes stays the partition's critical path.
