===================================
Suriname-CTR Integration Datasheet
===================================

Suriname-CTR is the tenant counter and meter bank of an eight-pipe switch ASIC,
delivered as the hard block ``ctr_top`` in ASAP7 for a core clock of 1.45 GHz.
It holds eight copies of the hardened partition ``ctr_part``, one per pipe,
each with 24 SRAM macros, on an L-shaped die whose north-east notch holds the
host DMA engine. The chip sees eight update ports with their color returns, a
128-bit AXI4-Stream of spill records into the notch, an APB slave on its own
clock, a BIST request and acknowledge, and 110 scan chains. The behavior
behind the ports is given in the Suriname-CTR Specification and the
Suriname-CTR Interface Specification. This datasheet gives what the chip
needs to place, connect, clock, power and time the block.

Each figure names the run of the project's run table that made it. The
outline, pin, view, model and clock insertion figures come from R64,
``make signoff`` of commit 805c6a6 at both levels, with the partition tree
of R53 and the top clock tree of R58. The top was built again from
synthesis with the APB change of commit 5037a2b, which answers a registered
response with PSLVERR once ``core_rst_n`` falls before the master samples
it. The partition was built again by the same scripts as that of R62, and
its figures below equal R62's. The figures were measured on the final layouts of
R64, their clock reports and the views that ``make views`` wrote from them.
Figures that only a sign-off run or the project's own checks report, the
slacks, port budget margins, IR drops, workload power and the simulations on
the routed netlists, come from the same run.


1 Block
-------

1.1 Outline
~~~~~~~~~~~

The die is an L drawn as one polygon, a box twice as wide as it is tall less
the notch at its north-east corner (45 % of the width by 40 % of the height).
The sizes are given below.

================================  ====================================  =====
Item                              Size                                  Run
================================  ====================================  =====
Die bounding box                  729.00 x 364.50 um                    R64
Notch                             328.05 x 145.80 um, from x 400.95 um  R64
                                  and y 218.70 um
Die area inside the L             217,891 um2                           R64
Core inset from the die edge      1.08 um                               R64
Partition block                   112.86 x 167.40 um                    R64
Partition core                    110.70 x 165.24 um                    R64
================================  ====================================  =====

The eight partitions stand in five columns, C0 to C4 from west to east, all in
orientation R0. C0 to C2 hold two partitions each and fill the west arm,
while C3 and C4 hold one each in the south row under the notch. Partition
``u_partP`` serves pipe P. Partitions route signals on M1 to M6 and the top
on M2 to M7, leaving M1 to the cells' pins. M8 and M9 carry power only.

1.2 Views
~~~~~~~~~

``make views`` writes the hand-off views of both levels from their final
routed databases into ``build/views/ctr_part/`` and ``build/views/ctr_top/``,
with the logs of each step in ``build/views/logs/``. The files of each level
are listed below, with ``<level>`` standing for ``ctr_part`` or ``ctr_top``.

===========================  =================================================
File                         Content
===========================  =================================================
``<level>.gds``              Layout. The top's contains the partition's
                             layout
``<level>.lef``              Abstract with pins, supplies and blockages
``<level>_SS.lib``,          Timing model at each corner (SS 0.63 V 100 C,
``_TT.lib``, ``_FF.lib``     TT, FF)
``<level>.v``                Netlist of logic cells, for timing and simulation
``<level>_lvs.v``            Netlist with supplies and physical cells, for LVS
``<level>.spef``             Parasitics by OpenROAD's extractor, one set
                             for every corner
``<level>_func.sdc``,        Copies of the constraints of the functional, scan
``_shift.sdc``,              shift and memory test modes
``_bist.sdc``
===========================  =================================================

The constraints are handed over unchanged, because their port budgets are
worked out from the layout that they are read with (section 8).


2 Timing Models
---------------

2.1 How they are made
~~~~~~~~~~~~~~~~~~~~~

Each Liberty file is written in a session of its own corner from the routed
database, parasitics by OpenROAD's extractor from the routed DEF, propagated
clocks and the functional constraints without port drivers. The top's model is
timed with the partition's model of the same corner in place of each
partition, so it is a model built on models, and the partitions show in it
only through their own boundary arcs. The platform has one set of extraction
rules, so wire RC is the same at every corner and only the cell libraries
change.

