=====================================
Suriname-CTR Interface Specification
=====================================

Suriname-CTR is reached through eight update ports with their color returns, one
AXI4-Stream of spill records to the host DMA engine, an APB slave on its own
clock and a BIST handshake with the chip test controller. Inside, the top
``ctr_top`` reaches each partition ``ctr_part`` through its update and color
pins, four credit-based spill heads, the register ring and the BIST levels. The
behavior behind these ports, the record and beat formats and the ring word are
given in the Suriname-CTR Specification.


1 Top Ports
-----------

The ports of ``ctr_top`` are listed below. Pipe p runs from 0 to 7, and vectors
are packed.

==============================  =====  =====  ============  =========================================
Port                            Dir    Width  Clock         Description
==============================  =====  =====  ============  =========================================
``core_clk``                    in     1      core_clk      Core clock, 1.45 GHz (0.690 ns)
``core_rst_n``                  in     1      async         Core reset, active low
``upd<p>_valid``                in     1      core_clk      Update valid of pipe p
``upd<p>_data``                 in     52     core_clk      Update word of pipe p
``color<p>_valid``              out    1      core_clk      Color valid of pipe p
``color<p>_value``              out    2      core_clk      Color of pipe p
``spill_tvalid``                out    1      core_clk      Spill stream valid
``spill_tready``                in     1      core_clk      Spill stream ready
``spill_tdata``                 out    128    core_clk      Spill beat
``pclk``                        in     1      apb_clk       APB clock, 100 MHz
``presetn``                     in     1      async         APB reset, active low
``apb_psel``                    in     1      pclk          APB select
``apb_penable``                 in     1      pclk          APB enable
``apb_pwrite``                  in     1      pclk          APB write
``apb_paddr``                   in     20     pclk          APB byte address
``apb_pwdata``                  in     32     pclk          APB write data
``apb_prdata``                  out    32     pclk          APB read data
``apb_pready``                  out    1      pclk          APB ready
``apb_pslverr``                 out    1      pclk          APB error
``scan_clk``                    in     1      scan_clk      Scan clock, 100 MHz
``scan_en``                     in     1      scan_clk      Scan shift enable
``test_mode``                   in     1      static        Selects ``scan_clk`` for every register
``scan_in``                     in     110    scan_clk      Chain inputs
``scan_out``                    out    110    scan_clk      Chain outputs
``bist_req``                    in     1      async         BIST request
``bist_ack``                    out    1      core_clk      BIST acknowledge, from a register
==============================  =====  =====  ============  =========================================

``scan_in[13:0]`` and ``scan_out[13:0]`` serve the top's own chains, and bits
[14+12p+11:14+12p] serve partition p. ``scan_out`` is tied to 0 until the chains
are stitched. In the functional and BIST modes ``test_mode`` and ``scan_en`` are
0. The pin edges are given in the specification, section 13.3, and the port
timing budgets in section 14.4.


2 Partition Ports
-----------------

The ports of ``ctr_part`` are listed below, with L = ``COUNTER_LANES``. Every
input is registered at the boundary, and every output leaves from a register.
The partition runs on one clock, ``clk``.

==========================  =====  =====  =====  ========================================================
Port                        Dir    Width  Edge   Description
==========================  =====  =====  =====  ========================================================
``clk``                     in     1      South  Core clock
``rst_n``                   in     1      South  Synchronous reset, active low, synchronized by the top.
                                                 Low for at least 2 ``clk`` cycles
