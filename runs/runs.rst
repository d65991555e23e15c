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
ideal clocks. Routed figures come from the whole sign-off run, with
extracted parasitics. Area is standard-cell area without macros or
partitions. Overflow is the worst global-route cell. A dash marks a figure
that the stage does not give. Runs R1 to R3 used the routing flow as
committed in c6ca99b.

=====  =======  ======  ==========  ========  ========  ========  ========  =====  ========
Run    Commit   Level   Stage       WNS       TNS       Hold WNS  Overflow  DRC    Area um2
=====  =======  ======  ==========  ========  ========  ========  ========  =====  ========
S1     fa8bef2  engine  synthesis   \-        \-        \-        \-        \-     \-
P1     9e7b03d  top     placement   -637.9    -85204.8  +19.5     \-        \-     \-
P2     6951ad4  engine  placement   +46.0     0.0       -4.7      \-        \-     5673
P2     6951ad4  merge   placement   -14.9     -23.6     -5.3      \-        \-     5038
P2     6951ad4  top     placement   -149.3    -1300.8   -2.2      \-        \-     \-
P3     1c8e2ba  top     placement   +62.1     0.0       +7.9      \-        \-     \-
R1     c6ca99b  engine  sign-off    +15.2     0.0       -28.5     0         0      6084
R2     c6ca99b  engine  sign-off    +14.7     0.0       -34.6     0         0      6047
R3     c6ca99b  merge   global rt   \-        \-        \-        270%      \-     \-
R6     5b7f3ed  merge   sign-off    -29.7     -19837.7  -18.5     0         \-     5349
R7     b274a9b  engine  sign-off    +8.7      0.0       +8.2      0         0      4823
R7     b274a9b  merge   sign-off    +3.8      0.0       -1.6 (a)  0         0      4010
T1     02a4423  top     sign-off    -88.5     -289.9    +5.4 (b)  66 edges  \-     \-
B1     076a04b  top     mutants     \-        \-        \-        \-        \-     \-
B2     086730f  top     mutants     \-        \-        \-        \-        \-     \-
=====  =======  ======  ==========  ========  ========  ========  ========  =====  ========

(a) At SS, one endpoint. Hold at FF is +8.9 ps. (b) From the flow's routed
report at FF. The sign-off run found no hold miss.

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
R1     route_engine.rst
R2     route_engine.rst
R3     route_merge.rst (also the scratch trials R4 and R5)
R6     signoff_r7.rst (its failures, read after the run)
R7     signoff_r7.rst
T1     signoff_r7.rst
B1     bench_mutants_part_select.rst
B2     bench_mutants_survivors.rst
=====  ================================================================