The figures in this section were read from the views that ``make views``
wrote from the layouts of R64. The models were characterized without port
drivers, so every arc is read at zero input transition and every output at
10 fF, as the worst of rise and fall and the late value where a model gives
two.

2.2 What they contain
~~~~~~~~~~~~~~~~~~~~~

The models contain the items below.

=================================  ============================================
Item                               Content
=================================  ============================================
Input checks                       Setup and hold against the clock port
Output arcs                        Clock to output, early and late values
Clock                              ``minimum_period``, ``min_pulse_width`` and
                                   min and max ``clock_tree_path`` per clock
Electrical                         Pin capacitance, ``max_transition``,
                                   ``max_capacitance``
Area                               Cell area (``ctr_top`` 95,557 um2,
                                   ``ctr_part`` 10,997 um2 in R64), not the
                                   footprint
Power                              None, neither internal nor leakage
=================================  ============================================

Paths between registers of one level survive only as ``minimum_period``. No
internal slack or internal hold check is kept, so the block's own timing must
come from its netlist, parasitics and constraints. The minimum periods are
given below.

=====================  ========  ========  ========  =====
Clock                  SS (ps)   TT (ps)   FF (ps)   Run
=====================  ========  ========  ========  =====
``ctr_part`` clk       675.2     488.2     398.0     R64
``ctr_top`` core_clk   656.9     463.0     362.7     R64
``ctr_top`` pclk       1,474.9   1,004.1   740.6     R64
=====================  ========  ========  ========  =====

The partition's minimum period at SS is set by its worst path between
registers, 14.8 ps of slack in the session that writes the view. It is the
increment-and-forward loop of counter lane 1, from the stage A operation
register through the forwarding select and the byte adder back to
``a_value[47]`` (R64).

2.3 Latency, derates and uncertainty
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every arc is measured from the clock port and therefore contains the level's
whole clock insertion (section 4). The values look large for that reason. At
SS ``core_clk`` to ``color0_valid`` is 696.9 ps, ``bist_ack`` 889.9 ps and
``pclk`` to ``apb_pready`` 1,480.3 ps, and hold on ``upd0_valid`` is
394.6 ps (R64). The constraints place each port budget against the mean
clock arrival at the level's registers, and the model carries no such
reference, so the chip's tree must be balanced against the
``clock_tree_path`` values.

The 5 % OCV derate and the 10 % macro derate are built into the input setup
and hold checks, ``minimum_period`` and ``min_pulse_width``, but not into the
clock-to-output arcs or ``clock_tree_path``. With the derates set to 1.0 the
partition's ``upd_valid`` setup at SS falls from 2.0 to -16.1 ps and its
hold from 145.1 to 130.4 ps, and ``minimum_period`` from 675.2 to 640.0 ps,
while its clock-to-output arcs and ``clock_tree_path`` stay as they are
(R64). The 20 ps setup uncertainty is built into ``minimum_period`` only. An
integrator who applies OCV on top of these models therefore counts it twice
on input checks and once on output arcs.


2.4 Exceptions and modes
~~~~~~~~~~~~~~~~~~~~~~~~

The model writer drops exceptions given with ``-to`` or ``-through``. In the
functional constraints these are the 690 ps bounds on ``bist_ack`` and
``scan_out`` and their hold false paths, so both carry plain ``core_clk``
clock-to-output arcs, and ``bist_ack`` at 889.9 ps at SS (R64) is longer
than a cycle. The chip must apply these two bounds again. Exceptions given with
``-from`` are kept, so ``core_rst_n``, ``presetn`` and ``bist_req`` have setup
arcs and no hold arcs.

The models describe functional mode only. ``test_mode``, ``scan_en`` and
``scan_clk`` are held by case analysis and have no arcs. The scan ports are
left uneven, as listed below for the top model of R64.

=========================  ====================================================
Ports                      Arcs in the top model
=========================  ====================================================
``scan_in[109:0]``         None
``scan_out[13:0]``         ``core_clk`` clock to output, but ``pclk`` at
                           ``scan_out[8]``, whose chain is on the APB tree
``scan_out[109:14]``       None
=========================  ====================================================

None of them is timed at ``scan_clk``. Shift and memory test timing is in no
Liberty file and must come from the netlist, parasitics and the shift and
bist constraints. The 56 constant bits ``spill_tdata[63:56]`` and
``spill_tdata[127:80]`` are driven low through buffers and have no arcs.

