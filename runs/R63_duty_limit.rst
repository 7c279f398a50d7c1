.. ===========================================================================
.. R63_duty_limit.rst
.. Duty run on both sides of its first failing stall
.. ===========================================================================

R63 Duty run at 117,700 and 117,800 stall cycles
=================================================

The duty run of the bench (``make duty-bound``) holds the spill stream to a
stall of 110,592 cycles in every window of 131,072, the bound of the
specification, section 7.6, while the host posts read-and-clears to the lane
under test. The integration datasheet, section 10.2, states where the run
first loses a count. R63 ran it twice more, in Verilator at commit 5037a2b,
with the stall raised by ``+duty_stall``, one run each on CPUs 12 to 14
beside a layout run.

=============  ============  ===============  ===========================================
Stall cycles   Result        Hot counter      Host read-and-clears
=============  ============  ===============  ===========================================
117,700        BENCH PASS    cleared at       169 posted, 18 refused, at most 88 in a
                             1,015,137        window
                             packets, 33,438
                             below the wrap
117,800        BENCH FAIL    no threshold     166 posted, 18 refused, at most 87 in a
               (2 errors)    record within    window
                             294,912 cycles
=============  ============  ===============  ===========================================

The failing run ends with these lines::

    ERROR model: pipe 0 lane 0 index 5: host copy 14366 packets 940427234 bytes, count 1062942 packets 69659903970 bytes
    ERROR at cycle 867268: duty: hot counter 5 has 0 threshold records
    BENCH FAIL duty

Both runs took about 183 s of simulation. The count is thus first lost
between 117,700 and 117,800 stall cycles a window, 7,108 to 7,208 cycles
above the bound, which ``make duty-over`` (117,800) relies on. The step
between the two was not narrowed further.
