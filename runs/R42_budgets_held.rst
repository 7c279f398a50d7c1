.. ===========================================================================
.. R42_budgets_held.rst
.. Partition budgets held in the top's repair; R42 to R48
.. ===========================================================================

R42 to R48 Partition Budgets Held in the Top's Repair
=====================================================

Cause
-----

The budget check of R39 failed on 20 rows and flat timing of R41 read the
update input ports at -27.8 ps of setup at SS. Reading the paths of R39, R40
and R41 in flat timing and in the top's own timing against the partition's
views gave three causes:

- The partitions were balanced 20 ps after the top's registers on average
  over SS and FF. The partition's own tree shrinks more between the corners
  (229.7 to 140.7 ps) than the top's path to it, so they came 24 to 44 ps
  late at SS and 8 to 18 ps at FF. Flat timing refers the top's port budgets
  to a partition register, which then stood about 70 ps after the top's own
  reference at SS.
- The top's repair sees a partition pin only through the partition's timing
  view, which carries what the partition's logic needs there, not its
  budget. Where the partition had time to spare, the top took more than its
  share (update inputs 412.6 ps of 345 ps at SS) or changed the pin earlier
  than its least arrival (2.2 ps against 25 ps at FF), while every path
  closed in flat timing.
- The routed hold trim followed a chain of hold buffers only through cells
  named BUF*. Since R41 hold repair also uses the HB delay cells, so each
  chain of them ended at its next cell and nothing came off. In the top's
  own timing of R41, the register of ``upd5_data[34]`` kept 46.6 ps of hold
  slack at FF behind four delay cells and 5.0 ps of setup at SS.

Fix
---

- The partitions are balanced to the top's registers (offset 0). On R40,
  built so, they stood 8.5 ps late at SS and 7.3 ps early at FF on average.
- The class budgets of specification 14.3 were derived again from R40: the
  top's side at SS and its earliest arrivals and needed hold times at FF,
  and the partition's side from the flat slack. Setup shares move to 58 %
  for the updates and the controls, 62 % for the ring inputs and 66 % for
  the ring outputs. Least arrivals fall to 5 to 20 ps, and the outputs'
  hold times rise to 15 to 32 ps (shift mode 8 to 10 ps lower), so that
  each level pads only its own side.
- The top's repair stages hold every partition input to its setup share at
  SS and least arrival at FF, and every partition output to its setup
  share, counted from the partition's clock pin and mean insertion
  (``flow/partition_budgets.tcl``). An output's hold time is left to the
  partition, since one input delay serves both corners and the fast
  corner's insertion would put the pin 89 ps early in the slow corner's hold
  check.
- The hold trim follows chains through delay cells.
- The partition's hold margin rises from 10 to 13 ps: its sign-off read
  +4.9 ps in R39 where its routed repair read +9.7 ps.

R42 (commit b4e9837)
--------------------

The partition was rebuilt from synthesis and the top's back end on it.
``make budget-table BUDGET_RUN=R42`` found every partition pin class within
its budget in every mode, for setup at SS and hold at FF. The least margins:

=========================  ======  ======  ==========  ======
Class                      Setup   Hold    Hold need/  Margin
                           margin  budget  earliest    (hold)
=========================  ======  ======  ==========  ======
Updates (in)               88.5    5.0     26.1        21.1
Ring in                    106.0   5.0     23.2        18.2
Reset and BIST controls    78.9    20.0    32.2        12.2
Colors (out)               161.0   25.0    19.1        5.9
Spill heads (out)          96.9    32.0    24.5        7.5
Ring out                   109.8   20.0    17.3        2.7
=========================  ======  ======  ==========  ======

Flat timing passed 70 of 72 checks: the update input ports read -0.6 ps of
setup at SS in the functional and memory test modes (-27.8 ps in R41), at
``upd6_data[36]``, whose register sat behind three HB3 delay cells for 40 ps
of hold that the port needs at FF against the budget's reference. With the
11 ps hold allowance the trim could not take one off.

The partition's sign-off run (``signoff run signoff/ctr_part.toml``, not a
``make signoff``) passed 27 checks at +13.3 ps of setup and +12.7 ps of hold.
It failed drc on one V0.M1.AUX.3 marker, again at an OR2x2 (``_41639_``, at
96.34, 27.95 um), and record, whose wire length moved 2.2 % from release
1.0's.

R43 (commit 5c90952, allowance alone)
-------------------------------------

The ports' hold allowance fell from 11 to 8 ps, the flat reference's lead at
FF measured on R42 (7.6 ps). The top's back end was rebuilt on the same
partition. Flat timing still read -0.6 ps at the same port: taking the last
HB3 off would have left the end 2.1 ps short of the trim's margin. The budget
table of R43 matched R42's within 1 ps.

R44 (commit 5c90952)
--------------------

Where the trim cannot take the next delay cell off a chain, it now puts the
next smaller delay cell in its place if the end keeps its margin. The
routed repair of R44 gave 248 delay cells a smaller one and took 347 buffers
off 495 ends. Flat timing passed 72 of 72, the update input ports at
+10.1 ps of setup at SS and +6.7 ps of hold at FF.

=========================  ===============  ===============  ===============
Figure                     R41 top,         R42              R44
                           R39 partition