The partition model keeps the setup and hold checks of its first scan flops as
arcs from ``clk`` to ``scan_in``, because it serves the top's shift mode too.
The top's functional and memory test constraints remove those arcs along with
the scan input checks. A top timed with the partition models in functional
mode without that removal times void checks. On R24 they showed a false hold
miss of -430.6 ps at SS from ``scan_in[24]`` into ``u_part0/scan_in[10]``. On
R64, with the arcs kept and the arrival that the functional constraints now
give ``scan_in``, the worst of their hold checks passes at +85.8 ps at SS
and +37.9 ps at FF, the latter from ``scan_in[14]`` into
``u_part0/scan_in[0]``. Their setup checks miss by up to 587.3 ps at SS,
from ``scan_in[100]`` into ``u_part7/scan_in[2]``. Flat timing and sign-off
do not see these checks because they time the scan input pins themselves.

The functional and memory test constraints hold the partition's collar
select by case analysis, so neither mode times its paths. They are timed in
a run of their own, ``make collar-timing``, one of the own checks of
``make signoff``, on the routed and extracted partition in functional mode
without that case analysis, with a multicycle of 4 cycles for setup and 3
for hold (Suriname-CTR Specification, section 10.4). On R64 the select
reaches 1,687 endpoints, 1,663 of them on macro pins, with a worst setup
slack of 1,725.1 ps at SS and 2,208.8 ps at FF and a worst hold slack of
81.1 ps at SS and 33.3 ps at FF.

2.5 Abstracts
~~~~~~~~~~~~~

In R64 ``ctr_part.lef`` has 473 signal pins, VDD and VSS on M6, and blocks M1
to M6 and the implant layers over the whole block, leaving M7 and above free.
``ctr_top.lef`` has 896 signal pins and VDD and VSS on M9. It blocks every
layer up to M9, the pad layer, the device layers and the implants over the L
only, as two bands, so the notch stays free. The ASAP7 technology LEF has no
overlap layer, so the abstract's SIZE is still the bounding box, and a placer
that reads only SIZE will keep the notch empty. Neither abstract carries
antenna data.

2.6 Estimates
~~~~~~~~~~~~~

The 192 macros are the platform's ``fakeregfile_128x64``,
``fakeregfile_64x64`` and ``fakeram7_64x21``. They have one typical Liberty
each, loaded unchanged at SS, TT and FF, and no layout. The figures that rest
on them are estimates, as listed below.

=================================  ============================================
View or figure                     Dependence on the placeholders
=================================  ============================================
Boundary arcs of ``ctr_part``      No worst path of any of the 343 outputs or
                                   127 timed inputs passes a macro at SS or
                                   FF in R64. Neither minimum period of R64
                                   is set by a path through a macro. Macros
                                   enter through their typical pin
                                   capacitances on nets and clock trees, so
                                   ``clock_tree_path`` and the port register
                                   arcs are estimates to that extent.
Paths through a macro              Estimates at every corner. The read access
                                   does not scale with the corner, so setup at
                                   SS and hold at FF are optimistic, held back
                                   only by the 10 % macro derate. The worst
                                   setup slack from a macro output is 384.7 ps
                                   at SS and 398.7 ps at FF, and the worst
                                   hold slack into a macro at FF is 17.1 ps
                                   (R64, partition timed alone).
GDS, LVS netlists                  The three macro cells are empty in both GDS
                                   files. DRC and LVS of the macros are not
                                   possible, and LVS treats them as black
                                   boxes.
Power and IR drop                  Macro power is a fixed figure per macro
                                   (section 9).
Netlists, SPEF                     Independent of the macro models
=================================  ============================================


3 Pins
------

3.1 Top
~~~~~~~

The top's pins stand on three edges, as listed below with the positions
measured on the routed top of R64 by ``scripts/pin_figures.tcl``. Positions
are those of the pin centres, in um from the die's south-west corner. Pipe
p's update and color pins sit together under the column of ``u_partp``, the
two pipes of a column side by side in pipe order.

