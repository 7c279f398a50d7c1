.. ===========================================================================
.. R27_bist_gate.rst
.. BIST of the routed top with its routed partitions
.. ===========================================================================

R27 BIST of both routed levels
==============================

The sign-off command's gate simulation runs the bench's BIST runs on one
level's netlist at a time. The partition's configuration places its final
netlist eight times under the RTL top, and the top's configuration takes
the top's final netlist with RTL partitions, so no run had yet tested the
macros through both routed levels together. ``make bist-gate`` and ``make
bist-gate-stuck`` (commits 8f011d0 and 880ca3d) now do so. They simulate the
routed top netlist with the eight instances of the routed partition netlist,
the kit's cell models and the macro models, from an unknown start state and
without delays. The testbench resets the design, waits for every
initialization pass, raises ``bist_req``, counts the cycles to ``bist_ack``
and then reads all 192 BIST_RESULT registers over APB.

The runs took the final netlists of R24. The stuck run plants the bench's
faults: bit 5 stuck at 1 in every macro whose path holds ``[2]`` and stuck
at 0 where it holds ``g_macro[3]``. Two further runs were made on bad
inputs to see the check fail: a copy of the partition netlist with data
input bit 0 of the profile macro tied high, and the stuck run's expected
faults without the stuck bit, so that the models plant nothing and BIST
reports every macro as passing.

The results are listed below. Each run compiles and simulates in about
13 s on two cores.

===============================  ======  ====  ===============================  =======
Run                              Cycles  Pass  Fail                             Verdict
===============================  ======  ====  ===============================  =======
bist-gate                        4,051   192   none                             PASS
bist-gate-stuck                  4,051   104   88, every one planted            PASS
Profile data bit 0 tied high     4,051   184   macro 18 of each partition,      FAIL
                                               none planted
Faults expected, none planted    4,051   192   none, 88 expected                FAIL
===============================  ======  ====  ===============================  =======

The cycle count is the one that the RTL bench holds the design to, and
BIST_CYCLES reads 4,046, 5 cycles less, as the specification's section 10.3
gives. In the stuck run every partition reported macros 2, 3, 6, 7, 8 to
11, 14, 15 and 21, each with BIST_RESULT c0000000. The lines below are from
the two passing runs and from the bad netlist.

::

    bist_gate: bist_req seen at edge 2171, bist_ack raised at edge 6222: 4051 cycles, BIST_CYCLES 4046
    BIST GATE PASS: 4051 cycles, 192 of 192 macros pass, 0 planted faults reported

    bist_gate: stuck bit 5 expected in 88 macros (stuck at 1 '[2]', stuck at 0 'g_macro[3]')
    bist_gate: partition 5 macro  2  BIST_RESULT c0000000  fail  planted  counter lane 0 macro 2
    bist_gate: partition 5 macro 20  BIST_RESULT 80000000  pass  -        region table lane 1
    bist_gate: partition 5 macro 21  BIST_RESULT c0000000  fail  planted  region table lane 2
    BIST GATE PASS: 4051 cycles, 104 of 192 macros pass, 88 planted faults reported

    bist_gate: ERROR partition 0 macro 18: failure reported, none planted
    BIST GATE FAIL: 8 errors

Both runs are among the checks of ``make signoff``. They are functional
only: the cells have no delays, the macro models have no timing, and the
at-speed margin of the memory test mode rests on the timing checks. Only
stuck bits were planted, so coupling and address faults remain untested at
this level, and the run starts from unknown state alone, not from random
ones.
