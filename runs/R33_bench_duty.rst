.. ===========================================================================
.. R33_bench_duty.rst
.. Bench stimulus in both simulators and the duty run
.. ===========================================================================

R33 Bench stimulus and the duty run
===================================

1. Random draws
---------------

Eight places of the testbench drew two or more random values inside one
expression or one call's argument list (``make_update`` of the hazards,
relocation and profile runs, ``bucket_word`` of the workload, and the
reset checks' region and counter picks). The language leaves the order of
evaluation of arguments open, so the two simulators drew different
stimulus. Only the relocation run showed it in its cycle count, and every
run passed in both. Each draw now stands in a statement of its own, in the
order in which the arguments are written (commit 9a3d809). The bench set
was then run in both simulators with the same plusargs, and the FIGURE
lines and closing counts were compared run by run with the tools' agreement
target (c563de8).

The closing counts of the relocation run are compared below. Every other
run printed the same figures and counts before and after.

==================  ==================================  ==================================
Simulator           Before (86cfa2d)                    After (c563de8)
==================  ==================================  ==================================
Verilator           19,566 cycles, 149 APB transfers    18,074 cycles, 138 APB transfers
Second simulator    18,074 cycles, 138 APB transfers    18,074 cycles, 138 APB transfers
==================  ==================================  ==================================

After the change all ten runs agree, and the full logs differ only in
lines that do not come from the stimulus: the macro models' names for
their own blocks in the stuck-bit run, and the last digit of one
``$realtime`` print in the resets run. The fork in the resets run that
asserts both resets draws in two processes, but on core and pclk edges
that never coincide for its seed. The ten Verilator runs took 48.3 s
together, one after another, while another run used the machine's other
cores. Only the relocation run changed length, and it is 1,492 cycles
shorter.

2. Duty run
-----------

The duty run held the host at exactly 110,592 stall cycles a window, but
lanes 1 to 3 of pipe 0 carried only their own hot counters, so lane 0 could
take all of pipe 0's merge share. The run then first failed at 128,000
stall cycles. It now reproduces the specification's worst case (sections
7.3 and 7.6), in which every merge source is busy (commit 79e5667):

* Pipe 0's updates keep one flow, so lane 0 has one counter at 15 updates in
  16 cycles with 65,535 bytes, while tenant, port and class turn over so that
  lanes 1 to 3 of pipe 0 spread the same updates over all 512 counters and
  drain them.
* Pipes 1 to 7 carry random traffic of all 64 tenants, whose regions cover
  every counter of every lane, with an idle every other cycle, and drain.
* Pipes 0 to 5 start their drains in the stall in which the hot counter
  passes threshold, so that a lap of 512 records lasts as long as lane 0
  waits. Pipes 6 and 7, alone in columns C3 and C4, end a lap twice a window
  and are written DRAIN in turn, within 260 cycles of each lap's end.
* The hot counter is raw-written one window of updates below threshold, so
  the run no longer counts it up from zero.

The run measures lane 0's share while its hot counter waits, and fails when
the lane sends more than one beat in 39.5. At the bound it printed::

    duty: sweep waits at counter 12, 505 due counters ahead of hot counter 5
    duty: hot counter record out 112993 cycles after threshold, of the 279620 before it wraps
    duty: pipe 0 lane 0 sent 512 of 20401 beats meanwhile, one in 39.85
    duty: hot counter cleared at 892152 packets, 156423 below the wrap
    test duty seed 11: 888800 core cycles, 6522 APB transfers, 97557 spill beats, 0 errors
    BENCH PASS

Both simulators printed the same lines. The stall count was then bisected
with ``+duty_stall`` in the second simulator, and the two values at the
edge were repeated in Verilator with the same outcome.

========  ======================================================  =======
Stall     Outcome                                                 Verdict
========  ======================================================  =======
110,592   hot counter spilled in the first ready period           PASS
120,250   spilled in the second ready period                      PASS
120,970   lane 0 passed 504 records of 20,204 beats; exact        PASS
120,971   lane 0 passed 503 records of 20,202 beats; wrapped      FAIL
121,072   500 records of 20,000 beats; wrapped (duty-over)        FAIL
128,000   wrapped                                                 FAIL
========  ======================================================  =======