=====================================  =============  =====  ==============================  =====
Ports                                  Edge           Layer  Position (um)                   Run
=====================================  =============  =====  ==============================  =====
``upd0_*``, ``color0_*``               South          M5     x 72.6 to 84.0                  R64
``upd1_*``, ``color1_*``               South          M5     x 84.1 to 98.8                  R64
``upd2_*``, ``color2_*``               South          M5     x 197.0 to 208.4                R64
``upd3_*``, ``color3_*``               South          M5     x 208.5 to 215.3                R64
``upd4_*``, ``color4_*``               South          M5     x 321.5 to 332.8                R64
``upd5_*``, ``color5_*``               South          M5     x 332.9 to 339.9                R64
``upd6_*``, ``color6_*``               South          M5     x 445.8 to 464.0                R64
``upd7_*``, ``color7_*``               South          M5     x 570.3 to 588.4                R64
``core_clk``, ``core_rst_n``           South          M5     x 389.4 and 389.5, C2 to C3     R64
                                                             channel
``spill_tdata``, ``spill_tvalid``,     Notch, south   M5     x 403.8 to 626.7 at y 218.7,    R64
``spill_tready``                       edge                  ready and valid at x 514.4
                                                             and 516.2
``bist_req``                           West           M4     y 22.5                          R64
``pclk``, ``scan_clk``, ``test_mode``  West           M4     y 22.0 to 22.3                  R64
APB, ``presetn``, ``bist_ack``         West           M4     y 32.7 to 125.1                 R64
``scan_en``                            West           M4     y 248.7                         R64
``scan_in``, ``scan_out``              West           M4     y 2.0 to 362.4                  R64
VDD, VSS                               Bumps          M9     Section 9                       R64
=====================================  =============  =====  ==============================  =====

The 130 spill pins stand 1.728 um apart, a whole number of M5 track pairs,
with the data bits split in two halves around ready and valid. The notch
edges carry no other pin.

3.2 Partition
~~~~~~~~~~~~~

Each partition has its pins on three edges, as listed below with the
positions measured on the routed partition of R64 by the same script, in um
from the block's south-west corner. The spill and ring pins face the channel
east of the partition, where the top's first merge stage and the ring's
channel register stand.

=================================================  ======  =====  =======================  =====
Pins                                               Edge    Layer  Position (um)            Run
=================================================  ======  =====  =======================  =====
``upd_*``, ``color_*``                             South   M5     x 45.9 to 63.9           R64
``rst_n``, ``clk``                                 South   M5     x 46.3 and 61.3          R64
``spill_*``                                        East    M6     y 60.6 to 146.3          R64
``ring_in_*``, ``ring_out_*``                      East    M6     y 29.2 to 91.9           R64
``bist_mode``, ``bist_start``, ``bist_done``       West    M6     y 44.8 to 48.4           R64
``scan_in``                                        West    M6     y 2.2 to 165.1           R64
``scan_out``                                       West    M6     y 115.5 to 116.9         R64
``test_mode``, ``scan_en``                         West    M6     y 2.1 and 165.3          R64
VDD, VSS                                           Straps  M6     5.4 um pitch per net     R64
=================================================  ======  =====  =======================  =====


4 Clocks
--------

The block has three clocks, asynchronous to each other, as listed below.
``core_clk`` and ``pclk`` drive trees of their own, and ``test_mode`` switches
both trees to ``scan_clk`` through the clock multiplexers. The design has no
clock gates.

=============  ==========  =========  ============  ============================================
Clock          Port        Period     Source        Loads
=============  ==========  =========  ============  ============================================
``core_clk``   core_clk    0.690 ns   Chip core     Partitions, top core logic, update, color and
                                      clock         spill ports, ``bist_ack``
``apb_clk``    pclk        10 ns      Chip APB      APB half of the bridge and the APB ports
                                      clock
``scan_clk``   scan_clk    10 ns      Chip test     Every register while ``test_mode`` is 1
                                      controller
=============  ==========  =========  ============  ============================================

The core tree gives every partition a repeated trunk line from the clock
multiplexer to a tap beside its ``clk`` pin. The tap drives the partition's
pin and the roots of the top's register groups that exchange data with that
partition, so the two share their clock path as far as the tap (Suriname-CTR
Specification, section 12.5). The APB tree is padded at its root to the core
tree's mean arrival.

The chip's trees must be balanced against the insertion below, from the clock
port to the level's registers, with clock times taken midway between early
and late. The figures come from the clock reports of the final top of R64,
on parasitics by OpenROAD's extractor.

