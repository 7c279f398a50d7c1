.. ===========================================================================
.. R30_correlation.rst
.. Clean sign-off of c56214c, its misses, and the flow trials that fixed them
.. ===========================================================================

R30 Sign-off Correlation
========================

``make -k signoff SIGNOFF_FLAGS=--record CPUS=0-7 THREADS=8`` ran on a fresh
clone of c56214c. Its layouts came out equal to those of R29 at every stage
that was compared (the stage logs of the top's clock tree and routing, and
the routed figures: +18.1 ps setup, +7.1 ps hold, 56,660 cells).

Result
------

The partition passed its whole sign-off run. The top did not::

    SIGNOFF PASS ctr_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    FAIL  slack        63 of 66 items passed, 340 s
            fail hold/func/FF: -0.004202 ns (at least 0), u_part6/ring_out_data[3] to ring_part_in[7][3]$_DFFE_PP_/D; 1 of 12041 endpoints miss
            fail hold/shift/FF: (the same path)
            fail hold/bist/FF: (the same path)
    OPEN  drc          3 of 4 items passed, 2569 s
            fail rule/V0.M1.AUX.3: 2 ... at (436.67, 202.63) in ctr_top, (393.42, 252.86) in ctr_top
            note: the deck ran on 541 of the die's 2701 windows; --seed draws others
    SIGNOFF FAIL ctr_top (not signed off): 27 passed; failed: slack; open: drc

The top's electrical check passed (the scan enable tree included), as did
its SDC check with the arrival of ``scan_in`` in the functional modes. The
sign-off run read setup at +1.9 ps, where the flow had read +18.1 ps. Of the
project's own checks, those up to flat timing ran; flat timing passed 70 of
72 checks, with ``spill_tready`` to ``u_spill_final.fifo_head[8]`` at -3.1 ps
as in R29. The run was then stopped, so the duty-bound run and the memory
tests on the netlists did not run in it.

Causes
------

Extraction. The flow extracted its routed layouts with the timer's own
extractor, and the sign-off run with OpenROAD's. On the same layout, with
the sign-off run's parasitics read into the flow's session, the capture clock
of ``ring_part_in[7][3]`` arrived at 405.7 ps at FF instead of 384.6 ps, and
the path's hold slack fell from +8.1 ps to -11.3 ps. The long clock wires of
the top's register tree took most of the difference (``clkbuf_4_1_0``: 45.8
against 38.0 ps). Extraction with OpenROAD's extractor from the routed DEF,
with the platform's via resistances, wrote a file equal to the sign-off
run's, in 27 s for the top.

Flat port reference. The port budgets are placed against the register whose
clock arrival is nearest the mean. In the top's own timing that is a top
register; in flat timing, which sees the 65,608 partition registers as well,
it is a partition register. At SS the flat mean was 552.3 ps against the
top's 546.3 ps, but the chosen register's late arrival was 596.1 ps against
574.9 ps, since the partition's clock paths spread further between their
early and late arrivals (508.6 to 596.1 ps). The top's input port paths
therefore lost 21.2 ps of setup in flat timing. At FF in shift mode the flat
reference's early arrival stood 8.8 ps before the top's.

V0.M1.AUX.3. Both markers lie on short M1 wires that the router drew beside
cell pins (net ``_05166_``: two M1 segments 36 nm apart over one pin), which
widen the metal round the pin's V0 on both sides. The top had 15,101 routed
M1 segments.

Trials
------

The trials ran the top's stages in scratch clones on CPUs 8 to 14 with 8
threads, on the partition of the same commit, followed by flat timing.

=====  =============================================  ===============================================
Trial  Change                                         Result
=====  =============================================  ===============================================
a      Input ports timed 25 ps later in every         Flat ports setup +16.2 ps, but shift hold at FF
       repair stage; ``scan_en`` released in shift    -3.5 ps; 62,844 cells, of which 6,442 hold
       mode for the whole stage                       buffers came from the scan flops' data checks,
                                                      which stand in shift mode once ``scan_en`` is
                                                      free
b      And inputs 12 ps earlier for hold              Hold -61.4 ps left at the finish; the repair
                                                      could not add delay against the setup
                                                      allowance on the ``spill_tready`` paths
c      ``scan_en`` released only around the           The global route stage's setup repair was taken
       electrical repair and reports; allowances      back (its hold steps put buffers on port paths
       15 ps and 8 ps in every repair stage; ECO on   and setup fell to -57 ps); stopped
       OpenROAD's extraction
d      Hold allowance in the routed repair only       The same take-back; stopped
e      Both allowances in the routed repair only, on  Finish +8.4 ps setup, +6.6 ps hold; flat 69 of
       the global route of R30                        72: ports setup -1.5 ps, shift hold at FF
                                                      -0.1 ps
f      OpenROAD's extraction for both levels' views   Global route with no overflow, 0 router
       and clock reports too; the top's signals from  violations; finish -1.1 ps setup, +5.0 ps hold,
       M2                                             65,318 cells; flat 70 of 72, the top class at
                                                      -1.1 ps on the same path; ports +21.0 ps setup,
                                                      +0.1 ps hold
g      Allowances 8 ps and 11 ps; one more repair     Finish +5.1 ps setup, +9.1 ps hold; flat 72 of
       round after the hold trim                      72 (ports +10.0 ps setup, +1.3 ps hold at FF
                                                      in shift mode)
=====  =============================================  ===============================================

Trial g is the flow of commit 7e2dad6. The release of ``scan_en`` around the
electrical repair was seen to work on the R30 layout: the worst slew at a
scan flop's SE pin read 59.3 ps with ``scan_en`` held, 252.6 ps released
(under the 256 ps that the repair's 20 % margin leaves of the 320 ps limit),
and 59.3 ps once held again.

The fixes are in 67ccec0 and 7e2dad6: OpenROAD's extractor for the top's
routed stages, the final reports, both levels' timing views and clock reports
and flat timing; the input ports' allowances of 8 ps (setup) and 11 ps (hold)
in the routed repair only; ``scan_en`` released in shift mode around each
electrical repair and report; the top's signals from M2 to M7; and a closing
repair round after the hold trim. The partition's own stages keep the
timer's extraction, and its sign-off result is unchanged.