``upd_valid``               in     1      South  Update valid
``upd_data``                in     52     South  Update word
``color_valid``             out    1      South  Color valid, from register D
``color_value``             out    2      South  Color, from register D
``spill_valid``             out    L      East   One per counter lane, a record is sent
``spill_data``              out    67L    East   Lane l at [67l+66:67l]
``spill_credit``            in     L      East   One pulse per record released by the top
``ring_in_valid``           in     1      East   Ring word valid
``ring_in_resp``            in     1      East   0 request, 1 response
``ring_in_write``           in     1      East   Write
``ring_in_error``           in     1      East   Error
``ring_in_sel``             in     3      East   Partition count to go
``ring_in_addr``            in     16     East   Byte offset
``ring_in_data``            in     32     East   Data
``ring_out_*``              out    as in  East   Same fields, to the next node
``bist_mode``               in     1      West   BIST mode level from the top
``bist_start``              in     1      West   BIST start level from the top
``bist_done``               out    1      West   BIST done level
``scan_en``                 in     1      West   Scan shift enable
``test_mode``               in     1      West   Test mode
``scan_in``                 in     12     West   Chain inputs
``scan_out``                out    12     West   Chain outputs, tied to 0 until stitched
==========================  =====  =====  =====  ========================================================


3 Updates and Colors
--------------------

An update is taken in every cycle in which ``upd<p>_valid`` is high. There is no
ready signal, and no update is stalled or lost. The pipe must leave
``upd<p>_valid`` low for at least one cycle in every 16 consecutive cycles. A
pipe that idles less often is still counted, but maintenance and host work in its
partition are delayed and the spill bounds of the specification, section 7.6, no
longer hold.

Every update sampled while the core is out of reset returns exactly one color.
If ``ctr_top`` samples an update at edge e0, ``color<p>_valid`` is high with its
``color<p>_value`` for the one cycle that the receiver samples at edge e12. The
color values are given below.

=======  =====================================================================
Value    Meaning
=======  =====================================================================
0        Green
1        Yellow
2        Red
3        Not metered (out of region in the meter lane, or refused during
         initialization or BIST)
=======  =====================================================================

At the partition, if ``ctr_part`` samples an update into stage I at edge k,
``color_valid`` and ``color_value`` are driven from register D for one cycle
after edge k+9.


4 Spill Stream
--------------

4.1 Top stream
~~~~~~~~~~~~~~

``spill_tvalid``, ``spill_tready`` and ``spill_tdata`` form an AXI4-Stream
without TLAST, TKEEP or TUSER. A beat is taken at an edge where
``spill_tvalid`` and ``spill_tready`` are both high. ``spill_tvalid`` never waits
for ``spill_tready``, and ``spill_tdata`` stays stable while ``spill_tvalid`` is
high and ``spill_tready`` low. Each beat carries one record in the layout of the
specification, section 7.2. Records of one counter lane leave in the order they
entered the lane queue. Records of different lanes carry no order.

The host must keep to the duty of the specification, section 7.6. In every window
of 131,072 consecutive core cycles at most 110,592 cycles may have
``spill_tvalid`` high and ``spill_tready`` low. The host posts at most 128
read-and-clears to one counter lane in any such window. Under that duty every
counter stays exact. The SPILL_BEATS register counts the beats taken.

4.2 Partition spill heads
~~~~~~~~~~~~~~~~~~~~~~~~~

Lane l of a partition sends a record by holding ``spill_valid[l]`` high for one
cycle with the record on ``spill_data[67l+66:67l]``. There is no ready. The
partition sends only while the lane holds a credit. Each lane starts with two
credits after reset, spends one per record and gains one per cycle in which
``spill_credit[l]`` is high. The top must therefore have two free entries per
lane after reset and must pulse ``spill_credit[l]`` once for every entry it
releases.


5 APB and Registers
-------------------

5.1 Transfers
~~~~~~~~~~~~~

The bridge is an APB slave with 32-bit accesses. A transfer completes when
``apb_pready`` is high in the access phase. The bridge inserts wait states as
needed, and a transfer can take several ``pclk`` cycles because it crosses to the
core clock and may travel the register ring. ``apb_prdata`` is zero for writes
and for every transfer that ends with ``apb_pslverr``.