The hot counter passes threshold 18,000 cycles into a stall, so two ready
periods of 131,072 - S cycles each fall between its threshold and its wrap
279,620 cycles later. The sweep reaches it once the 505 due counters ahead
of it have left the lane's queue, which needs about 505 x 40 = 20,200 beats.
That gives S at most 131,072 - 10,100 = 120,972, against the 120,971 measured,
and 10,379 stall cycles a window above the bound.

The derivation of the specification, section 7.6, keeps that margin on
purpose. It gives the lane's 512 sweep records the first window and keeps
the second window for the host's own records, up to 389 read-and-clears,
queue places and an uncorrectable record, which this run does not post. It
also counts a full lap of sweep time apart from the windows, and rounds W
down to a power of two (2W + 16,384 = 278,528 of 279,620 cycles). The run
at the bound uses 20,401 of the 40,960 beats that two windows guarantee.
``make duty-over`` now runs at 121,072 stall cycles (10,000 ready cycles a
window), where two ready periods pass 500 of the lane's records, fewer than
the 505 due counters ahead of the hot one. It failed as it must::

    ERROR model: pipe 0 lane 0 index 5: host copy 14366 packets 940427234 bytes, count 1062942 packets 69659903970 bytes
    BENCH FAIL duty

The run figures are compared below.

===============================  ======================  ======================
Figure                           Before (86cfa2d)        After (79e5667)
===============================  ======================  ======================
Lane 0 share while waiting       up to 1 in 10           1 in 39.85
Due counters ahead of the hot    501                     505
First failing stall              128,000 (upper bound)   120,971
duty-over stall                  128,000                 121,072
Run length                       1,350,408 cycles        888,800 cycles
Verilator time                   about 135 s (est.)      89.5 s
===============================  ======================  ======================

The old run's share was not measured. Its time is estimated from its length
at the speed of the new run, 6.9 us of simulated time a second.

3. Sign-off function checks
---------------------------

The sign-off command's function checks ran on commit c563de8 for the
partition (``--only design,bench,coverage,mutants``, four threads)::

    PASS  bench        13 of 13 items passed, 294 s
    PASS  coverage     3 of 3 items passed, 312 s
    PASS  mutants      2 of 2 items passed, 589 s
            note: survivor 90 (control): rtl/ctr_part.sv:562: '!bist_mode_q && !bist_start_q' stuck at 0, in the logic of sequence_active
            note: survivor 99 (control): rtl/ctr_meter_lane.sv:791: 'c_op != OP_NONE' stuck at 0, in the logic of u_meter.busy

The bench caught 30 of 30 mutants of the whole draw and 18 of 20 in control
logic. The partition's earlier figures were not recorded, so the two
survivors were planted in a build of the same mutated RTL with the
testbench of 86cfa2d. All ten runs passed with either of them, as they do
now, while a caught mutant (0) failed the profile run of that build, so
neither is a regression. In the check's own build the ten runs took 38.7 s
together.

The same checks of the top ran on commit ec7055e::

    PASS  bench        15 of 15 items passed, 255 s
    PASS  coverage     3 of 3 items passed, 270 s
    PASS  mutants      2 of 2 items passed, 1338 s
            note: survivor 19 (all): rtl/ctr_spill_column.sv:107: ... head_valid stuck at 0 in '|head_valid', ...
            note: survivor 96 (control): rtl/ctr_part_registers.sv:455: '!maint_enable' stuck at 1, ...

The top's bench caught 29 of 30 mutants of the whole draw and 19 of 20 in
control logic. The survivors are 19 and 96, which R26 proved equal to the
design, and the mutants that R25 and R26 gave tests (15, 33, 94 and 97) are
still caught, as in R26 (R24: 27 of 30 and 17 of 20). The top's ten runs
took 47.6 s together in the check's build, while a build of the old testbench ran beside
it for part of the time.

4. Open
-------

The duty run posts no read-and-clears, so the second part of the host's
duty is not exercised, and one stall cycle over the bound still passes.
This stays in ``signoff/pending`` as ``bench.duty_share``.

A trial on top of ec7055e let the host post read-and-clears to the lane
under test during the duty run, under a plusarg, and was run in the
simulator only. Each read-and-clear costs an APB transfer of about 136 core
cycles, and the drain rewrites that keep the other merge sources busy share
the same bus, so the host posted only 49 a window of the 128 it asked for.
The lane under test then drew one beat in 37.69, more than its 1/40 share,
and the run failed its own share check at the bound, with every count exact
and no overflow. The trial also moved every APB transfer into one process
and was not run in Verilator or through the bench set, so it was not
taken into the testbench.
