.. ===========================================================================
.. R20_top_signoff.rst
.. First whole sign-off run of the top
.. ===========================================================================

R20 First top sign-off
======================

The sign-off command ran in full on the top of R18 (commit f212d94), with the
partition of R16 as its hardened block. The run took 61 minutes with six
jobs; the DRC deck ended last, after 61 minutes, and the mutants took 51. It passed 23 checks, among them
bench, coverage, mutants, gatesim, equiv, rtl, lvs, drc, ir, power, clocks,
sdc, constrained and goals. These lines are from the report:

::

    FAIL  structure    5 of 6 items passed, 51 s
            fail constant_output: 56 constant outputs not listed under [[allow]] ...
    FAIL  crossings    6 of 8 items passed, 274 s
            fail unlisted/func: 98 crossings with no [[crossing]] entry: reset_west_n (core_clk)
                 to u_apb_bridge.u_core_ready_sync.reset_n (apb_clk), scan_in[109] (asynchronous)
                 to u_part7.scan_in[11] (core_clk) ...
    FAIL  electrical   15 of 19 items passed, 830 s
            fail slew/func/SS: 15 pins over; worst status_stage[2][39]$_DFF_P_/SE 0.3581 ns (at most 0.32)
            fail port_buffers: 88 ports meet logic with no buffer or pad between: core_clk, pclk, presetn, ...
    FAIL  slack        62 of 66 items passed, 833 s
            fail hold/func/FF: -0.001053 ns (at least 0), ... to g_spill_first[7].u_spill_first.credits[1]$_DFF_P_/SI
            fail removal/shift/FF: -0.000524 ns (at least 0), reset_west_n$_DFF_P_/QN to
                 u_apb_bridge.u_core_ready_sync.reset_n$_DFF_PN0_/RESETN
    FAIL  routing      5 of 8 items passed, 1562 s
            fail rules/Metal_Spacing/M6: 6 in routing/violations.txt: _11408_ and obstruction ...
    PASS  ir           2 of 2 items passed, 1026 s
    PASS  drc          3 of 3 items passed, 3639 s
    FAIL  levels       0 of 1 items passed, 0 s
    SIGNOFF FAIL ctr_top (not signed off): 23 passed; failed: structure, crossings, routing,
            slack, electrical, levels, record

Each failure and its fix (commit 7fa6509) are below.

* structure: bits 63 to 56 and 127 to 80 of a spill beat are zero by the
  record layout. They are now listed as constant outputs with that reason.
* crossings: the core half's reset register clears the APB side's
  core-ready reset synchronizer, a reset crossing, and in the functional
  modes the scan inputs reach the partitions' scan pins, which their flops
  ignore with scan_en low. Both are now listed.
* electrical: placement buffers neither the clock inputs nor the ports that
  case analysis holds constant in the functional mode (the scan outputs
  behind test_mode, the reset inputs). The clock tree stage now buffers
  every port whose net reaches more than one buffer (100 ports). The scan
  enable leaves at the port registers read 358 ps of slew where the flow had
  them under 320 ps, so repair now keeps 20 % of the slew limit in hand.
* slack: sign-off read hold 2.7 ps below the ECO stage. The ECO stage now
  always makes one round of repair, with hold aimed at 5 ps.
* routing: the floorplan draws the notch blockages one spacing inside the
  notch so that the spill pins can sit on its edge, and the router ran
  wires along the edge. The sign-off deck reads the die outline itself as a
  blockage, and those wires broke the wide-metal spacing to it. The route
  stage now puts the blockages back on the edge on every routing layer but
  the pins' own.
* levels: the partition's last run (R17) was open on IR, fixed in R19.

The IR check passed at the top with the bump feed points as sources. The
partition's GDS was traced to its pins in lvs and not checked inside, as the
top's notes say.
