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
P4     862770e  top     placement   +128.8    0.0       +7.9      \-        \-     \-
R8     272a84e  engine  sign-off    +13.6     0.0       +6.9      0         0      4818
R8     272a84e  merge   sign-off    -3.7      -3.7      +0.7 (a)  0         0      4009
T2     862770e  top     sign-off    +99.7 (c) 0.0 (c)   -15.0 (d) 0         \-     \-
R9     cb8b342  engine  routed (c)  +12.5     0.0       -3.5      \-        \-     \-
R9     cb8b342  merge   routed (c)  -13.3     -108.4    -7.2 (a)  \-        \-     \-
R10    b06fd51  merge   routed (c)  -21.2     -111.9    -6.8 (a)  \-        \-     \-
R11    63a59ce  engine  sign-off    +13.2     0.0       +5.7      0         0      4823
R11    85703d6  merge   sign-off    +2.4      0.0       +0.7 (a)  0         0      4009
T3     6254c2a  top     sign-off    +48.3     0.0       +10.7     0         0      4044
=====  =======  ======  ==========  ========  ========  ========  ========  =====  ========

(a) At SS, the worse corner for this level. (b) From the flow's routed
report at FF. The sign-off run found no hold miss. (c) From the flow's
routed report: run T2 was stopped in drc once its other items were read,
and runs R9 and R10 were judged on the flow's report alone. (d) Shift mode,
at SS. Run R11's merge is run R8's layout (the same DEF and netlist) after
the threshold swap stage of commit 85703d6. Run T3 was routed at commit
75843ad, its GDS streamed again at commit 85703d6, and signed off at commit
6254c2a.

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
P4     the floorplan document, section 5 (retiming registers)
R8     signoff_r11.rst
T2     signoff_r11.rst
R9     signoff_r11.rst
R10    signoff_r11.rst
R11    signoff_r11.rst
T3     signoff_r11.rst
B1     bench_mutants_part_select.rst
B2     bench_mutants_survivors.rst
=====  ================================================================
