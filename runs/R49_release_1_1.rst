.. ===========================================================================
.. R49_release_1_1.rst
.. Sign-off and release of release 1.1; R49 to R51
.. ===========================================================================

R49 to R51 Release 1.1
======================

R49: make signoff of 7c13ac6
----------------------------

``make signoff SIGNOFF_FLAGS=--record CPUS=0-14 THREADS=14`` ran on the
layouts of R46 as built again at commit 2cb4f36 (R47), whose final DEF
equals R46's; 7c13ac6 adds only run records to 2cb4f36. It took about an
hour for both levels. Nothing was built again (``make -n signoff-levels``
listed no layout or synthesis step).

- Partition: SIGNOFF PASS, 28 checks, setup +4.6 ps and hold +9.6 ps,
  workload power 53.454 mW, drc with no marker in its sampled windows.
- Top: SIGNOFF PASS, 29 checks, setup +13.6 ps and hold +9.2 ps, workload
  power 459.76 mW, IR drop 1.64 %, 0 DRC violations.

Own checks of the same run:

==================  =======================================================
Check               Result
==================  =======================================================
check-floorplan     passed: utilization 61.68 %, channels 11.56 and
                    11.93 um, 12 partition and 206 top chains (longest 682
                    and 849 flops)
check-stage         12 of 12 passed (placed top +44.5 ps with ideal clocks)
clock-report        written; partition insertion 262.6 ps at SS and
                    163.6 ps at FF, partitions -4.7 to +16.6 ps from the
                    top's mean at SS and -17.2 to -2.0 ps at FF
vt-share            partition 8.05 %, top 10.56 % SLVT
cell-report         partition 35,929 cells with 974 hold buffers; top
                    44,523 cells with 1,588 hold buffers, 7,463.3 um2
scan-flush          passed, every chain of both netlists
reset-x-check       passed
flat-timing         FAIL, 70 of 72: the update input ports -3.3 ps at SS
                    in the functional and memory test modes
                    (``upd3_data[1]``)
budget-check        passed: every partition pin class within its budgets
                    in every mode
duty-bound          passed (BENCH PASS, 613 us simulated)
bist-gate (6 runs)  passed: 4,051 cycles each; 192 of 192 macros pass
                    clean from unknown and from two random start states,
                    and the planted stuck bits (88 macros), transition,
                    coupling and decoder faults (6 macros each) are
                    reported exactly
==================  =======================================================

``make signoff`` took 75 min and ended with ``own checks failed:
flat-timing``; every other own check passed.

The partition's +4.6 ps of setup is at ``ring_in_data[4]`` into
``u_ring.in_data[4]``, through five hold buffers that its least arrival of
5 ps (and -5 ps in shift mode) calls for; the partition's flow had read
+8.6 ps. Release 1.1 asks +5 ps of each level, so the figure is listed in
``signoff/pending``.

R50: make release of 9b942a2
----------------------------

9b942a2 adds to 7c13ac6 only the figures that R49 recorded in
``runs/signoff.csv``. ``make release CPUS=0-14 THREADS=12`` ran the sign-off
command with the release bars at both levels on the same build, in 56 min::

    SIGNOFF PASS ctr_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ctr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both record checks passed against the figures of R49 (18 of 18 items at the
top), and the figures equal R49's: partition +4.6/+9.6 ps and 53.454 mW, top
+13.6/+9.2 ps and 459.76 mW.

R51: partition trial for the ring inputs
----------------------------------------

A trial in a checkout of its own (not committed) built the partition from
synthesis with the update and ring inputs' least arrivals raised from 5 to
8 ps (from -5 to 0 ps in shift mode) and the ring inputs' share lowered from
62 % to 60 %, which R46's top keeps with a margin of about 100 ps at SS and
15 ps at FF. The partition's flow read +9.7/+8.7 ps, and
``signoff run signoff/ctr_part.toml --only slack`` passed at +8.3 ps of
setup and +10.2 ps of hold (35,719 cells, 61.72 %).

The top was then built on it in the same checkout (44,672 cells, +20.9/+8.9
ps in the flow). Flat timing failed 2 of 72 checks, the update input ports
at -12.5 ps, and the budget check 6 rows: the top's first spill stage and
ring registers now needed the spill heads held for 33.8 ps (budget 32) and
the ring outputs for 30.6 ps (budget 24), 1.8 and 6.6 ps beyond their hold
times. The top's repair does not hold an output's hold time (one input
delay serves both corners; Fix in the record of R42 to R48), so the top's need moves by
several ps from build to build with its capture registers' clocks. R51 was
therefore not taken. Closing both rows needs the top's repair to hold the
output hold times at the fast corner alone, for instance with a scene of
its own for the fast corner's budgets, and the port registers' leaves
driven through buffers rather than long wires.

CI dry run
----------

A fresh clone of commit 7cea0b0 ran ``env -u HOME CI=true .ci/run`` into an
empty build folder and passed 13 of 13 steps in 31:29, the flow step taking
27:33. Its final DEFs of both levels are byte-identical to those that R49
and R50 signed off.

Report excerpts (R50)
---------------------

From the release run's log, both levels::

    ctr_part  PASS  slack   54 of 54 items    PASS  drc  3 of 3 items
              PASS  ir       2 of 2 items     PASS  record  17 of 17 items
              figures: setup_slack_ns=0.004628 hold_slack_ns=0.009577 power_mw=53.454
    ctr_top   PASS  slack   66 of 66 items    PASS  drc  3 of 3 items (541 of 2,701 windows)
              PASS  ir       2 of 2 items     PASS  record  18 of 18 items
              figures: setup_slack_ns=0.013595 hold_slack_ns=0.009165 power_mw=459.76

The partition's worst setup path, from its functional report at SS::

    Startpoint: ring_in_data[4] (input port clocked by core_clk)
    Endpoint: u_ring.in_data[4]$_DFF_P_
      input3898 (BUFx3), hold7727 to hold7730 (BUFx2), hold8498 (BUFx4)
                                            0.0046   slack (MET)

Flat timing of R49 (``make flat-timing``)::

    flat: ports         func   SS     setup      -3.3 ps  FAIL
    flat: ports         bist   SS     setup      -3.3 ps  FAIL
    flat: FAIL, 2 of 72 checks fail (stage final)
