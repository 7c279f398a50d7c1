.. ===========================================================================
.. R52_correlation.rst
.. Flow against sign-off timing on the release 1.1 layouts
.. ===========================================================================

R52 Flow and Sign-off Correlation
=================================

The routed repair and the finish stage of both levels time the layout in
one session with every mode at SS and FF. On the layouts of R49 the finish
stage read the partition's worst setup at +8.6 ps and the top's at +19.1 ps,
where sign-off read +4.6 and +13.6 ps. Release 1.2 asks the two to agree
within 3 ps on the worst setup and hold path of each level.

Method
------

The ten worst setup and ten worst hold endpoints of each level were taken
from the sign-off run of R49 (``sta.tsv`` of every mode and corner). The
final databases of the CI build of 7cea0b0, byte-identical to those of R49,
were then timed with the session set-up of the routed repair stage and of
the finish stage, each endpoint at its worst scene. Single steps were
exchanged one at a time: the sign-off run's SPEF in place of the flow's
extraction, the constraints read before or after the parasitics, one
corner per session, and the reference register of the port budgets forced
to sign-off's.

Cause
-----

Port reference. The constraints count every port budget from the register
whose clock arrival is nearest the mean (``at_mean_arrival``), and choose
that register when they are read. Both routed stages read them straight
after the database, before any parasitics, so the choice rested on clock
nets without wires. At the top it fell on
``g_spill_first[4].u_spill_first.spill_credit[0]``, whose extracted arrival
at SS is 7.2 ps before the mean (564.4 against 571.6 ps), and every core
input port read 5.6 ps better than in sign-off, which reads its constraints
after the SPEF. At the partition the same step put the ring inputs 4.6 ps
on the good side. With the sign-off run's SPEF read into the flow's own
session the offsets stayed (4.64 ps on every ring input); reading the
constraints after the SPEF took them to 0.5 ps.

Scenes. The modes after the first got their scenes only when their
constraints were read, and a scene made after the parasitics had none
when its constraints chose the reference. Once the constraints followed
the parasitics, the top's memory test mode read its ports 1.2 ps apart
from the functional mode (11.6 against 10.4 ps), where sign-off reads the
two alike.

Extraction. The partition's stages took the timer's own extraction, the
top's OpenROAD's, as sign-off does. On the partition the timer's own read
the macro inputs' hold 1.7 ps better at FF than sign-off's SPEF
(``waddr_in[1]``: 13.3 against 11.6 ps in the same session). OpenROAD's
extraction in the flow gave exactly the sign-off figures.

Remaining differences. These are in the timer, not in the flow's set-up:

- At the top the flow's timer puts the late edge through the core clock
  multiplexer ``_36633_`` about 3 ps later at SS than sign-off (62.5
  against 59.3 ps, with the same load), while the early edge agrees. A
  port path counts from the reference register's late arrival and gets no
  common-path credit, so the update ports read 2.6 ps worse than sign-off
  with sign-off's reference register forced in, and 3.2 ps worse with the
  flow's own.
- With two corners in one session the reference is the register nearest
  the mean at both corners together, and sign-off takes the nearest at
  each corner alone. The pick changes a port path's common clock credit:
  the partition's ``color_value[0]`` reads +10.0 ps of hold in the flow
  against +28.5 ps in sign-off. One corner per session did not help at the
  top (update ports 3.7 ps worse), since the timers' arrivals differ by
  about 1.2 ps and the nearest register among thousands changes with that.
- At the partition the flow's timer puts the macro clock buffer
  ``macro_clkbuf6324`` 1.9 ps earlier at FF than sign-off with the same
  parasitics, so the hold of that macro's inputs reads 2.1 ps better.

Fix
---

- The routed repair and finish stages of both levels make every mode's
  scenes first, extract, read the constraints, and read the same SPEF
  again (``extract_then_constrain`` in ``flow/parasitics.tcl``). The
  top's routed stages set ``stage_extracted_constraints`` and call
  ``read_stage_constraints`` themselves (``flow/top_stage.tcl``).
- The partition's routed repair and finish stage extract with OpenROAD's
  extractor through ``flow/rcx.tcl``, as the top does.

The finish stage of the corrected flow was run on the release ECO databases
of both levels (no rerouting). Its final DEFs and netlists are
byte-identical to those of R49, its electrical reports equal, and check_setup
stays empty::

    ctr_part  setup_slack_ns 0.0052   hold_slack_ns 0.0100
    ctr_top   setup_slack_ns 0.0104   hold_slack_ns 0.0092

Results
-------

The table gives the worst setup and hold figures of each level.

===========  ==========  ==============  ==============  =============
Level        Check       Sign-off (ps)   Flow before     Flow after
===========  ==========  ==============  ==============  =============
Partition    Setup       +4.6            +8.6            +5.2
Partition    Hold        +9.6            +13.0           +10.0
Top          Setup       +13.6           +19.1           +10.4
Top          Hold        +9.2            +9.0            +9.2
===========  ==========  ==============  ==============  =============