=================================  ========  ========  ========  =====
Insertion from the port (ps)       SS        TT        FF        Run
=================================  ========  ========  ========  =====
``core_clk``, mean of 11,029       521.4     410.3     349.1     R64
registers
``core_clk``, least and greatest   471.7,    371.9,    314.6,    R64
                                   575.7     452.8     385.1
``apb_clk``, mean of 96 registers  526.7     408.2     343.1     R64
``apb_clk``, least and greatest    486.2,    378.5,    319.1,    R64
                                   565.0     438.3     368.3
=================================  ========  ========  ========  =====

The mean arrival of each class of the top's ``core_clk`` registers, from the
mean of all 11,029, is given below for the same layout. The port classes are
those that launch to or capture from the block's data ports.

=================================  =========  ========  ========  ========  =====
Class (ps from the mean)           Registers  SS        TT        FF        Run
=================================  =========  ========  ========  ========  =====
Update ports                       424        +0.6      -1.8      -3.6      R64
Color ports                        24         +0.5      -1.9      -3.7      R64
Spill merge stages and link        9,596      -0.1      +0.1      +0.3      R64
Register ring                      635        +1.9      +1.1      +0.7      R64
APB bridge                         39         +2.2      0.0       -1.5      R64
Controls                           306        -0.7      -2.9      -4.2      R64
Others                             5          -2.2      -4.2      -5.6      R64
Partitions, mean register of each  8          +4.9      -3.0      -7.6      R64
=================================  =========  ========  ========  ========  =====

The control registers (BIST scheduler, resets, BIST and status column
registers) have no register group of their own and hang at the ends of the
groups' local trees. They stand 0.7 ps before the mean at SS and 4.2 ps
before it at FF, within the 10 ps that the Suriname-CTR Specification,
section 12.5, expects of every class. Every class lies within 8 ps of the
mean at each corner.

The 622 port registers of ``core_clk`` spread over 13.4 ps at SS, and the 94
of ``apb_clk`` over 6.6 ps. The partitions are balanced to the top's
registers on average over SS and FF: the mean register of each partition
lies between -6.8 ps (``u_part1``) and +10.3 ps (``u_part2``) from the top's
mean at SS, and between -12.8 ps (``u_part4``) and -4.8 ps (``u_part3`` and
``u_part5``) at FF (R64). Inside a partition the tree adds 207.2 ps at SS,
155.7 ps at TT and 127.3 ps at FF from the ``clk`` pin to the mean register,
and the macro clock pins are reached 2.6 to 29.6 ps earlier than that mean
at SS (R64). In the views of R64 the Liberty ``clock_tree_path`` of
``core_clk`` in the top's SS model runs from 480.6 to 598.6 ps (314.8 to
374.4 at FF), that of ``pclk`` from 511.8 to 589.7 ps, and that of the
partition's ``clk`` from 174.9 to 230.8 ps, read at zero input transition.
No report measures the insertion of ``scan_clk``, which reaches the
registers through the same trees behind the multiplexers.


5 Resets
--------

The block has two active-low resets. Each asserts asynchronously into a
reset synchronizer and releases synchronously, and the pin must reach its
synchronizer within one core period (690 ps). Their minimum lengths, derived
in the Suriname-CTR Specification, section 11.3, are given below.

================  ===============  ==================================  ================================
Reset             Domain           Release                             Minimum length
================  ===============  ==================================  ================================
``core_rst_n``    ``core_clk``     Updates are taken from the fifth    64 ``core_clk`` cycles (44 ns)
                                   rising edge after the release
``presetn``       ``pclk``         Transfers are served as the         4 ``pclk`` cycles (40 ns)
                                   specification, section 11.2, gives
================  ===============  ==================================  ================================

The two resets may overlap in any way and end in either order, each meeting
its own minimum. After a core reset each partition runs the initialization
pass of the specification, section 11.4, in which updates return color 3 and
memory accesses end with PSLVERR. Colors, ``spill_tvalid`` and ``bist_ack`` can stay
high for up to 3 core cycles after ``core_rst_n`` falls.


6 BIST
------

