.. ===========================================================================
.. R01_trial_synthesis.rst
.. Trial synthesis of both levels and the lane count
.. ===========================================================================

R01 Trial synthesis and sizing
==============================

Both levels were synthesized at full size from the first complete RTL
(commit 0cd183f) at the slow corner with RVT, LVT and SLVT cells, registers
kept by name and polarity, and flops without a scan twin excluded. The
partition was built with ``COUNTER_LANES`` at its default of 4 and the top
with the partition as a black box.

The counts below are the synthesis tool's own figures. An earlier partition
netlist from the same session gave 33,259 cells.

==============================  ===========  ===========  ==========================
Level                           Cells        Registers    Estimated slack at 690 ps
==============================  ===========  ===========  ==========================
``ctr_part`` (one of eight)     32,844       8,201        +3 ps
``ctr_top`` (own logic)         33,875       11,125       +3 ps
Whole design                    296,627                   
==============================  ===========  ===========  ==========================

Eight partitions and the top come to 296,627 cells against the
requirement's 305,000, so ``COUNTER_LANES`` stays at 4, the top of its range.
The partition is below its estimate of 35,000 cells and the top above its
25,000. Most of the top is the spill merge: the eight first stages hold 5,016
registers and the final stage 2,085. The SLVT share was 7 % in the partition
netlist and 3 to 4 % at the top, against the limit of 35 %.

The worst synthesized partition paths at this point were the meter lane's
check-and-correct stage (before a restructuring in the lane, -138 ps) and the
counter lane's 4:1 capture multiplexer with SEC-DED correction (-146 ps,
fixed by registering the syndrome and flipping the bit in stage C). Both were
fixed in the RTL before this run. After the fixes of commit 8179ebe the
partition synthesizes to 30,586 cells and 8,177 registers.
