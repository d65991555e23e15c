.. ===========================================================================
.. sizing_descriptors.rst : run S1, engine size against DESCRIPTORS
.. ===========================================================================

=====================================
Run S1: engine size and DESCRIPTORS
=====================================

The engine was synthesized at the slow corner and the real clock, with the
func constraints, for three values of ``sbt_pkg::DESCRIPTORS``. Only the
package changed between the runs. Counts exclude the four run-table macros.

===========  ======  ======  ===========
DESCRIPTORS  Cells   Flops   Clock gates
===========  ======  ======  ===========
24           17,427  7,211   94
32           18,481  7,749   118
36           19,097  8,030   130
===========  ======  ======  ===========

Each descriptor costs about 200 cells, so the allowed range of 24 to 36
spans only 1,700 cells, and every value lies below the plan's estimate of
24,000. DESCRIPTORS was set to 36, the value nearest that estimate, in
commit fa8bef2. The rest of the gap is the plan's estimate itself: the
capture FIFO, fold and run build came out smaller than it assumed. No logic
was added to reach a size.

Not checked here: timing at 24 and 32 descriptors. The testbench passed its
twelve runs at 24 and at 36.