6.1 Request and acknowledge
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip test controller starts a memory test of all 192 macros with a
four-phase handshake. It raises ``bist_req`` and holds it high.
``bist_req`` enters a two-flop synchronizer on ``core_clk`` and may change at
any time. ``bist_ack`` is driven from a register on ``core_clk`` and must be
synchronized by the controller. It rises when every macro has been tested by
March C- at the core clock and the memories have been initialized again, and
it falls after ``bist_req`` falls. A run always finishes, and ``bist_ack``
rises only if ``bist_req`` is still high at its end. A run starts whenever
the scheduler is idle and sees ``bist_req`` high, including after a core
reset.

A run takes 4,051 core cycles from the first edge that sees ``bist_req`` high
to the edge that raises ``bist_ack``, on the RTL bench (R27) and on both
routed netlists of release 1.0 (R34). On the routed netlists of R64 the count
is 4,051 as well. While it lasts, updates return color 3 at the normal latency
and memory accesses end with PSLVERR. The tables, profiles and buckets are
zero after a run and must be loaded again by the host. Each partition tests at
most eight macros at a time, which keeps macro power within the functional
figure of section 9.

6.2 Result registers
~~~~~~~~~~~~~~~~~~~~

The results stay readable over APB until the next run or core reset. The
registers are listed below. A partition register of partition p is at APB
address p x 0x10000 plus its offset, and a top register at 0x80000 plus its
offset.

=====================  =====================  ======  ======================================================
Register               Offset                 Access  Content
=====================  =====================  ======  ======================================================
BIST_RESULT m          0x0100 + 4 m,          RO      [31] tested, [30] fail, [6:0] first failing address
                       partition p
STATUS                 0x0000, partition p    RO      [1] ``bist_mode`` seen by the partition, [2]
                                                      ``bist_done``, [3] a posted read-and-clear was
                                                      dropped by BIST entry
BIST_STATUS            0x0008, top            RO      [0] ``bist_mode``, [1] ``bist_ack``, [2] BIST ran
                                                      since reset
BIST_CYCLES            0x000C, top            RO      Core cycles of the last run, 5 fewer than the
                                                      handshake count (4,046 in R34)
=====================  =====================  ======  ======================================================

The macro number m of a partition is given below. A macro that a smaller
``COUNTER_LANES`` leaves out reads 0.

==========  ==============================================================
Number m    Macro
==========  ==============================================================
0 to 15     Counter lane l, macro k at m = 4l + k
16, 17      Bucket macros
18          Profile macro
19 to 23    Region tables of lanes 0 to 4
==========  ==============================================================

6.3 Memory test simulations
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The memory test is simulated on the routed top with its eight routed
partitions, without cell or macro delays, from reset to the reading of all
192 result registers. The macro models can plant a stuck bit in every word,
a transition fault of one cell, an inversion coupling fault between two
words, and an address that selects another word or none, each in the macros
that a plusarg names. A planted macro must report a failure at the first
failing address that its fault gives under March C-, and every other macro
must pass. The runs are listed below with the outcome that each must give.
On the netlists of release 1.0 every run gave it in 4,051 cycles (R34),
and so did every run on the netlists of R64.

========================  =============================================  ==================  ========
Run                       Start state and planted faults                 Outcome             R64
========================  =============================================  ==================  ========
``bist-gate``             Unknown, none                                  192 pass            pass
``bist-gate-stuck``       Unknown, stuck bits in 88 macros               88 fail as planted  pass
``bist-gate-transition``  Unknown, transition faults in 6 macros         6 fail as planted   pass
``bist-gate-coupling``    Unknown, coupling faults in 6 macros           6 fail as planted   pass
``bist-gate-decoder``     Unknown, an alias or open address in 6 macros  6 fail as planted   pass
``bist-gate-random``      Random, seeds 1 and 2, none                    192 pass each       pass
========================  =============================================  ==================  ========

The at-speed timing of the memory test mode is not simulated. It rests on
the sign-off setup and hold checks in the bist mode at both levels.


7 Scan
------

The block has 110 scan chains. ``scan_in[13:0]`` and ``scan_out[13:0]`` serve the
top's own chains, 13 on the core tree and one on the APB tree, and bits
[14 + 12p + 11 : 14 + 12p] serve the 12 chains of partition p. Each chain lies
inside one partition or inside the top, and each flop's QN drives the next
SI, so a chain of n flops inverts the data n times. The flops with
asynchronous clear in the reset synchronizers are on no chain.