The next tables give the ten worst endpoints of sign-off at their worst
mode and corner, with the finish stage's figure before and after the fix
(ps). The routed repair's session gives the same figures, except that the
top's repair times the input ports with its 15 ps setup allowance for flat
timing, by design: it read the update ports 9.4 ps below sign-off before
the fix and 18.2 ps below after it.

Partition, setup at SS (memory test mode; the functional mode alike):

========================================  =========  ======  =====
Endpoint                                  Sign-off   Before  After
========================================  =========  ======  =====
``u_ring.in_data[4]``                     4.6        10.2    5.2
``u_ring.in_data[2]``                     4.9        8.6     5.5
``u_ring.in_data[5]``                     5.4        10.4    6.0
``u_ring.in_data[8]``                     5.5        10.8    6.1
``u_ring.in_data[7]``                     5.6        10.9    6.1
``u_ring.in_error``                       7.1        12.0    7.8
``u_ring.in_data[14]``                    7.9        13.5    8.5
``u_ring.in_data[18]``                    9.1        14.4    9.7
``u_ring.in_data[3]``                     9.1        14.1    9.7
``u_ring.in_data[1]``                     9.6        15.2    10.1
========================================  =========  ======  =====

Partition, hold at FF (shift mode; ``mem`` is
``g_counter[1].u_lane.g_macro[2].u_sram.u_macro``):

========================================  =========  ======  =====
Endpoint                                  Sign-off   Before  After
========================================  =========  ======  =====
``mem/waddr_in[1]``                       9.6        13.3    11.6
``mem/waddr_in[4]``                       10.5       14.1    12.6
``mem/raddr_in[3]``                       11.1       14.4    13.2
``mem/raddr_in[1]``                       11.3       15.0    13.4
``mem/raddr_in[4]``                       11.7       15.1    13.7
``mem/raddr_in[6]``                       12.3       15.9    14.3
``u_bist.results_clear/SI``               12.7       13.2    12.7
``g_counter[0].u_lane.h3_data[23]/SI``    12.7       13.5    12.8
``g_counter[2].u_lane.m2_index[8]/D``     12.9       13.0    12.9
``u_bist.test[112]/SI``                   13.0       13.4    13.0
========================================  =========  ======  =====

Top, setup at SS (memory test mode; the functional mode alike), all at the
update port registers ``update_data``:

========================================  =========  ======  =====
Endpoint                                  Sign-off   Before  After
========================================  =========  ======  =====
``update_data[3][1]``                     13.6       19.1    10.4
``update_data[1][8]``                     14.1       19.7    10.9
``update_data[2][12]``                    14.2       19.8    11.0
``update_data[3][11]``                    15.2       20.7    12.0
``update_data[7][32]``                    15.6       21.1    12.4
``update_data[7][6]``                     15.9       21.5    12.8
``update_data[7][31]``                    17.3       22.9    14.1
``update_data[1][3]``                     17.5       23.0    14.3
``update_data[7][27]``                    18.6       24.2    15.5
``update_data[7][28]``                    19.0       24.5    15.8
========================================  =========  ======  =====

Top, hold at FF (shift mode), scan inputs of the spill, ring and BIST
registers:

========================================================  =========  ======  =====
Endpoint                                                  Sign-off   Before  After
========================================================  =========  ======  =====
``g_spill_first[2]...g_lane[1].u_buffer.entry[1][20]``    9.2        9.2     9.2
``ring_part_in[4][33]``                                   9.3        9.3     9.3
``u_spill_final.g_source[0].u_buffer.entry[3][49]``       9.3        9.3     9.3
``g_spill_first[3].u_spill_first.out_data[7]``            9.5        9.5     9.5
``u_spill_final.g_source[0].u_buffer.entry[6][42]``       9.6        9.6     9.6
``g_spill_first[3]...g_lane[1].u_buffer.entry[0][65]``    9.8        9.8     9.8
``u_spill_final.g_source[4].u_buffer.entry[0][19]``       9.9        10.0    10.0
``u_spill_link_c0_west.out_data[34]``                     10.2       10.2    10.2
``u_bist_scheduler.run_count[30]``                        10.3       10.3    10.3
``u_spill_final.g_source[0].u_buffer.entry[4][18]``       10.3       10.3    10.3
========================================================  =========  ======  =====

The largest difference of the flow from sign-off over these ten endpoints
went from +5.6 to +0.7 ps for the partition's setup, from +3.8 to +2.1 ps
for its hold, and from +5.6 to -3.2 ps for the top's setup; the top's hold
stayed within 0.04 ps.

Not checked
-----------

- The top's worst setup stays 3.2 ps below sign-off's, on the safe side but
  past the 3 ps asked, from the clock multiplexer's late delay above. The
  partition's worst hold of +10.0 ps in the flow is ``color_value[0]``,
  which sign-off reads at +28.5 ps.
- No stage was rebuilt: the clock tree, global route and routed repair
  stages were not run with the change, so their effect on the repair is
  not measured. With the port reference now right, the top's routed repair
  reads the update ports 9 ps lower than before and will repair them
  further against its setup allowance.
- The clock tree and global route stages still read their constraints
  before their estimates. The cell report and flat timing scripts were not
  changed and still read the constraints before the parasitics.
- No sign-off run was made on the corrected flow, since its layouts are
  unchanged.