``apb_paddr`` is a byte address. With ``apb_paddr[19]`` = 0 the access goes to
partition ``apb_paddr[18:16]`` at offset ``apb_paddr[15:0]``. With
``apb_paddr[19]`` = 1 it goes to the top registers at offset
``apb_paddr[15:0]``, and ``apb_paddr[18:16]`` must be 0.

A transfer ends with ``apb_pslverr`` and has no effect in the cases below.

* ``apb_paddr[1:0]`` is not 0.
* The address is not listed below, including a top address with
  ``apb_paddr[18:16]`` other than 0.
* A write to a read-only register, or a read of a write-only register.
* A counter lane at or above ``COUNTER_LANES`` in an address.
* A DRAIN write with a set bit at or above bit ``COUNTER_LANES``, bits [31:4]
  included.
* A memory access (REGION, COUNTER, CLEAR, BUCKET, PROFILE, or a DRAIN write)
  while the partition's initialization runs or ``bist_mode`` is high, by the
  rule of the specification, section 8.3.
* A CLEAR while four read-and-clears already wait in that lane.
* Any transfer while the APB half sees the core domain in reset, a window that
  ends two ``pclk`` edges after the core half of the bridge leaves reset
  (specification, section 8.1). The bridge then completes it at once.

Unused register bits read as 0 and are ignored on writes. A 64-bit word is
written by writing WDATA_HI first and then the word's low address, which performs
the write with ``{WDATA_HI, pwdata}``. It is read by reading the low address,
which latches the high word into PEEK_HI, and then reading PEEK_HI or the word's
high address. A raw write of a counter or bucket stores the host's check bits as
given, so the host computes them by the code of the specification, section 3.2.

5.2 Partition registers
~~~~~~~~~~~~~~~~~~~~~~~

The registers of each partition are listed below. Offsets are within the
partition's window, and lane l runs from 0 to 4, where 4 is the meter lane.

=====================  ===================  ======  ==========  ===========================================================
Offset                 Name                 Access  Reset       Content
=====================  ===================  ======  ==========  ===========================================================
0x0000                 STATUS               RO      0x00000001  [0] initialization runs, [1] ``bist_mode`` as registered
                                                                by the partition, [2] ``bist_done``, [3] a posted
                                                                read-and-clear was dropped by BIST entry (sticky)
0x0004                 STATUS_CLEAR         WO      None        Any write clears STATUS[3]
0x0008                 REFUSED              RO      0           Updates refused during initialization and BIST, 32-bit,
                                                                wraps
0x000C                 WDATA_HI             RW      0           High word of 64-bit writes
0x0010                 PEEK_HI              RO      0           High word latched by the last peek
0x0014                 DRAIN                RW      0           Writing 1 to bit l starts a drain of counter lane l.
                                                                A read returns the drain busy bits in [3:0]
0x0018                 POSTED               RO      0           [3l+2:3l] read-and-clears waiting in counter lane l (0 to 4)
0x0020 + 0x10 l        OOR l                RO      0           Out-of-region updates of lane l, 32-bit, wraps
0x0024 + 0x10 l        CORRECTED l          RO      0           Single errors corrected in lane l, 32-bit, wraps
0x0028 + 0x10 l        UNCORRECTABLE l      RO      0           Uncorrectable errors in lane l, 32-bit, wraps
0x002C + 0x10 l        UNCORR_FIRST l       RW      0           [8:0] first uncorrectable index, [30] overflow, [31] valid.
                                                                Any write clears [31] and [30] and leaves [8:0]
0x0100 + 4 m           BIST_RESULT m        RO      0           [31] tested, [30] fail, [6:0] first failing address
=====================  ===================  ======  ==========  ===========================================================

STATUS[3] is cleared by a core reset or by any write to STATUS_CLEAR. In the
meter lane UNCORR_FIRST holds a bucket index in [7:0]. BIST_RESULT m covers
macro m of section 5.4 and reads 0 for an absent macro. The BIST results are
cleared by a core reset and when a BIST run starts. A result is final once [31]
is set at the end of its macro's session. Before that it reads 0 or a failure
already found.

