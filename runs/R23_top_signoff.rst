.. ===========================================================================
.. R23_top_signoff.rst
.. Second whole sign-off run of the top
.. ===========================================================================

R23 Second top sign-off
=======================

The sign-off command ran in full on the top of R22 (commit 7fa6509) with
``--record``, in 55 minutes with six jobs, the partition of R21 as its
hardened block. It passed 28 checks and failed one routing item. These lines
are from the report:

::

    PASS  crossings    10 of 10 items passed, 361 s
    PASS  electrical   19 of 19 items passed, 444 s
    PASS  slack        66 of 66 items passed, 446 s
    PASS  coverage     3 of 3 items passed, 800 s
    PASS  ir           2 of 2 items passed, 1018 s
    PASS  gatesim      20 of 20 items passed, 1020 s
    FAIL  routing      5 of 6 items passed, 1463 s
            fail rules/Metal_Spacing/M5: 1 in routing/violations.txt: net14999 and obstruction ...
    PASS  mutants      2 of 2 items passed, 2799 s
    PASS  drc          3 of 3 items passed, 3296 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF FAIL ctr_top (not signed off): 28 passed; failed: routing
    figures: ... power_mw=462.92 period_ns=0.69 setup_slack_ns=0.031412 hold_slack_ns=0.006954

Every fix of R20 held: the listed crossings and constant outputs, the port
buffers, the slew margin, the hold margin and the notch blockages on the
other layers. The levels check passed on the partition's run of R21.

The one marker was an M5 via of net14999 at (406.76, 220.26) um, 61 nm
below the notch edge. M5 carries the 130 spill pins on that edge, so its
notch blockage still stood one wire and two spacings inside the notch, and
the router ran the wire into that gap. The route stage now draws, on M5, a
1 um band along the notch's south edge with a slot above each pin as wide
as the pin and 72 nm each side (commit 5b14f94). Only the pin's own wire
fits in a slot. From the same clock tree database, the stages after it gave
setup +12.2 ps, hold +9.4 ps and 0 router violations, and the routing check
of the sign-off command alone passed on that layout.

The checks say what they left out. The DRC deck ran on 548 of the die's
2,738 windows, and 493,179 markers in 18 rules that stock blocks break too
were not judged. LVS traced the GDS's metal and vias to the cells' pins
and did not look inside ``ctr_part``. Slack comes from the partition's
Liberty views, not flat (flat timing is R22's). The static drop was fed at
the 672 VDD and 642 VSS bump points. Six mutants survived, which the
mutant check allows (at least 85 % caught):

======  =====================================================================
Number  Mutant
======  =====================================================================
15      ctr_posted_fifo.sv:38, a reset value bit of the read pointer inverted
19      ctr_spill_column.sv:107, a source's head_valid stuck at 0 in the
        column's empty test
33      ctr_counter_lane.sv:197, a syndrome bit stuck at 0 in the column
        match of the corrector
94      ctr_part.sv:565, init_busy stuck at 0 in the BIST request gate
96      ctr_part_registers.sv:455, !maint_enable stuck at 1 in host_aborted
97      ctr_bist.sv:104, the element compare with 4 inverted
======  =====================================================================

Each survivor still needs a test that catches it.
