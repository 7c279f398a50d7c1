.. ===========================================================================
.. R64_core_reset_response.rst
.. APB response under a core reset, and the collar select on the layout
.. ===========================================================================

R64 Core reset under an APB response, collar select timing
==========================================================

APB response under a core reset
-------------------------------

The APB half registered ``apb_pready``, ``apb_pslverr`` and ``apb_prdata``
in its wait state when the synchronized acknowledge arrived. Its done
state, the ``pclk`` cycle in which the master samples that response, did
not look at the core-ready indication. A core reset that fell in that cycle
left the OKAY response, with the read data from before the reset, on the
pins at the next edge, against the specification, section 8.1, and the
interface specification, section 9.

Commit 5037a2b makes the two outputs follow the indication: while the
registered ``apb_pready`` is high and ``core_ready`` is low, ``apb_pslverr``
is 1 and ``apb_prdata`` is 0, asynchronously to ``pclk``, as ``apb_pready``
already follows ``presetn``. Only the APB half changed, so the partition RTL
is as before.

The bench's ``resets`` run now cuts 26 reads by a core reset, of ID and of
WDATA_HI of partitions 0 to 7, stepping the fall through every ``pclk``
cycle of the transfer and six times through the cycle in which
``apb_pready`` is high (commit 788998b). Each read must end with PSLVERR
and zero data within two edges of the fall, three for a fall in the setup
phase, and ID must read back after the reset. On the RTL before 5037a2b
the run fails with 14 errors, the seven falls inside the ``apb_pready``
cycle for each register::

    ERROR at cycle 37335: core reset 1750 ps after edge 5 of a read of 80000 (apb_pready 1): PSLVERR 0, data 43545201, 1 edges after the fall, expected PSLVERR, data 0 within 2
    ERROR at cycle 46407: core reset 390 ps after edge 7 of a read of 7000c (apb_pready 1): PSLVERR 0, data c707b486, 1 edges after the fall, expected PSLVERR, data 0 within 2
    BENCH FAIL resets

With the change every run of the bench passes, in Verilator and, for the
``resets`` run, in the second simulator. The run grew from 34,818 to
51,842 core cycles.

Collar select timing
--------------------

The functional and memory test constraints hold the collar select by case
analysis, and the run that times its paths (specification, section 10.4)
read the placed partition with placement estimates and reported setup
alone. ``make collar-timing`` now reads the final partition, extracts it
with OpenROAD's extractor, reads the functional constraints after
extraction with propagated clocks, lifts the case analysis and times setup
over 4 cycles and hold over 3, at SS and at FF, each in a session of its
own. It fails on a negative slack and when no path reaches a macro pin,
and it is one of the own checks of ``make signoff`` (commit e508d4b).

It was seen to fail on two bad inputs on the partition of this run: with a
guard of one cycle setup fails at -344.9 ps, and with a false path to the
macros' pins no macro endpoint is left.

Layouts and sign-off
--------------------

``make`` built both levels in a fresh folder with 8 threads: the partition
at 0427b8e, from the same scripts and RTL as R62, and the top at f9ce826,
from synthesis. The partition's figures all equal those of R62, its routed
picture is byte-identical, and its recorded sign-off figures are unchanged.
The top's flow ended at +33.1 ps setup and +9.5 ps hold with 46,663 cells.

R64 was ``make signoff SIGNOFF_FLAGS=--record`` of 805c6a6 on those
layouts, which ``make`` found up to date. Both levels gave SIGNOFF PASS, and
every own check passed::

    SIGNOFF PASS ctr_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ctr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    collar: setup at SS, 1687 endpoints (1663 on macro pins), worst slack 1725.1 ps over 4 cycles
    collar: hold at FF, 1687 endpoints (1663 on macro pins), worst slack 33.3 ps over 3 cycles
    flat: PASS, 72 checks (stage final)

The partition's run took about 45 minutes and the top's about 73, most of
it in the DRC deck (4,335 s). The own checks took about 32 minutes.

=============================  ==================  ==================
Figure                         R62 (6af151e)       R64 (805c6a6)
=============================  ==================  ==================
Top sign-off setup / hold      +34.9 / +9.2 ps     +37.4 / +9.5 ps
Top flow setup / hold          +31.8 / +9.2 ps     +33.1 / +9.5 ps
Top standard cells             45,939              46,663
Top hold buffers               3,111               3,584
Top workload power             465.66 mW           465.51 mW
Top mean insertion, SS / FF    523.9 / 350.7 ps    521.4 / 349.1 ps
Controls' offset, SS / FF      -15.3 / -13.5 ps    -0.7 / -4.2 ps
Flat timing, least hold        +9.2 ps             +9.5 ps
Collar select, hold at FF      not run             +33.3 ps
=============================  ==================  ==================

The control registers have no clock group of their own, and came within
10 ps of the top's mean with the new placement alone, so their pending
row was dropped. The flow reads the top's worst setup path 4.3 ps below
sign-off, against 3.1 ps in R62, and that row stays. The bench's mutants
leave the same survivors at both levels (19 and 96 at the top, 90 and 99
at the partition).

R65 release run
---------------

R65 was ``make release`` of bfc1106, which adds R64's recorded figures and
the pending list without the closed clock class, on the same layouts. Both
levels passed the release bars, the recorded figures included::

    SIGNOFF PASS ctr_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ctr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
