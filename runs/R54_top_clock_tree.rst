.. ===========================================================================
.. R54_top_clock_tree.rst
.. Designed top clock tree, trials R54 to R58
.. ===========================================================================

R54 to R58 Designed Top Clock Tree
==================================

Release 1.1 built the top's core tree with the stock builder, run once over
the die from a register root and eight partition roots beside the clock
multiplexer. Its registers sat 10 levels below the register root, 564 ps
after ``core_clk`` at SS, and the partitions were brought up to them with
5 to 9 pads of 20 ps at each clock pin (R49). The placement estimate of the
tree stage had put the farthest partition 80 ps late, so the register root
took 100 ps of pads there, and the routed stages then padded every
partition pin to follow. The new tree (specification 12.5) gives each
partition a repeated trunk line to a tap beside its clock pin, and the tap
drives the pin and the roots of the partition's register groups. R54 to
R56 were built on the partition of release 1.1: R54 and R55 ran the tree
scripts on 56c8efd before they were committed in f99fbef, and R56 ran
508d7b0 with an uncommitted wide-wire rule. R57 and R58 were built on the
partition of R53 with the least arrivals of 8 ps.

Trials
------

- R54 (60 um pitch). The first build balanced each branch to the latest
  branch as it stood, so every round raised the target by the last pad's
  overshoot (target 650 to 663 ps averaged over SS and FF). The target is
  now the latest arrival any side reaches with its pads taken off. The
  multiplexer drove the eight lines' first repeaters 55 um away and came
  out at 133.8 ps with 181 ps of slew; each line now starts beside a trunk
  root buffer. The routed line took 0.51 ps/um at SS, and the routed trim
  stopped on a net that an earlier pad removal had destroyed.
- R55 (100 um pitch). The longest line's tap came at 275.5 ps at SS
  routed. The new fast-corner twins of each mode set the outputs' hold
  times with the wrong sign, 64 ps too strict, and the routed repair drew
  11,816 hold buffers; the run was stopped.
- R56 (wide trunk wires, not committed). M5 at 0.12 um and M6 and M7 at
  0.16 um put the longest line's tap at 275.9 ps, no gain, and were
  dropped. The top came to 49,075 cells, a mean insertion of 565.1 ps at
  SS on the old partition, a port register spread of 30.3 ps, and an APB
  tree 75 ps early, since only the tree stage balanced it.
- R57 (partition of R53, commit 4517ee1 less the budget ease). 47,774
  cells: the routed repair drew 3,018 hold buffers for the outputs' hold
  times, because a budget counted from the partition's clock pin takes the
  early derate over the whole clock path, about 20 ps that flat timing
  takes back up to the tap. The north pipes' port groups, fed from their
  partitions' taps 190 um away, were the latest branch at the tree stage.
  The APB bridge registers stood 12 ps early at both corners.
- R58 (commit d0cf11d). Port groups at the nearest tap, a bridge group,
  the budget ease, the APB tree balanced again on the routed layout.

Results
-------

The figures below come from the final stage's clock report, cell count
and figures at SS, with FF in parentheses, and from ``make flat-timing``
and ``make budget-check`` on the layouts of R58.

===============================  ==================  ==================  ==================
Figure                           R49 (release 1.1)   R57                 R58
===============================  ==================  ==================  ==================
Top mean insertion               563.9 (378.5) ps    556.3 (372.0) ps    514.9 (344.7) ps
Top register skew                44.3 (35.1) ps      45.2 ps             32.4 (33.2) ps
Port register spread             27.5 ps             23.4 ps             20.7 ps
Update ports from the mean       +11.6 (+10.8) ps    +0.5 (+1.8) ps      -7.8 (-9.1) ps
Color ports from the mean        +12.8 (+11.4) ps    +0.5 (+1.8) ps      -7.7 (-9.0) ps
Spill stages from the mean       -0.6 (-0.6) ps      +0.2 (+0.3) ps      +0.7 (+0.9) ps
Ring from the mean               +1.4 (+1.9) ps      -0.8 (-0.5) ps      -2.6 (-2.3) ps
APB bridge from the mean         +4.4 (+7.8) ps      -11.8 (-12.9) ps    -8.6 (-7.9) ps
Controls from the mean           -1.6 (-2.8) ps      -3.4 (-8.8) ps      -2.6 (-7.5) ps
Partitions from the mean         +7.7 (-8.1) ps      +8.0 (-5.3) ps      +7.3 (-6.0) ps
Top cells                        44,523              47,774              45,952
Top hold buffers                 1,588               4,761               3,146
Top clock buffers (clkbuf)       344                 695                 674
Flat timing                      70 of 72            not run             72 of 72
Budget check                     pass (+1.3 ps)      not run             pass (+9.3 ps)
===============================  ==================  ==================  ==================

Flat timing's input ports now pass setup at SS by 19.6 ps, against -3.3 ps
in R49. The least budget margin is the updates' hold at FF, 9.3 ps; the
top's side of the update, ring and spill credit inputs changes them 17.3,
20.9 and 23.1 ps after the partition's mean edge at FF at the earliest.

::

    flat: ports         func   SS     setup      19.6 ps  PASS
    flat: top           func   FF     hold        9.4 ps  PASS
    flat: PASS, 72 checks (stage final)
    budget: PASS, every timed class of partition pins within its setup budget at SS and hold budget at FF

Not checked here
----------------

The hold buffers rose from 1,588 to 3,146, within the 4,000 allowed: 1,322
come from the tree stage's repair on estimated clocks and 1,707 from the
routed repair, which holds the outputs' hold times with the repair's own
margin on top of the budget's. Trunk lines that run together are still
separate lines. None of these trials ran the sign-off command; R59 does.
