=============
Design Review
=============

The plan was reviewed against the requirements before design work began.
Findings R1 to R16 are those of Suriname-CTR Plan Review, and cases S1 to S5 are
those of the second review of the plan. Each was shown by a concrete case worked
through the plan, and the plan was fixed before the RTL was written. Faults P1
to P5 were found in the design during implementation and were fixed in the RTL
and the flow. Findings C1 to C13 came from the closure of both levels after the
RTL freeze and were fixed in the constraints, the testbench and the flow.
Finding C14 came from the cell count of release 1.0. Its hold buffers are
fixed in the constraints and the flow (R39), and its budgets in the
constraints (R42 to R49). Findings C15 to C27 came from a review of the
top's clock tree design (specification, Top clock tree) before it was
built, by working cases through it against the floorplan and the
partition budgets. No requirement was eased.


1 Findings
----------

The table gives each failing case, its severity, the fix, and the test or run
that covers it. Section numbers in the fix column refer to the Suriname-CTR
Specification. Bench runs are named as in the testbench make file, where
``bist_stuck`` is the ``bist`` test with a stuck bit planted in one macro
model. A test or run that does not exist yet is marked planned.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A ready registered at the partition pins pops a record that the top
       refuses, losing it after its counter was cleared, and sends the next
       record twice.
     - High
     - Credit-based partition spill heads, credits or skid buffers at every
       merge stage (7.1, 7.3).
     - Bench run ``spill``, random ``spill_tready`` back-pressure and exact
       host copies
   * - R2
     - Two updates to one bucket six cycles apart. The younger reads while the
       older sits in W2, outside the forwarding window, and one deduction is
       lost.
     - Medium
     - Forwarding covers every older operation until its write lands, five
       distances in a counter lane and seven in the meter lane (3.4, 4.3).
     - Bench run ``hazards``, same-index updates at distances 1 to 8 in both
       lane kinds, refill then update
   * - R3
     - With a 4-bit class, lane 1's {port, class} reached 1,023 in a
       512-counter lane, so ports 32 to 63 were always out of region.
     - Medium
     - Class is 3 bits and the flow index 13, so lane 1's index is 9 bits
       (2.1, 2.2).
     - Bench run ``relocation``, lane 1 at port 63 and class 7 with a
       full-lane region
   * - R4
     - The pipelined two-port March read word a while writing word a-1, which
       hides a coupling fault, and read word 127 on the edge it was written, a
       false failure on every two-port macro.
     - Medium
     - One operation per cycle on every macro, March C- in order, 10N cycles
       (10.1).
     - Bench runs ``bist``, all 192 macros pass, and ``bist_stuck``, where a
       bit planted stuck at 1 in one macro and at 0 in another is reported
       for those macros only
   * - R5
     - A host read 30 cycles after the sweep cleared a counter returned 3 while
       the record was still queued, and the bytes field could carry between
       the two 32-bit reads.
     - Medium
     - Accounting reads are posted read-and-clears whose records follow the
       lane's earlier records. A peek latches the whole word on its first read
       (7.5).
     - Bench run ``spill``, read-and-clear racing the sweep with exact
       totals, and a peek of a counter that carries past bit 31 between the
       reads
   * - R6
     - After power-up, random macro words decode as counts, uncorrectable
       errors and live region entries. A core reset dropped queued records of
       counters already cleared.
     - High
     - A core reset clears all counts, and the initialization pass writes the
       zero codeword everywhere while updates are refused (11.2, 11.4).
     - Bench run ``resets`` from randomized memories and a random start
       state, exact counts, and an update in the first cycle after
       initialization
   * - R7
     - An uncorrectable error found with a full spill queue had nowhere to go,
       because the update cannot stall and a counter is cleared only with room.
     - Medium
     - The operand is taken as zero and the update proceeds. The error is
       counted and latched, and its record waits in a pending slot (9.2).
     - Bench run ``ecc``, double-bit error planted by a raw write while
       ``spill_tready`` is low
   * - R8
     - Updates up to seven cycles old read buckets and profiles through
       collars already at test select and returned wrong colors. The select
       switch was never timed.
     - Medium
     - ``bist_mode`` first makes the partitions refuse updates, and the collars
       switch after the drain and back before the initialization pass, under
       an asserted guard (10.2, 10.4).
     - Bench run ``bist``, ``bist_req`` raised in mid-traffic and dropped,
       colors and counts checked across both changes
   * - R9
     - After an APB reset alone, a new read completed with the acknowledge of
       an older operation still waiting on spill room.
     - Medium
     - The APB half waits for the acknowledge to be low after reset, and the
       core half discards the response to a withdrawn request (8.1).
     - Bench run ``apb_reset``, APB reset at each cycle of an outstanding
       transfer, then an access in the first cycle after it
   * - R10
     - A profile written in the cycle that P1 read it returned undefined data,
       and the bucket kept wrong tokens until the next refill.
     - Medium
     - Profile writes go through a host slot and land at the end of the slot's
       C cycle (4.5).
     - Bench run ``profile``, profile rewrite under traffic to its buckets
   * - R11
     - Base 200 and limit 300 let meter index 80 relocate to 280, which the
       8-bit bucket address wrapped to another tenant's bucket 24.
     - Low
     - A relocated index at or above the lane size is out of region (2.3).
     - Bench run ``relocation``, relocated index 256 in the meter lane and
       512 in a counter lane
   * - R12
     - The platform macro Liberty adds 7.8 mW of clock power and 0.129 mW of
       leakage to each two-port macro's specified figure, so IR drop would be
       computed at several times that figure.
     - High
     - The power check reads a run-time Liberty copy without internal and
       leakage power and adds 1.5 mW and 0.4 mW per macro. IR drop is split
       2.4% top and 0.6% partition (13.6).
     - Partition sign-off power check: every macro's Liberty internal power
       is zero and the macros add up to 30.5 mW, their specified figures
   * - R13
     - A hub between C2 and C3 needed a 50 to 70 um strip between two
       partitions, against the 12 um channel limit.
     - High
     - Every gap between partitions is at most 12 um, and top logic stands in
       the notch strip, the margins and the channels (13.2).
     - Floorplan and scan check, every channel measured
   * - R14
     - The west arm had about 50 um of horizontal routing for 16 spill queues,
       and 1,104 spill wires with ring and test nets filled about 89% of it.
     - Medium
     - The first merge stage stands in the channel beside each partition, so
       one stream per partition and per column crosses the die (7.3).
     - Top global route without overflow, with its congestion map (run R24)
   * - R15
     - Scan flops, about five hold buffers on each of about 1,660 macro inputs
       and routing growth took the partition to 69% of a 15,800 um2 core.
     - Medium
     - The core is planned at 17,500 um2 and the box at about 700 by 350 um,
       both fixed from the first placed partition (13.1).
     - Trial placement of the partition, 58% before scan, clock tree and
       hold buffers (14.2); the routed partition, 60.7%
   * - R16
     - With 45% and 55% budgets at both ends, a ring hop between partitions
       left 20 ps for 134 um or more of wire.
     - Medium
     - Every path between two partitions passes a top register in the channel
       (13.2, 14.3).
     - Flat timing across both levels at the slow and fast corners on the
       routed top (run R24): partition to partition through the channel +84.2 ps
       of setup at SS and +32.0 ps of hold at FF
   * - S1
     - With full queues, 15 updates in 16 cycles and 262,143 packets of
       headroom (279,620 cycles), a counter could overflow while the host kept
       to a stall limit.
     - High
     - The sweep waits at a due counter until its queue has room. The host's
       duty is stated as stall cycles per window and read-and-clears per lane
       and window (6.2, 7.6).
     - Bench run ``spill``: sixteen counters over the threshold fill a lane's
       queue, the sweep waits at the first it cannot spill, and every count
       stays exact. Bench run ``duty`` (make duty-bound, run R64): the host
       stalls 110,592 of every 131,072 cycles and posts read-and-clears to
       the lane within its bound, every other merge source drains, so that
       the lane gets one beat in 40, a counter updated at 15 in 16 cycles
       passes threshold behind 505 due counters, and every count is exact.
       The count is first lost between 117,700 and 117,800 stall cycles
       (R63), and the run fails at 117,800 (make duty-over).
   * - S2
     - A refill just after a host bucket write used the old bucket's profile
       index.
     - Medium
     - The profile index is forwarded into stage C from the nearest older
       operation on the bucket (4.3).
     - Bench run ``profile``: a refill timed three cycles behind a host
       bucket write, and updates one to seven cycles behind one, use the new
       profile
   * - S3
     - No timing mode checked the collar select, and the assertion did not
       cover its settling time.
     - Medium
     - A guard of 4 cycles with no macro enabled before and after each change,
       asserted in the wrappers, and a timing run without the select's case
       analysis (10.4).
     - Collar select timing run on the routed and extracted partition at SS
       and FF, in ``make signoff`` (R64): setup +1,725.1 ps at SS over four
       cycles, and misses one cycle by 344.9 ps, hold +33.3 ps at FF over
       three; and bench run ``bist`` for the assertion
   * - S4
     - Host writes during initialization or BIST were lost but reported as
       successful.
     - Medium
     - Memory accesses then end with PSLVERR (8.3).
     - Bench runs ``bist`` (during BIST) and ``resets`` (REGION, COUNTER and
       CLEAR during initialization)
   * - S5
     - Posted read-and-clears had no defined outcome when the queue was full.
     - Medium
     - Four wait per lane, a fifth ends with PSLVERR, and the POSTED register
       shows the count (7.5).
     - Bench run ``spill``, five read-and-clears to one lane under
       back-pressure
   * - P1
     - A CLEAR or DRAIN write that met the first cycle of ``bist_mode`` was
       answered OKAY and then dropped without a trace.
     - Medium
     - The partition refuses memory accesses while ``bist_mode`` or
       initialization is seen, and sets STATUS[3] when a push meets the flush
       (8.3, 10.2).
     - Bench run ``bist``: a CLEAR and a DRAIN aimed at the first cycles of
       ``bist_mode``
   * - P2
     - A drain in progress survived a BIST run.
     - Low
     - BIST entry ends the drain lap (10.2).
     - Bench run ``bist``: DRAIN busy reads 0 after each run
   * - P3
     - A hold multiplexer stood between each macro output and its capture
       flop.
     - Medium
     - The capture flops load in every cycle (1.2).
     - Synthesized netlist with no cell between ``rdata_out`` and the capture
       flop, and the BIST unit run
   * - P4
     - The spill beat counter took its enable from ``spill_tready`` and missed
       placed timing at the top by 75 ps.
     - High
     - The counter counts one cycle behind the stream.
     - Top placement
   * - P5
     - The top had 8 scan chains for 11,119 flops, over the 1,000-flop limit.
     - Medium
     - The top has 14 chains of its own, and N = 110 (12.4).
     - Floorplan and scan check, and the scan flush
   * - C1
     - The partition was sized by a guessed cell growth of 30 % and routed at
       60.7 % of its core against its 62 % target.
     - Medium
     - The growth is measured (1.2515) and the core sized from it (13.7); the
       floorplan check holds the routed partition within half a point of 62 %.
     - Run R28, 61.9 % routed; the floorplan check failed the R24 partition
       at 60.67 %
   * - C2
     - Flat timing failed on scan_in to a scan flop inside u_part6 in the
       functional modes (-57.9 ps), against a 690 ps bound that nothing in the
       specification asks for.
     - Medium
     - With scan_en held low the top's functional and memory test constraints
       remove the scan flops' SI checks and the partition views' scan-input
       arcs (14.4).
     - Flat timing of R28 (no scan-input path in those modes), and the bench
       assertion that scan_en is low whenever test_mode is low and during each
       memory test
   * - C3
     - Mutants 19, 94 and 96 survived the top's mutant check.
     - Low
     - 94 is caught by a BIST request during the core reset in the bench run
       ``resets``; 19 and 96 change nothing at the ports, proved by
       equivalence and by a property.
     - Run R26 and ``make mutant-proofs`` in CI
   * - C4
     - The bench drove APB inputs on the sampling edge, so the two simulators
       saw accesses one pclk apart, and several checks measured their timing
       in the run.
     - Medium
     - APB inputs change 4 ns after the edge, BIST request and resets away
       from their sampling edges; the checks use fixed latencies.
     - All ten bench runs in both simulators with equal figures and cycle
       counts (run R33), each random draw in a statement of its own
   * - C5
     - The host duty bound on ``spill_tready`` had no run at the exact bound.
     - Medium
     - A bench run stalls exactly 110,592 of every 131,072 cycles with one
       counter at the highest rate in a lane held to its 1/40 merge share
       (7.3, 7.6).
     - ``make duty-bound`` in ``make signoff``; 117,800 stall cycles a window
       fail the exact-count check (make duty-over), and 117,700 pass (R63)
   * - C6
     - The top's row channel overflowed where it meets the column channels,
       and detailed routing left 170 violations there.
     - Medium
     - An 11.93 um row channel and soft placement blockages over the channel
       crossings (13.7).
     - Run R28, routed with no violations
   * - C7
     - Input port paths of the top carry hold buffers that the repair, timing
       SS and FF in one session, finds needed but that timing at FF alone
       does not; flat timing reads upd4_data[27] at -4.0 ps.
     - Low
     - The routed repair takes hold buffers of the estimated stages off paths
       near their setup limit where the extracted layout keeps the hold
       margin in every scene.
     - Flat timing of the R28 trial, 72 of 72; a 5 ps reserve left one path
       at -1.0 ps
   * - C8
     - Every mode holds ``scan_en`` by case analysis, so the flow gave the
       scan enable tree no slew, and sign-off found 47 scan enable pins at
       0.45 ns against 0.32 ns.
     - Medium
     - The top's electrical repair and reports release ``scan_en`` in shift
       mode, with no path from it timed, and hold it again for the timing
       repair. Released for whole stages it drew 1,422 and 6,442 hold
       buffers, and holding the tree as built overflowed the row channel.
     - Top sign-off of R28 (failed); the R30 layout read 252.6 ps at the worst
       SE pin released, 59.3 ps held; electrical check of the top's sign-off
       in R30 and R31
   * - C9
     - A setup repair removed the port buffer of ``presetn``.
     - Medium
     - Port buffers are kept from later repairs.
     - Top sign-off of R28 (failed); not signed off since
   * - C10
     - A partition grid strap pair landed inside the east macro column, and
       its M4 via pad stood 32 nm from the router's wire on a macro pin.
     - Medium
     - Row end strap pairs keep out of the pin band inside a macro's side.
     - Top sign-off DRC of R28 (98 markers in three partitions); the deck on
       a clip of the new partition (no marker)
   * - C11
     - The router ran short M1 wires beside cell pins and widened the metal
       round the pins' V0 on both sides (V0.M1.AUX.3).
     - Medium
     - The top routes its signals from M2 to M7 (13.5).
     - Top sign-off DRC of R28 (one marker) and R30 (two in the sampled
       windows); R31, no marker in the sampled windows
   * - C12
     - The flow's own extractor read the top's clock wires up to 19 ps
       faster than the sign-off run's, so a hold path that the flow passed
       at +8.1 ps missed by 4.2 ps in sign-off.
     - High
     - The top's routed stages and final reports, both levels' timing
       views and clock reports, and flat timing extract with OpenROAD's
       extractor from the routed DEF, as the sign-off run does.
     - Top sign-off of R30 (failed); the same layout with the sign-off
       parasitics in the flow's session (-11.3 ps); top sign-off of R31,
       +9.7 ps setup and +11.0 ps hold against the flow's +5.1 and +9.1 ps
   * - C13
     - Flat timing places the port budgets against a partition register,
       whose late clock arrival at SS stood 21.2 ps after the top
       register's that the top's own timing uses, so an input port path
       missed by 3.1 ps in flat timing only.
     - Medium
     - The top's routed repair times the input ports 15 ps later for setup
       and 8 ps earlier for hold; sign-off, flat timing and the views keep
       the specification's budgets (14.4).
     - Flat timing of R29 and R30 (70 of 72); trial g of R30 and R31 (72 of
       72); R44 (72 of 72); R46 and R49 (70 of 72, an update port at -3.3 ps,
       listed as pending)
   * - C14
     - The top carried 23,508 hold buffers, 36 % of its cells. The router's
       hold repair padded every end that met hold narrowly, the first spill
       stage's entries above all; the buffers of the estimated stages came
       off only near the setup limit; and the update port registers took six
       to eight small buffers a bit. The partition budgets gave every pin
       class the same shares and no least arrival, so the top overran five
       classes while their paths closed.
     - Medium
     - Hold repair pads only the ends that miss its margin, the routed repair
       trims the estimated stages' buffers on every path, along chains of
       delay cells too, and gives a delay cell a smaller one where it cannot
       take it off; delay cells serve hold at the top. Each partition pin
       class has its own setup share and least arrival or hold time (14.3),
       the partitions are balanced to the top's registers, and the top's
       repair holds its side of every partition pin to its class's budget.
     - Cell report of R32, R37 and R39 (1,110 hold buffers at the top); the
       budget check of R39 failed on 20 rows, those of R42 and R46 pass, as
       does that of the sign-off run R49
   * - C15
     - The top's clock tree design (specification 12.5) put the balance
       pads of each partition pin after its tap, so that only the latest
       partition shared its clock path with its group as far as the tap;
       the others kept 2 x 315 to 2 x 442 ps of uncommon path at SS.
     - High
     - Pads in front of each tap move the partition and its groups
       together; a side gets pads of its own only for its difference.
     - Clock tree stage of R56 and later (tap pads 0 to 10, pin pads 0 to
       4 a partition)
   * - C16
     - A tolerance of 6 ps on the average of SS and FF cannot be met with
       whole pads of about 16 ps there.
     - High
     - Each branch takes the whole number of pads nearest to its need and
       keeps them within 0.6 of a pad, about 10 ps (12.5).
     - Tap balance of R58 (worst side within 10 ps after the routed trim)
   * - C17
     - Balancing on the average of SS and FF leaves a pad-heavy tap late at
       SS and early at FF against a wire-heavy one, by up to about 15 ps,
       which adds to every path between groups.
     - Medium
     - Not removed; the clock report gives every register class's mean
       and spread at SS and at FF, and 12.5 states the size of the effect.
     - Clock reports of R57 and R58 (partition offsets from -17 to +15 ps
       between the corners)
   * - C18
     - Grouping by the nearest partition clock pin cut the column channels
       at their middle and put half of a partition's first merge stage,
       and every row-channel register, in another partition's group.
     - Medium
     - A register joins the group of the partition that it launches into,
       or else of the one that it captures from; only registers that touch
       no partition go by distance.
     - Group sizes of R57 and R58 (each partition's first stage in its own
       group)
   * - C19
     - Short paths across a group border carry the derate of a clock path
       that parts at the multiplexer.
     - Low
     - Fewer such paths through C18; the rest are repaired for hold as
       before.
     - Hold buffers of R58
   * - C20
     - The north pipes' port registers joined the south partition's group,
       so their paths to their own partition still parted at the
       multiplexer.
     - Medium
     - Tried as proposed (R57): fed from the north partition's tap, 190 um
       away, the north pipes' port group was the tree's latest branch and
       set its insertion. The port registers form port groups at the
       nearest tap instead, and their paths part at the multiplexer, as
       in release 1.1.
     - Clock tree stage of R57 (target 498.6 ps) against R58 (454.2 ps)
   * - C21
     - Groups of very different size: u_part5's holds about 4,200 registers
       over 200 um, the smallest about 600.
     - Low
     - Not changed; each group's mean is balanced by measure, and the
       clock report gives each class's spread.
     - Clock reports of R57 and R58
   * - C22
     - The scan clock's path, the APB multiplexer's place and the clock
       that the APB tree is balanced to were not stated.
     - Medium
     - 12.5 states that the APB tree is padded to the core tree's mean of
       ``core_clk``; the routed stage now pads it again or takes pads off,
       since R56 left it 75 ps early after the routed trim.
     - ECO trim of R57 and R58 (APB within 2 ps of the core's mean)
   * - C23
     - Trunk lines that run together are built as separate lines.
     - Low
     - Not changed; noted in 12.5 for a later release.
     - None
   * - C24
     - The layers of the trunk runs and the per-um delay were stated for M5
       alone.
     - Low
     - 12.5 gives the layers and the routed delay per um at both pitches
       tried.
     - Routed lines of R55 and R56
   * - C25
     - The bound of 60 um of wire behind a leaf buffer does not follow from
       16 registers within 40 um, and no clock slew limit was stated.
     - Low
     - The claim is removed; 12.5 states the builder's 60 ps slew limit and
       cluster size, which sign-off's clock checks measure.
     - Sign-off clock checks of the release run
   * - C26
     - The partition's insertion at FF was given as 163.6 ps in 12.5 and
       162.7 ps in 14.3.
     - Low
     - The first is release 1.1's partition (R49), the second R45's; both
       are replaced by the partition of release 1.2 in the balance, which
       reads the partition's own clock report.
     - Clock reports of R57 and R58
   * - C27
     - Several figures of 12.5 did not follow from its numbers (repeater
       counts, the shortest line, the uncommon path of release 1.1).
     - Low
     - Corrected in 12.5.
     - None
