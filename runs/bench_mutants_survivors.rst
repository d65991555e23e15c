.. ===========================================================================
.. bench_mutants_survivors.rst : run B2, better tests for survivors
.. ===========================================================================

=============================================
Run B2: tests for the surviving mutants
=============================================

The mutant run after B1 left four survivors. Two of them were answered with
new checks in the testbench (commit 086730f), and the run then caught 28 of
30 mutants and all 20 control mutants.

========  ================================================  ==========================================
Survivor  Mutant                                            Answer
========  ================================================  ==========================================
0         Engine fold: ``through[2]`` stuck at 1, an extra  Caught by long_grant, which now counts RUNS
          run boundary at the length limit                  exactly behind full prefetch buffers
7         Engine 0, descriptor entry 6: the tag register's  Not observable: the register is always
          clock gate does not open in reset                 written before it is read
11        Register file: one bit of the last error sample   Caught by core_reset, which releases the
          has the wrong reset value                         reset at each clock phase with a drop
                                                            before the first snapshot
24        Configuration send: the last sample of the core   Not observable within the interface: the
          reset level inverted                              set is sent again while unchanged
========  ================================================  ==========================================

Survivor 24 lengthens a lone configuration write from at most 7 to at most
13 hclk cycles of ``STATUS.CONFIG_BUSY``. The interface allows 20, so no
check of the specification can tell it apart. Both remaining survivors are
listed as weaknesses in the testbench's cover, not as misses.