Shift runs with ``test_mode`` and ``scan_en`` at 1, which puts ``scan_clk`` on
every register, at up to 100 MHz. In the functional and memory test modes both
must be 0. The chain lengths are given below.

==========================  ==========  ===================  =====
Level                       Chains      Flops per chain      Run
==========================  ==========  ===================  =====
Partition, each of eight    12          681 or 682           R64
Top, core tree              13          848 or 849           R64
Top, APB tree               1           92                   R64
All                         110         76,535 in all        R64
==========================  ==========  ===================  =====

The scan flush simulation shifts a pattern through every chain of the final
netlists at 10 ns. On the netlists of R64 it passed: 12 chains of 8,177
flops in the partition in 794 shift cycles, and 110 chains of 76,535 flops
through the top and its partitions in 961 shift cycles.
In shift mode the scan ports carry 4 ns budgets at ``scan_clk`` (section 8).


8 Port Timing Budgets
---------------------

The port budgets are the time given to the chip outside the block, against the
mean clock arrival at the block's registers, with 20 ps setup and 8 ps hold
uncertainty. Every input is taken to be driven by a ``BUFx2_ASAP7_75t_R`` and
every output loaded with 10 fF. The budgets and the worst margins measured in
flat timing of both levels, setup at SS and hold at FF, are given below. They
come from ``make budget-check`` on the final layouts of R64 with parasitics
by OpenROAD's extractor. The whole table, by mode and with the partition
pins, is in the Suriname-CTR Specification, section 14.6.

=====================================  ==========  ==================  ==========  ==========  =====
Ports                                  Clock       Budget              Setup       Hold        Run
                                                                       margin      margin
                                                                       (ps)        (ps)
=====================================  ==========  ==================  ==========  ==========  =====
``upd*`` (input)                       core_clk    280 ps              58.2        17.1        R64
``spill_tready`` (input)               core_clk    280 ps              23.8        16.8        R64
``color*`` (output)                    core_clk    276 ps              153.2       22.7        R64
``spill_tvalid``, ``spill_tdata``      core_clk    250 ps              90.2        51.3        R64
``apb_*`` inputs                       apb_clk     4 ns                4,888.2     42.5        R64
``apb_*`` outputs                      apb_clk     4 ns                4,972.0     247.5       R64
``scan_in``, ``scan_en`` (shift)       scan_clk    4 ns                4,957.2     15.4        R64
``scan_out`` (shift)                   scan_clk    4 ns                4,954.1     54.1        R64
``core_rst_n``, ``presetn``,           none        690 ps to the       243.9       none        R64
``bist_req``                                       synchronizer
``bist_ack``                           none        690 ps from its     303.6       none        R64
                                                   register
``scan_out`` (func, bist)              none        690 ps              185.6       none        R64
=====================================  ==========  ==================  ==========  ==========  =====

The least margin of the ports is the hold of ``scan_in`` in shift mode at
FF, 15.4 ps. Of the partition pins it is the hold of the scan inputs in
shift mode at FF, 8.6 ps: the top changes ``u_part0/scan_in[1]`` 16.4 ps
before the partition's mean register edge at the earliest, against its
least arrival of 25.0 ps before that edge (R64).

Flat timing places the budgets against a partition register, whose clock
path spreads further between its early and late arrival than a top
register's, so the top's routed repair times the core clock's input ports
15 ps later for setup and every input 8 ps earlier for hold than the budgets
above. The constraints handed over keep the budgets as given.

In the functional and memory test modes ``scan_in`` carries the update ports'
budget so that every input has an arrival, but it has no timed path there,
since no scan flop selects its scan input while ``scan_en`` is 0.

