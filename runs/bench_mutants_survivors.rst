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

Open-batch check
================

The runs_of_one run now also streams one open batch of 2,048 primitives in
runs of one into engine 2, with the header paired with the first beat, a
full beat every cycle and a full alignment mask asked every cycle. Its
raster rate is taken from ID 256 to ID 1,792 of the batch and is cut at the
batch's last beat, so it counts only IDs delivered while the batch is still
being captured. The run prints it as ``open_batch_rate`` and fails below
3.95.

The following table gives the figure on the RTL before and after the run
reader and prefetcher were changed to stream open batches.

=========================  ==========  ==========
Figure                     Before      After
=========================  ==========  ==========
open_batch_rate            2.275       4.000
Open-batch window          545 cycles  384 cycles
IDs in the window          1,240       1,536
=========================  ==========  ==========

Before the change the window ended at the batch's last beat, 1,496 IDs into
the batch, because the run table had filled and held capture back.

The mutant draws were repeated on the changed RTL with the new check, and on
the earlier RTL with the earlier testbench, with the results in the
following table.

======  ================  ================  ==========================================
Level   Earlier RTL       Changed RTL       Survivors on the changed RTL
======  ================  ================  ==========================================
top     28/30, 20/20      28/30, 20/20      7 and 24, as above
engine  26/30, 15/20      26/30, 16/20      4, 11, 24 and 29; control 91, 95, 98, 102
merge   29/30, 18/20      29/30, 18/20      9; control 93 and 108
======  ================  ================  ==========================================

Every survivor on the changed RTL is a mutant that also survived on the
earlier RTL, drawn under a new number where the changed files moved the
draw (engine 23 is now 24, merge control 107 is now 108). The earlier
engine control survivor 99, in the run reader's written-run limit, is no
longer drawn. No new survivor needed a test or an answer.
