.. ===========================================================================
.. R34_bist_faults.rst
.. Memory test with cell faults and random start states
.. ===========================================================================

R34 Memory test with cell faults and random start states
========================================================

R27 ran the memory test on both routed levels from an unknown start state,
with only stuck bits planted in the macro models. The models now also plant
the other fault classes that March C- is meant to find, and the runs also
start from random states. The models share their fault code in one include,
``rtl/models/macro_faults.svh`` (commit 3440ff9). It is named from the
project root, which every simulation of the project runs from and which the
sign-off command's bench and gate simulation builds search with -I. The
plusargs are listed below. Each fault class takes a comma-separated list of
instance texts, matched as the stuck texts are.

=========================  ==============================================  ==========================================
Plusargs                   Fault                                           First failing address under March C-
=========================  ==============================================  ==========================================
``+no_rise_macro``,        bit ``transition_bit`` of word                  ``transition_word``
``+no_fall_macro``         ``transition_word`` cannot rise, or fall
``+coupling_macro``        a write that raises bit ``coupling_bit`` of     ``victim_word``
                           ``aggressor_word`` inverts that bit of
                           ``victim_word``
``+alias_macro``           address ``decoder_word`` selects word           the higher of the two addresses
                           ``alias_word``, so two addresses reach one
                           cell and one cell is reached by none
``+open_macro``            address ``decoder_word`` selects no word,       ``decoder_word``
                           writes are lost and reads return ones
=========================  ==============================================  ==========================================

Without these plusargs every instance keeps its previous access statements.
The clean and stuck runs printed logs identical to those before the change,
line for line. The ten runs of the testbench passed before and after it
with the same output, except that in the stuck run the planting messages
at time 0 carry another block label (``unnamedblk4`` for ``unnamedblk3``)
and the 64x21 macros print theirs last. The testbench now also checks the first failing address of each
planted macro against the table above (commit eedef38). The new targets
``make bist-gate-transition``, ``bist-gate-coupling`` and
``bist-gate-decoder`` (commit 6dc0df3) each plant one class in six macros of
six partitions, two of each macro type. ``make bist-gate-random`` runs the
clean design from two random start states, seeds 1 and 2, in which every
flip-flop and latch of both netlists starts from a drawn value and the
macro contents start unknown. The simulator's two-state mode with a random
start of the whole top, macro contents included, passed once from seed 1,
but it took 63 minutes against about 10 s for the four-state run, so it is
not among the targets.

The runs took the final netlists of R31 and ran on three cores, about 15 s
each, except the two-state run. Four further runs were made on bad inputs to see each new check
fail: a transition bit (40) that the 21-bit macros can't hold, a coupling
fault whose aggressor is its own victim, the decoder run on a copy of the
partition netlist with address bits 0 and 1 of the profile macro swapped at
both ports, and a random start on the copy with the profile macro's data
input bit 0 tied high that R27 used.

====================================  =======  ======  ====  ==========================================  =======
Run                                   Start    Cycles  Pass  Fail                                        Verdict
====================================  =======  ======  ====  ==========================================  =======
bist-gate                             unknown  4,051   192   none                                        PASS
bist-gate-stuck                       unknown  4,051   104   88, every one planted                       PASS
bist-gate-transition                  unknown  4,051   186   6, every one planted, at 37                 PASS
bist-gate-coupling                    unknown  4,051   186   6, every one planted, at 45                 PASS
Coupling, aggressor 45 and victim 20  unknown  4,051   186   6, every one planted, at 20                 PASS
bist-gate-decoder                     unknown  4,051   186   3 aliases at 50, 3 open addresses at 12     PASS
bist-gate-random, seed 1              random   4,051   192   none                                        PASS
bist-gate-random, seed 2              random   4,051   192   none                                        PASS
Two-state random start, seed 1        random   4,051   192   none                                        PASS
Transition bit 40                     unknown  4,051   188   4, 6 expected                               FAIL
Coupling word 45 on itself            unknown  4,051   192   none, 6 expected                            FAIL
Decoder, profile address swapped      unknown  4,051   186   6, one at 49 where 50 is expected           FAIL
Random seed 1, profile bit 0 tied     random   4,051   184   macro 18 of each partition, none planted    FAIL
====================================  =======  ======  ====  ==========================================  =======

The cycle count is the same in every run, and BIST_CYCLES read 4,046. The
swapped address bits pass unnoticed in every profile macro without a
planted fault, since a permutation of addresses is no fault of a memory.
The planted alias shows it, because the cell that it reaches sits at
another address. The lines below are from the decoder run, the two random
starts and the swapped netlist.

::

    bist_gate: decoder fault at address 12 expected in 6 macros (alias of word 50 '...', no word '...')
    bist_gate: partition 0 macro 17  BIST_RESULT c0000032  fail  planted  bucket macro 1
    bist_gate: partition 2 macro  3  BIST_RESULT c000000c  fail  planted  counter lane 0 macro 3
    BIST GATE PASS: 4051 cycles, 186 of 192 macros pass, 6 planted faults reported

    bist_gate: start state at the ports: spill_tdata 000000000000430900b7a21976c8e8e2, spill_tvalid 1, color_valid 11100110
    BIST GATE PASS: 4051 cycles, 192 of 192 macros pass, 0 planted faults reported
    bist_gate: start state at the ports: spill_tdata 000000000000f6fe00328a88a2638365, spill_tvalid 1, color_valid 10001000
    BIST GATE PASS: 4051 cycles, 192 of 192 macros pass, 0 planted faults reported

    bist_gate: ERROR partition 6 macro 18: first failing address 49, expected 50
    BIST GATE FAIL: 1 errors

All six targets are among the own checks of ``make signoff``. They remain
zero-delay runs: the cells have no delays and the macro models no timing,
and no SDF was annotated. The at-speed timing of the memory test mode rests
on the sign-off command's setup and hold checks in the bist mode at both
levels. Not tested: coupling between two bits of one word, which the solid
data backgrounds of the engine can't find, idempotent and state coupling
faults, and faults of the two-port macros' read and write decoders apart
from each other.