5.3 Memory windows
~~~~~~~~~~~~~~~~~~

The memory windows of each partition are listed below. Every access to them is a
memory access in the sense of section 5.1 except the high-word reads, which
return PEEK_HI without touching a macro.

==========================  ===================  ======  ==============================================================
Offset                      Name                 Access  Content
==========================  ===================  ======  ==============================================================
0x0400 + 0x100 l + 4 t      REGION l, t          RW      Region entry of tenant t (0 to 63) in lane l (0 to 4), [20:0]
0x4000 + 0x1000 l + 8 i     COUNTER l, i         RW      Counter i (0 to 511) of counter lane l. A read is a peek
                                                         that returns word [31:0] and latches [63:32] into
                                                         PEEK_HI. A write is a raw write of {WDATA_HI, pwdata}
0x4004 + 0x1000 l + 8 i     COUNTER_HI l, i      RO      Returns PEEK_HI
0x8000 + 0x800 l + 4 i      CLEAR l, i           WO      Posts a read-and-clear of counter i of counter lane l, data
                                                         ignored
0xA000 + 8 b                BUCKET b             RW      Bucket b (0 to 255), as COUNTER
0xA004 + 8 b                BUCKET_HI b          RO      Returns PEEK_HI
0xA800 + 8 q                PROFILE q            RW      Profile q (0 to 63). A read is a peek that latches the
                                                         high word. A write stores {WDATA_HI, pwdata}
0xA804 + 8 q                PROFILE_HI q         RO      Returns PEEK_HI
==========================  ===================  ======  ==============================================================

After the initialization pass every region entry, counter, bucket and profile
reads 0. A peek returns the word re-encoded from its corrected or forwarded
value, and writes that value back.

5.4 Macro numbers
~~~~~~~~~~~~~~~~~

BIST results are indexed by the macro numbers below.

==========  ==============================================================
Number m    Macro
==========  ==============================================================
4l + k      Counter lane l, macro k (counter index bits [8:7]), 0 to 15
16, 17      Bucket macros (bucket index bit [7])
18          Profile macro
19 to 23    Region tables of lanes 0 to 4
==========  ==============================================================

5.5 Top registers
~~~~~~~~~~~~~~~~~

The top registers are listed below. Their APB address is 0x80000 plus the
offset.

=========  ==============  ======  ==========  ==============================================================
Offset     Name            Access  Reset       Content
=========  ==============  ======  ==========  ==============================================================
0x0000     ID              RO      0x43545201  Design identifier
0x0004     CONFIG          RO      0x00000084  [2:0] counter lanes per partition, [7:4] partitions (8)
0x0008     BIST_STATUS     RO      0           [0] ``bist_mode``, [1] ``bist_ack``, [2] BIST ran since reset
0x000C     BIST_CYCLES     RO      0           Core cycles of the last BIST run, counted as in the
                                               specification, section 10.3
0x0010     SPILL_BEATS     RO      0           Beats taken on the spill stream, 32-bit, wraps
=========  ==============  ======  ==========  ==============================================================

The CONFIG reset value is for ``COUNTER_LANES`` = 4.


6 Register Ring
---------------

The ring word and the node rule are given in the specification, section 8.2.
``ring_in_*`` is registered at the partition boundary and ``ring_out_*`` is
driven from registers, so a word takes at least two cycles through a partition
when it is not consumed. The head keeps at most one transaction on the ring. A
partition answers every request it consumes with exactly one response. A
response has no fixed latency, because a memory operation waits for an idle
slot.


7 BIST Handshake
----------------

