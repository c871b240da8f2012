Bench, coverage and mutants on the RTL
======================================

The sign-off tool's function checks ran on the whole RTL at ``LANES`` = 4
(``signoff run signoff/obmc.toml --only lock,design,bench,coverage,mutants``).
The first run, at commit 868e1af, failed one bench run::

    FAIL  bench        15 of 16 items passed, 59 s
        fail run/test=mismatch,seed=6: BENCH FAIL: mismatch, MISMATCH_COUNT: register 0x01c reads 0x00000003 ...

The case puts an OBMC block record before the first frame-start record, which
the block must drop. The bench had paired a command with it and expected
seven mismatches where the design correctly counted three. With the bench
fixed (commit c521182) every run passed, and the mutant bars were met with six
survivors. Three of them were in the cache's replacement (a pending bit
ignored, one way's key never written, one set's pointer stuck). They added
AXI reads but never changed a sample, so the new ``thrash`` case (1,408
distinct lines over all 64 sets and four ways) counts the reads, and fails
when any line is read twice. It caught all three on their mutated designs
(2,512, 1,432 and 1,418 reads against 1,408).

.. list-table::
   :header-rows: 1

   * - Run
     - Bench
     - Coverage (lines, branches)
     - Mutants, all
     - Mutants, control
     - ``obmc64_cycles``
   * - before the thrash case (build/signoff/mut2)
     - 16 of 16
     - passed
     - passed, 4 survivors
     - passed, 2 survivors
     - 2,232.5
   * - with the thrash case and the retimed cache tags (build/survivors/signoff2)
     - 16 of 16
     - 99.36%, 98.94%
     - 27 of 30
     - 18 of 20
     - 2,236.5

The remaining survivors of the second draw are listed in ``tb/mutants.rst``
with the reason that no test at the block's ports can show them. Two of them
(0 and 98) need three allocations in one set while a way is pending, which the
sequencer never makes. They are left to a directed test of the cache alone,
which is not written yet.
