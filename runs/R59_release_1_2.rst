.. ===========================================================================
.. R59_release_1_2.rst
.. Sign-off and release runs of release 1.2
.. ===========================================================================

R59 to R61 Release 1.2
======================

R59 failed
----------

R59 was ``make signoff SIGNOFF_FLAGS=--record`` of a707152 on layouts that
``make`` had built at 61f6f6f in a fresh folder with 12 threads. Its final
DEFs of both levels are byte-identical to those of R57's partition and
R58's top. The partition's sign-off failed two checks, and the run was
stopped after the partition to rebuild:

::

    FAIL  sdc          29 of 32 items passed, 919 s
            fail input_delay/func: ring_in_addr[0], ... [0.008, 0.4278] ns against the mean clock arrival at SS (min at most 0.005, max at least 0.427); upd_data[0], ... [0.008, 0.4002] ns ...
            fail input_delay/shift: ring_in_addr[0], ... [0, 4.5] ns against the mean clock arrival at SS (min at most -0.005, max at least 4.5)
    FAIL  drc          3 of 4 items passed, 992 s
            fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (46.09, 125.69) in ctr_part

The sign-off limits bound the update and ring inputs' least arrival to at
most 5 ps (-5 ps in shift mode), so the 8 ps (0 ps) of R51 and R57 cannot
stand; the trial R51 had run the slack check alone. Commit 1fe3585 sets
them back, and the specification (14.3) says why. The DRC marker lay on the
M1 pin of an XOR2x2 (``_43655_``), one of 519 in the partition; the
partition rebuilt at 1fe3585 has none in the deck's windows.

R60 failed at the top
---------------------

Both levels were rebuilt at 1fe3585 by ``make`` in a fresh folder with 14
threads, and R60 was ``make signoff SIGNOFF_FLAGS=--record`` of a9ca8e8,
which adds only a pending row. The partition gave SIGNOFF PASS with 28
checks. The top failed its electrical check:

::

    FAIL  electrical   16 of 19 items passed, 212 s
            fail slew/func/SS: 4 pins over; worst rebuffer15956/A 0.3714 ns (at most 0.32), rebuffer15952/A 0.3703 ns (at most 0.32)

The net is ``test_mode`` on its way to the partitions, behind a chain of
INVx1 repair buffers. Every mode holds ``test_mode`` by case analysis, so
the flow's electrical repair and report saw no slew on it, the trap that
R28 met on ``scan_en``. Commit 12203d2 releases ``test_mode`` in shift
mode for the electrical repair and reports, as ``scan_en`` is, and the top
was built again from its clock tree stage (R62).

R61 and R62
-----------

R61 was the top built again at 12203d2 from its clock tree stage, on the
partition of R60 (copied, byte-identical). Its flow's electrical report is
empty, and its final figures are +31.8 ps setup and +9.2 ps hold, 45,939
cells. R62 was ``make signoff SIGNOFF_FLAGS=--record`` of 6af151e on
those layouts, which ``make`` found up to date.

::

    SIGNOFF PASS ctr_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... power_mw=53.447 period_ns=0.69 setup_slack_ns=0.014857 hold_slack_ns=0.012528 ...
    SIGNOFF PASS ctr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... cell_area_um2=7564.7 ... power_mw=465.66 period_ns=0.69 setup_slack_ns=0.034878 hold_slack_ns=0.009196 ...
    PASS  electrical   19 of 19 items passed, 201 s
    PASS  drc          3 of 3 items passed, 3091 s
    flat: PASS, 72 checks (stage final)

The table gives the flow's final figures beside sign-off's for the worst
setup and hold path of each level (R52 gives the method and ten paths
each on the layouts of release 1.1).

==========  ======  ==================  ==================  ==========
Level       Check   Flow (final stage)  Sign-off            Difference
==========  ======  ==================  ==================  ==========
Partition   setup   +13.3 ps            +14.9 ps            1.6 ps
Partition   hold    +13.0 ps            +12.5 ps            0.5 ps
Top         setup   +31.8 ps            +34.9 ps            3.1 ps
Top         hold    +9.2 ps             +9.2 ps             +9.2 psDIFF
==========  ======  ==================  ==================  ==========

Not run
-------

``make release`` of the figures' commit 6223db2 (the release bars with the
recorded figures) was not run: R62's two sign-off runs took 94 minutes,
and a release run did not fit in the time that was left. The top's
control registers stand 15.3 and 13.5 ps before the top's mean at SS and
FF, outside the 10 ps asked, and the top's flow reads its worst setup
path 3.1 ps below sign-off; both are listed as pending.
