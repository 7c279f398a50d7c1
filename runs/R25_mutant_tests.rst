.. ===========================================================================
.. R25_mutant_tests.rst
.. Bench checks for the top's surviving mutants
.. ===========================================================================

R25 Tests for surviving mutants
===============================

The top's mutant check passed in R23 and R24 with six survivors. New bench
checks (commit 3a0d4dc) catch three of them. Each was planted by hand,
behind a plusarg and in the named instance only, in a scratch copy of the
RTL, and the bench failed as listed below, while the same copy without it
passed.

======  ==========================================  =====================================================
Number  Check                                       Failure with the mutant
======  ==========================================  =====================================================
15      ecc: two more posted clears a lane, one     pipe 3 lane 1: host-clear record of index 43,
        update apart                                expected index 201 next
33      ecc: a single error in data bits 7p to      pipe 2 lane 2 CORRECTED: read 00000008,
        7p+6 of every lane of pipe p                expected 00000007
97      bist_stuck: a bit stuck at 0 in macro 3     pipe 6 macro 3 with bit 5 stuck: BIST_RESULT
        of every counter lane                       80000000, expected c0000000
======  ==========================================  =====================================================

The sign-off command's bench and mutant checks of the top then ran on that
commit's bench (``--only bench,mutants``):

::

    PASS  bench        15 of 15 items passed, 98 s
    PASS  mutants      2 of 2 items passed, 1116 s
            note: survivor 19 (all): rtl/ctr_spill_column.sv:107 ... path_empty
            note: survivor 94 (control): rtl/ctr_part.sv:565: u_part5.u_bist.init_busy stuck at 0 ...
            note: survivor 96 (control): rtl/ctr_part_registers.sv:455: '!maint_enable' stuck at 1 ...

The three left appear not to be observable at the top's ports, by the
reasoning below. None of it is proved, and each still needs a test or a
proof.

* 19: a record waits in source 1's buffer with the column's output register
  empty only when the column has no credits left, and then at least four
  records lie further downstream, so the overall empty flag is low either
  way.
* 94: the mutant lets u_part5 request its test during initialization. The
  BIST engine holds the request until initialization ends, and the run's
  length is set by the slowest partition, so bist_cycles stays at 4,051.
* 96: the mutant differs only in the first cycle after maintenance
  resumes, when no host access can be waiting without having been aborted
  already.

The ecc run grew from about 4 to 13 s, and the ten runs take about 41 s in
Verilator. In the project's second simulator only the ecc and bist_stuck runs
were run again.