At the top, ``bist_req`` and ``bist_ack`` form a four-phase handshake. The chip
test controller raises ``bist_req``. ``bist_ack`` rises when the run has ended,
every macro has been tested and the memories have been initialized again.
``bist_ack`` falls after ``bist_req`` falls. A run always finishes, and
``bist_ack`` rises only if ``bist_req`` is high at the ``core_clk`` edge 5 cycles
before the one that would raise it. A later fall sees ``bist_ack`` rise and then
fall. While a run
lasts, updates return color 3 and memory accesses end with PSLVERR. The
results stay readable in BIST_RESULT until the next run or core reset.

At the partition, ``bist_mode``, ``bist_start`` and ``bist_done`` are levels. The
sequence is given in the specification, section 10.2. The top raises
``bist_start`` only after ``bist_mode`` has been high for 16 cycles, drops it only
after ``bist_done`` is high, and drops ``bist_mode`` only after ``bist_done`` is
low again.


8 Ports in Reset
----------------

The ports behave as follows during and after each reset. Minimum reset lengths
are given in the specification, section 11.3.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Ports
     - During core reset
     - After core reset
     - APB reset
   * - Updates and colors
     - Updates are ignored and return no color. Colors of updates sampled
       before ``core_rst_n`` fell may still appear until the reset reaches
       the top's registers (specification, section 11.1).
     - Updates are dropped without a color until the top's port registers
       leave reset (specification, section 11.1). Every update taken after
       that is refused (color 3 at the normal latency, REFUSED plus 1) until
       initialization ends (specification, section 11.4).
     - No effect
   * - Spill stream
     - ``spill_tvalid`` is 0 once the reset reaches the top's registers, and
       records waiting in the design are lost with the counts.
     - ``spill_tvalid`` stays 0 until a new record is pushed.
     - No effect
   * - APB
     - Every transfer completes at once with PSLVERR (specification, section
       8.1).
     - Every transfer ends with PSLVERR until the window of section 5.1 has
       passed, and memory accesses until initialization ends. Status
       registers and BIST results are readable from the end of the window.
     - ``apb_pready`` is held low. Transfers after the release are served
       normally as the specification, section 11.2, gives.
   * - BIST
     - ``bist_req`` is ignored, and ``bist_ack`` is 0 once the reset reaches
       the top's registers.
     - A high ``bist_req`` starts a run, whose sessions begin after
       initialization ends.
     - No effect


9 Concurrent Requests
---------------------

