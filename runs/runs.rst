.. ===========================================================================
.. runs.rst : table of the runs that decided something
.. ===========================================================================

===================
Partington-SBT runs
===================

1. Runs
=======

Each run is listed with the commit that it was made from, the stage that it
reached and its figures. Setup is at SS and hold at FF, both with 5% OCV and
the clock uncertainties, in ps. Placed figures use estimated parasitics and
ideal clocks. Area is standard-cell area without macros or partitions. A
dash marks a figure that the stage does not give.

=====  =======  ======  ==========  ========  ========  ========  ========  =====  ========
Run    Commit   Level   Stage       WNS       TNS       Hold WNS  Overflow  DRC    Area um2
=====  =======  ======  ==========  ========  ========  ========  ========  =====  ========
S1     fa8bef2  engine  synthesis   \-        \-        \-        \-        \-     \-
P1     9e7b03d  top     placement   -637.9    -85204.8  +19.5     \-        \-     \-
P2     6951ad4  engine  placement   +46.0     0.0       -4.7      \-        \-     5673
P2     6951ad4  merge   placement   -14.9     -23.6     -5.3      \-        \-     5038
P2     6951ad4  top     placement   -149.3    -1300.8   -2.2      \-        \-     \-
P3     1c8e2ba  top     placement   +62.1     0.0       +7.9      \-        \-     \-
B1     076a04b  top     mutants     \-        \-        \-        \-        \-     \-
B2     086730f  top     mutants     \-        \-        \-        \-        \-     \-
=====  =======  ======  ==========  ========  ========  ========  ========  =====  ========

2. Records
==========

The records below give the cause and fix behind each run.

=====  ================================================================
Run    Record
=====  ================================================================
S1     sizing_descriptors.rst
P1     place_top_capture_enable.rst
P2     place_top_capture_enable.rst (the run after the fix)
P3     the floorplan document, section 5 (pin registers beside their pins)
B1     bench_mutants_part_select.rst
B2     bench_mutants_survivors.rst
=====  ================================================================