=========================  ===============  ===============  ===============
Top standard cells         44,415           44,539           44,445
Top hold buffers           1,506            1,731            1,637 (R43)
Top cell area              7,363.8 um2      7,484.1 um2      7,477.2 um2
Top setup / hold (flow)    +18.3 / +9.3 ps  +16.0 / +9.2 ps  +16.1 / +9.2 ps
Partition cells            35,592           35,514           35,514
Partition hold buffers     312              627              627
Partition utilization      61.66 %          61.59 %          61.59 %
Flat timing                70 of 72         70 of 72         72 of 72
Input ports, flat setup    -27.8 ps         -0.6 ps          +10.1 ps
Budget rows outside        20 (R39)         0                not measured
=========================  ===============  ===============  ===============

The partition's hold buffers doubled, since the lower least arrivals move the
padding of the inputs from the top into the partition; they stay below
release 1.0's 1,144.

R45 (commits a3adf33 to b990c3d)
--------------------------------

OR2x2 was left out of synthesis, placement and repair at both levels, since
both V0.M1.AUX.3 markers of the partition's sign-off (R39, R42) stood on an
OR2x2, where the router's M1 patch on a pin widened the M1 over the cell's
own V0. The first partition so built (R45 trial) missed setup by 5.0 ps at
``spill_data[265]``, its outputs now padded to their hold times, and kept an
SRAM read path into ``c_syndrome`` at +4.6 ps. Held to its shares, the top
had taken only 330.9 ps at the spill heads and 345.6 ps at the ring outputs
in R42, so those shares fell to 58 % and 60 %, and the partition's routed
repair now runs wherever setup or hold is below 8 ps.

- Partition: 35,958 cells, 988 hold buffers, 61.76 %, +9.6/+13.1 ps in the
  flow. ``signoff run signoff/ctr_part.toml --only drc,slack,electrical,sdc``
  passed all four, drc with no V0.M1.AUX.3 marker, at +10.1 ps of setup and
  +12.0 ps of hold.
- Top: synthesized again without OR2x2, placed at +44.5 ps with ideal clocks
  (the pending row for -20.5 ps is closed), 44,365 cells with 1,557 hold
  buffers, +15.4/+9.2 ps in the flow.
- Flat timing 70 of 72: the update input ports -8.3 ps at SS at
  ``upd1_data[23]``, which kept two HB3 cells behind an HB2. The trim had
  stopped at the HB2, the smallest delay cell, with 28.9 ps of hold against
  its 11 ps, where the two HB3 cells could each have given back 7.7 ps.
- Budget check: three rows outside, the colors' hold at FF (the top's color
  registers needed 29.4 ps against 25 ps, 21.7 against 18 in shift mode).
  The new partition's tree is deeper, 262.6 ps at SS and 162.7 ps at FF
  against 235.7 and 143.3 in R42. Every other row kept a margin, the ring
  outputs' hold the least at +1.3 ps.

R46 (commit a9f4ef6)
--------------------

The trim now goes on along a chain past a buffer that it must keep, and the
colors' and ring outputs' hold times rose to 35 and 24 ps (shift mode 28 and
16 ps).

- Partition: 35,929 cells, 61.68 %, +8.6/+13.0 ps in the flow.
- Top: 44,523 cells, +19.1/+9.0 ps in the flow.
- ``make budget-check`` passed: every partition pin class within its budgets
  in every mode. The least margins are the spill heads' hold at FF (+1.3 ps
  functional, +1.8 ps shift) and the ring outputs' (+3.1 to +3.5 ps).
- Flat timing 70 of 72: ``upd3_data[1]`` at -3.3 ps of setup at SS, behind
  two HB4 cells. Its hold in flat timing at FF was 21.6 ps and in the top's
  own timing 27.2 ps; its setup in the top's own timing +9.9 ps, where flat
  timing's reference stood 13.2 ps later.

R47 (commit 2cb4f36)
--------------------

An end that misses setup keeps only the hold margin in the trim, without the
reserve. No end of the routed repair missed setup with the 15 ps allowance:
it read the port path about 9 ps better than the final extraction, and the
layout came out equal to R46's (the same 31 buffers taken off and 42 delay
cells made smaller).

R48
---

A trial on top of commit 2cb4f36, not committed: the ports' setup
allowance rose from 15 to 25 ps, flat timing's lead of
13.2 ps at SS and the routed repair's 9 ps of optimism on the port paths.
Only the routed repair and the finish stage were run again; the setting is
read by no other stage, so the clock tree and global route stages of R46
were kept (their databases were marked current by date).

The routed repair then ended at -9.2 ps of setup in its own view, and the
final layout read +15.8/+9.1 ps (44,541 cells). Flat timing still failed 2 of
72 checks, now at ``spill_tready`` into ``u_spill_final.fifo_head[32]``
(-5.9 ps at SS), with the update ports' hold at FF at +10.2 ps. The
allowance was set back to 15 ps, and R47 was built again at commit 2cb4f36
for the sign-off run (R49); its final DEF equals R46's.

What limits the input ports
---------------------------

The update and spill-ready port registers sit on branches of the top's tree
that are mostly wire, whose delay does not scale between the corners. They
are clocked about 26 ps before the top's mean at SS and 40 ps after it at FF
(R45), and flat timing's reference, a partition register, 13 ps later still
at SS and 6 to 8 ps earlier at FF. A port path must therefore carry about
40 ps of delay cells at FF for hold, which cost about three times that at
SS, against the port's 280 ps budget. Three attempts on the trim and the
allowances (R43, R45 to R48) moved the worst port between -8.3 and +10.1 ps;
R44 passed 72 of 72. A lasting cure is in the top's tree: leaves of the port
registers driven through buffers rather than long wires, so that they scale
with the rest.