The outcome of every case in which requests meet on one word or resource is given
below. The update order of a partition is the order in which operations enter
its stage I. Updates keep their port order in it. A host memory operation takes
one place in that order, after every update sampled at the ports before the
transfer's setup phase and, except for a CLEAR, before every update sampled after
the transfer completed. Where an update falls between these two points, the order
is free. At the partition the two points are the edge that registers the request
at ``ring_in`` and the edge that registers its response at ``ring_out``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Updates to one counter at distance 1 to 5
     - Forwarded. The counter ends as if the updates were applied one at a time
       in port order.
   * - Updates to one counter at distance 6 or more
     - Read from the macro, with the same result.
   * - Updates to one bucket at distance 1 to 7
     - Forwarded. Each color and token change is decided on the tokens left by
       every earlier update in port order.
   * - Updates to one bucket at distance 8 or more
     - Read from the macro, with the same result.
   * - Sweep visit and updates on one counter
     - The visit takes the value of every update ahead of it, and later
       updates count on from zero or from the value written back. The count is
       exact. Which updates fall ahead of the visit is free.
   * - Read-and-clear and updates on one counter
     - The record holds every update ahead of the clear, and later updates
       count on from zero. The count is exact. Updates sampled after the CLEAR
       completed may fall on either side.
   * - Read-and-clear and sweep visit on one counter
     - Whichever enters stage I first takes the value, and the other sees the
       remainder. Their records leave in that order. Every increment is in
       exactly one record or still in the counter. The order is free.
   * - Two read-and-clears of one lane
     - They run in posting order, and their records leave in that order behind
       every earlier record of the lane.
   * - Read-and-clear and peek of one counter
     - The order is free. The peek returns the value before or after the clear.
   * - Drain and updates
     - As a sweep visit. Each record holds the value of its counter at its
       visit. Every update sampled at the ports before the DRAIN write's setup
       phase is in a record by the time the drain busy bit clears.
   * - DRAIN write to a lane that is draining
     - Ignored for that lane, without error.
   * - Raw write and updates on one counter or bucket
     - Updates ahead of the write are overwritten, and later updates count on
       from the written value.
   * - Peek and updates on one counter or bucket
     - The peek returns the value after every update ahead of it.
   * - Profile write and operations reading that profile
     - Operations behind the write read the new profile, and operations ahead
       of it the old one. No operation sees a mix. Updates sampled after the
       write completed use the new profile.
   * - Region write and lookups of that entry
     - Updates sampled after the write completed use the new entry, and
       updates sampled before its setup phase the old one. No lookup sees a
       mix.
   * - Refill and updates on one bucket
     - Each sees the tokens left by the other in update order. The order is
       free.
   * - Host bucket write and a refill or update of that bucket
     - A refill or update behind the write uses the written tokens and the
       written profile index. One ahead of it is overwritten.
   * - Uncorrectable counter word with a full spill queue
     - The operation takes zero as its operand and proceeds, so an update
       restarts the counter from its own increment and is never held. The
       uncorrectable record waits in the lane's pending slot until the queue
       has room. A second one found while the slot is full is lost as a
       record, and UNCORRECTABLE and the UNCORR_FIRST overflow bit still
       count it.
   * - UNCORR_FIRST write in the cycle of a new uncorrectable error
     - The write clears [31] and [30] first, and the new error is then
       latched as the first, with [31] set.
   * - Event counter read in the cycle of an event
     - Returns the value before or after the event. The order is free.
   * - APB access during core reset
     - Completes at once with PSLVERR (specification, section 8.1) and has no
       effect, for top and partition registers alike.
   * - Updates during initialization or BIST
     - Refused. Color 3 returns at the normal latency and REFUSED adds 1. The
       update is not counted in any lane and not as out of region.
   * - Memory access during initialization or BIST
     - Ends with PSLVERR and has no effect. This includes an access received
       but not yet issued when ``bist_mode`` rose, and a CLEAR or DRAIN write
       that meets the first cycle of ``bist_mode`` (specification, section
       8.3). The cycle in which an access withdrawn at BIST entry ends is
       free. The partition answers it once its lanes are quiet, which
       depends on the refills and sweep visits still in the lanes, and only
       the error and the absence of an effect are specified.
   * - CLEAR with four read-and-clears waiting in the lane
     - Ends with PSLVERR and has no effect. POSTED shows 4 for the lane.
   * - Read-and-clears waiting at BIST entry
     - Dropped, and STATUS[3] is set. Those already issued finish and their
       records leave before BIST starts.
   * - STATUS_CLEAR write in the cycle in which BIST entry drops
       read-and-clears
     - The order is free, and STATUS[3] ends set or clear.
   * - Uncorrectable record pending at BIST entry
     - Sent before ``bist_done`` rises, and before ``bist_ack`` at the top.
   * - Drain in progress at BIST entry
     - Stops. The drain busy bit is 0 after the run, and every counter is
       zero.
   * - APB reset with a transfer outstanding
     - The transfer is abandoned without completion. A write or read-and-clear
       may or may not take effect. Its response never completes a later
       transfer, and the next transfer waits until the old acknowledge has
       dropped.
   * - Core reset with a transfer outstanding
     - The transfer completes at once with PSLVERR (specification, section
       8.1).
   * - ``bist_req`` falling during a run
     - The run finishes and ``bist_ack`` stays 0.
   * - Two APB transfers
     - Never overlap. The bridge and the ring carry one transaction at a time.
