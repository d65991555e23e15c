.. ===========================================================================
.. bench_mutants_part_select.rst : run B1, the unmutated design failed
.. ===========================================================================

======================================================
Run B1: the mutant run failed with no mutant on
======================================================

The first mutant run of the top stopped before drawing any mutant, because
the workload run failed on the RTL as the mutation front end reads it,
while the same bench passed on the RTL itself.

.. code-block:: text

   ERROR mutants  0 of 1 items passed
     run test=workload ... does not pass on the RTL as Yosys reads it:
     BENCH FAIL cycle 12092: traffic did not drain in 12000 cycles

The short-batches run read another batch's runs at cycle 276. Swapping in
the front end's version of one merge unit at a time left only the
prefetcher failing, and a random comparison of the two versions of that
unit diverged at the first request to engine 2. The request fields were
written at a variable offset (``req_tag[batch_engine*TAG_W +: TAG_W]``),
which the front end returned as a shift of an 8-bit mask that the simulator
then evaluated at 8 bits, so engines 2 and 3 never received a tag or grant.

The request fields are now written in a loop over the engines at constant
offsets (commit fb2cf4c). The comparison then ran 200,000 random cycles
without a difference, the bench passed in both readings, and the mutant run
passed its bars with four survivors.

========================  ======  ======
Figure                    B1      after
========================  ======  ======
All mutants caught        \-      26/30
Control mutants caught    \-      20/20
========================  ======  ======