Flat timing times the final top with the final netlist and parasitics of
every partition, each extracted by OpenROAD's extractor, in all three modes
at SS and FF, in 72 checks. On the layouts of R64 it passes all 72, with
the least setup slack at SS 14.8 ps (inside the partitions) and the least
hold slack at FF 9.5 ps (the top's own registers in shift mode).

Sign-off times each level alone in every mode at SS, TT and FF, the top
with the partition's timing views in place of the partitions. The least
slacks that it reports are given below.

==============  ==============  ==============  =====
Level           Setup (ps)      Hold (ps)       Run
==============  ==============  ==============  =====
Top             +37.4           +9.5            R64
Partition       +14.9           +12.5           R64
==============  ==============  ==============  =====


9 Power
-------

The block has one supply pair, VDD and VSS, at 0.63 V at SS. The top's supply
pins are on M9, and sign-off takes the bumps over them as the power sources.
The grid from the bumps down is given below.

===========================  ===========================================================
Layer                        Grid
===========================  ===========================================================
Bumps                        16 um pads on a 43.2 um square pitch. VDD bumps from
                             (21.6, 21.6) um, VSS bumps shifted by half a pitch in x.
                             None over the notch or past the die edge.
M9, M8                       Mesh of 1.6 um straps at 10.8 um pitch
M7                           0.544 um straps at 5.4 um pitch, landing on the
                             partitions' M6 supply pins
M5, M6                       Top straps outside the partitions. The partitions' own
                             M5 and M6 straps inside
M1, M2                       Rails on every row
===========================  ===========================================================

On the die of R64 this gives 112 VDD and 107 VSS bumps, each feeding its two
M9 straps at three points, 672 and 642 feed points in all. The static IR drop
limit of 3 % per rail is shared between the levels, 2.4 % (15.1 mV) to the top
and 0.6 % (3.8 mV) to the partition. The drops measured by the sign-off runs
of R64 are given below.

==============  ==========  ======================  ======================  =====
Level           Share       VDD                     VSS                     Run
==============  ==========  ======================  ======================  =====
Top             2.4 %       1.60 %                  1.64 %                  R64
Partition       0.6 %       0.49 %                  0.48 %                  R64
==============  ==========  ======================  ======================  =====

The workload power at TT is 465.51 mW for the whole block. The partition's
own sign-off gives 53.45 mW, of which 30.51 mW is in the macros (R64).
Macro power is taken as 1.5 mW per two-port macro and 0.4 mW per 64x21
macro, so every power and IR figure is an estimate until real memory views
replace the placeholders.


10 Notch and Spill Link
-----------------------

10.1 Notch
~~~~~~~~~~

The notch is outside the block. It spans x from 400.95 to 729.00 um and y from
218.70 to 364.50 um (R64), and holds the host DMA engine. The abstract leaves
it free on every layer. The spill pins stand on its south edge above C3 and
C4, and the top's final merge stage and output FIFO stand in the strip under
them, so the registers that drive the link stand close to its pins.

10.2 Spill link
~~~~~~~~~~~~~~~

The spill link is a 128-bit AXI4-Stream from the block to the host DMA
engine, without TLAST, TKEEP or TUSER. A beat is taken at an edge where
``spill_tvalid`` and ``spill_tready`` are both high. ``spill_tvalid`` never waits
for ``spill_tready``, and the data stays stable while a beat waits. Each beat
carries one counter record, laid out as in the Suriname-CTR Specification,
section 7.2. The block offers up to one beat per cycle.

The engine may stall the link, and the host may post read-and-clears over
APB, only within a duty that keeps every counter exact. The two bounds are
given below.

=============================================  =================================
Bound                                          Limit
=============================================  =================================
Cycles with ``spill_tvalid`` high and          At most 110,592 in any window of
``spill_tready`` low                           131,072 consecutive core cycles
Read-and-clears posted to one counter lane     At most 128 in any such window
=============================================  =================================

An engine that holds ``spill_tready`` high whenever ``spill_tvalid`` is high
meets both bounds without counting. The bench run ``duty`` (``make
duty-bound``, run R64) holds the engine to exactly 110,592 stall cycles in
every window while every spill source drains, so that one counter lane gets
only its 1/40 of the beats. The host also posts read-and-clears to that
lane, within the second bound. A counter of the lane, updated at the highest
rate, passes its threshold behind 505 due counters, and every count stays
exact. The count is first lost between 117,700 and 117,800 stall cycles a
window (run R63), and ``make duty-over`` runs at 117,800, where the run must
fail. The specification's bound keeps that margin, so no run can fail just
above it. A stalled link also delays BIST, whose run ends only after the
spill queues have emptied.


11 Open Items
-------------

The items below are open at the time of writing.

* All timing through a macro, all power and IR figures, and the macro
  content of the GDS rest on placeholder memory views with a typical corner
  only, and remain estimates until real views at SS and FF replace them.
* The timing models drop the bounds on ``bist_ack`` and ``scan_out``, which
  the chip must apply again, and model functional mode only.
* The abstracts carry no antenna data.
