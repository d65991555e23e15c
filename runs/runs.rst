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

===  =======  ======  ==========  =========  ========  =========  ========  ===  ========
Run  Commit   Level   Stage       WNS        TNS       Hold WNS   Overflow  DRC  Area um2
===  =======  ======  ==========  =========  ========  =========  ========  ===  ========
S1   fa8bef2  engine  synthesis   \-         \-        \-         \-        \-   \-
P1   9e7b03d  top     placement   -637.9     -85204.8  +19.5      \-        \-   \-
P2   6951ad4  engine  placement   +46.0      0.0       -4.7       \-        \-   5673
P2   6951ad4  merge   placement   -14.9      -23.6     -5.3       \-        \-   5038
P2   6951ad4  top     placement   -149.3     -1300.8   -2.2       \-        \-   \-
P3   1c8e2ba  top     placement   +62.1      0.0       +7.9       \-        \-   \-
R1   c6ca99b  engine  sign-off    +15.2      0.0       -28.5      0         0    6084
R2   c6ca99b  engine  sign-off    +14.7      0.0       -34.6      0         0    6047
R3   c6ca99b  merge   global rt   \-         \-        \-         270%      \-   \-
R6   5b7f3ed  merge   sign-off    -29.7      -19837.7  -18.5      0         \-   5349
R7   b274a9b  engine  sign-off    +8.7       0.0       +8.2       0         0    4823
R7   b274a9b  merge   sign-off    +3.8       0.0       -1.6 (a)   0         0    4010
T1   02a4423  top     sign-off    -88.5      -289.9    +5.4 (b)   66 edges  \-   \-
B1   076a04b  top     mutants     \-         \-        \-         \-        \-   \-
B2   086730f  top     mutants     \-         \-        \-         \-        \-   \-
P4   862770e  top     placement   +128.8     0.0       +7.9       \-        \-   \-
R8   272a84e  engine  sign-off    +13.6      0.0       +6.9       0         0    4818
R8   272a84e  merge   sign-off    -3.7       -3.7      +0.7 (a)   0         0    4009
T2   862770e  top     sign-off    +99.7 (c)  0.0 (c)   -15.0 (d)  0         \-   \-
R9   cb8b342  engine  routed (c)  +12.5      0.0       -3.5       \-        \-   \-
R9   cb8b342  merge   routed (c)  -13.3      -108.4    -7.2 (a)   \-        \-   \-
R10  b06fd51  merge   routed (c)  -21.2      -111.9    -6.8 (a)   \-        \-   \-
R11  63a59ce  engine  sign-off    +13.2      0.0       +5.7       0         0    4823
R11  85703d6  merge   sign-off    +2.4       0.0       +0.7 (a)   0         0    4009
T3   6254c2a  top     sign-off    +48.3      0.0       +10.7      0         0    4044
B3   5b64c86  all     mutants     \-         \-        \-         \-        \-   \-
T4   6740dfd  top     drop (e)    +78.8      0.0       +5.5       \-        \-   \-
C1   (f)      engine  routed (c)  +13.2      0.0       -3.2       \-        \-   \-
C1   (f)      merge   routed (c)  -0.7       -1.1      -7.8       \-        \-   \-
C1   (f)      top     routed (c)  +112.3     0.0       +12.8      \-        \-   \-
C2   (g)      top     routed (c)  +82.0      0.0       +13.0      \-        \-   \-
T5   dad9d07  top     drop (e)    +114.6     0.0       +11.3      \-        \-   \-
T6   25d8334  top     drop (e)    +73.7      0.0       +10.8      \-        \-   \-
R12  549808c  engine  sign-off    +15.8      0.0       +9.8       0         0    4691
R12  549808c  merge   sign-off    +10.7      0.0       +10.0 (i)  0         0    3975
T7   549808c  top     sign-off    (h)        (h)       (h)        0         \-   \-
R13  39453b0  engine  sign-off    +11.6      0.0       +9.7       0         0    4693
R13  39453b0  merge   sign-off    +11.5      0.0       +9.4       0         0    3973
T8   39453b0  top     sign-off    +105.0     0.0       +12.6      0         0    3592
A1   616cf07  top     views (j)   \-         \-        \-         \-        \-   \-
A2   616cf07  top     views (j)   \-         \-        \-         \-        \-   \-
A3   27a510b  top     views (j)   \-         \-        \-         \-        \-   \-
A4   27a510b  top     views (j)   \-         \-        \-         \-        \-   \-
E0   (k)      engine  slack (l)   +11.6      0.0       +4.7       \-        \-   4693
E0   (k)      merge   slack (l)   +11.5      0.0       +4.4 (a)   \-        \-   3973
E0   (k)      top     slack (l)   +105.0     0.0       +7.6       \-        \-   3592
E1   (m)      engine  routed (c)  +7.9       0.0       -5.3       \-        \-   \-
E2   794c2f9  engine  routed (c)  -32.0      -425.6    +5.3       \-        \-   \-
E2   794c2f9  merge   routed (c)  -41.9      -504.4    +5.2       \-        \-   \-
E3   f0df08d  engine  sign-off    +8.5       0.0       +4.7       0         0    4719
E3   f0df08d  merge   sign-off    +12.1      0.0       +5.1 (a)   0         0    3984
E3   f0df08d  top     sign-off    +105.0     0.0       +8.1       0         0    3609
R14  977b5ea  engine  sign-off    +11.6      0.0       +9.7       0         0    4693
R14  977b5ea  merge   sign-off    +11.5      0.0       +9.4 (a)   0         0    3973
T9   977b5ea  top     sign-off    +105.0     0.0       +12.6      0         0    3592
E4   977b5ea  engine  sign-off    +8.5       0.0       +4.7       0         0    4719
E4   977b5ea  merge   sign-off    +12.1      0.0       +5.1 (a)   0         0    3984
E4   977b5ea  top     sign-off    +105.0     0.0       +8.1       0         0    3609
A5   977b5ea  top     views (j)   \-         \-        \-         \-        \-   \-
A6   977b5ea  top     views (j)   \-         \-        \-         \-        \-   \-
R15  55abfdf  engine  sign-off    +11.6      0.0       +9.7       0         0    4693
R15  55abfdf  merge   sign-off    +11.5      0.0       +9.4 (a)   0         0    3973
T10  55abfdf  top     sign-off    +105.0     0.0       +12.6      0         0    3592
E5   55abfdf  engine  sign-off    +8.5       0.0       +4.7       0         0    4719
E5   55abfdf  merge   sign-off    +12.1      0.0       +5.1 (a)   0         0    3984
E5   55abfdf  top     sign-off    +105.0     0.0       +8.1       0         0    3609
A7   55abfdf  top     views (j)   \-         \-        \-         \-        \-   \-
A8   55abfdf  top     views (j)   \-         \-        \-         \-        \-   \-
A9   d21ac0d  top     views (n)   \-         \-        \-         \-        \-   \-
A10  d21ac0d  top     views (n)   \-         \-        \-         \-        \-   \-
G1   (o)      engine  sign-off    +8.5       0.0       -2.3       0         0    4723
G1   (o)      merge   sign-off    +11.2      0.0       +3.4       0         0    3991
G2   (o)      engine  sign-off    +10.2      0.0       +1.2       0         0    4739
G2   (o)      top     sign-off    +104.7     0.0       +8.1       0         0    3609
A11  0ce28e9  top     views (n)   \-         \-        \-         \-        \-   \-
G3   6ca3d46  engine  sign-off    +10.1      0.0       +1.5       0         0    4732
G3   6ca3d46  merge   sign-off    +11.4      0.0       +3.4       0         0    3995
R16  6ca3d46  engine  sign-off    +11.6      0.0       +9.7       0         0    4693
R16  6ca3d46  merge   sign-off    +11.5      0.0       +9.4 (a)   0         0    3973
T11  6ca3d46  top     sign-off    +105.0     0.0       +12.6      0         0    3592
E6   6ca3d46  engine  sign-off    +8.5       0.0       +4.7       0         0    4719
E6   6ca3d46  merge   sign-off    +12.1      0.0       +5.1 (a)   0         0    3984
E6   6ca3d46  top     sign-off    +105.0     0.0       +8.1       0         0    3609
G4   6ca3d46  engine  sign-off    +10.1      0.0       +1.5       0         0    4732
G4   6ca3d46  merge   sign-off    +11.4      0.0       +3.4       0         0    3995
G4   6ca3d46  top     sign-off    +104.9     0.0       +8.1       0         0    3609
A12  6ca3d46  top     views (n)   \-         \-        \-         \-        \-   \-
A13  6ca3d46  top     views (n)   \-         \-        \-         \-        \-   \-
A14  6ca3d46  top     views (n)   \-         \-        \-         \-        \-   \-
H1   a8977d3  engine  sign-off    +28.3      0.0       +6.4       0         0    5021
H1   a8977d3  merge   sign-off    -9.1       -14.5     +11.3      0         0    4262
H1   a8977d3  top     slack (p)   -187.0     -439.8    \-         0         \-   \-
H2   (q)      merge   sign-off    +4.7       0.0       +7.9       0         0    4301
H3   (r)      top     slack (p)   +112.9     0.0       +1.8       0         \-   \-
H4   d6797e0  engine  sign-off    +28.3      0.0       +6.4       0         0    5021
H4   d6797e0  merge   sign-off    +4.7       0.0       +7.9       0         0    4301
H4   d6797e0  top     sign-off    +19.9      0.0       +9.1       0         0    3542
H5   cd2c3e5  top     views (s)   \-         \-        \-         \-        \-   \-
H6   fb9645c  all     bench (s)   \-         \-        \-         \-        \-   \-
H7   (t)      merge   routed (t)  +1.1       0.0       -2.0       0         \-   4261
H8   (t)      merge   routed (t)  -0.1       -0.1      -1.0       0         \-   4253
H9   (t)      merge   routed (t)  +5.6       0.0       -8.1       0         \-   4250
H10  (t)      merge   routed (t)  +1.4       0.0       -2.0       0         \-   4261
H11  (t)      merge   global rt   \-         \-        \-         142%      \-   \-
H12  (t)      merge   global rt   \-         \-        \-         141%      \-   \-
H13  (t)      merge   global rt   \-         \-        \-         140%      \-   \-
H14  6ca3d46  top     frozen (u)  \-         \-        \-         \-        \-   \-
H15  (t)      merge   routed (t)  +0.1       0.0       -0.9       0         \-   4237
H16  (t)      merge   routed (t)  \-         \-        \-         0         90   \-
H17  (t)      merge   routed (t)  +2.0       0.0       -4.4       0         \-   4217
H18  (t)      merge   routed (t)  -0.2       -1.3      -2.1       0         \-   4238
H19  (t)      merge   routed (t)  +2.0       0.0       -4.4       0         \-   4217
H20  (t)      merge   sign-off    +3.0       0.0       +7.9       0         0    4203
H21  e25c861  engine  sign-off    +28.3      0.0       +6.4       0         0    5021
H21  e25c861  merge   sign-off    +3.0       0.0       +7.9       0         0    4203
H21  e25c861  top     routed (v)  +53.8      0.0       +8.7       0         \-   3522
H22  (w)      top     slack (w)   +34.4      0.0       +10.2      0         \-   3626
H23  (w)      top     routed (v)  +94.9      0.0       +11.4      0         \-   3626
H24  (w)      top     routed (v)  +94.9      0.0       +11.4      0         \-   3626
H25  (w)      top     routed (v)  +94.9      0.0       +11.4      0         \-   3626
H26  (w)      top     slack (w)   +25.4      0.0       +9.9       0         \-   3620
H27  (w)      top     slack (w)   +27.1      0.0       +8.6       0         \-   3628
H28  (w)      top     slack (w)   +26.3      0.0       +8.9       0         \-   3627
H29  369113f  engine  sign-off    +28.3      0.0       +6.4       0         0    5021
H29  369113f  merge   sign-off    +4.7       0.0       +7.9       0         0    4301
H29  369113f  top     sign-off    +19.9      0.0       +9.1       0         0    3542
J1   (x)      engine  sign-off    +10.2      0.0       +8.7       0         0    5039
J1   (x)      merge   sign-off    -2.7       -2.7      +2.8       0         0    4285
J1   (x)      top     sign-off    +23.8      0.0       +7.7       0         0    3555
J2   3feabc5  engine  sign-off    +10.2      0.0       +8.7       0         0    5039
J2   3feabc5  merge   sign-off    -2.7       -2.7      +2.8       0         0    4285
J2   3feabc5  top     routed (c)  +116.1     0.0       +5.0       0         \-   \-
J3   (y)      top     clock tree  \-         \-        \-         \-        \-   \-
J4   (y)      top     clock tree  \-         \-        \-         \-        \-   \-
J5   (y)      top     flat (z)    \-         \-        \-         \-        \-   3601
J6   (y)      top     clock tree  \-         \-        \-         \-        \-   \-
J7   (y)      top     flat (z)    \-         \-        \-         \-        \-   3525
J8   (y)      top     flat (z)    \-         \-        \-         \-        \-   3579
J9   05fcf8e  merge   swaps (z)   +10.1      \-        \-         \-        \-   \-
J10  (y)      top     flat (z)    \-         \-        \-         \-        \-   3572
J11  (y)      top     flat (z)    \-         \-        \-         \-        \-   3575
J12  (y)      top     flat (z)    \-         \-        \-         \-        \-   3570
J13  af0fb19  merge   swaps       \-         \-        \-         \-        \-   \-
J14  1c54394  engine  sign-off    +10.2      0.0       +8.7       0         0    5039
J14  1c54394  merge   sign-off    +5.4       0.0       +2.8       0         0    4285
J14  1c54394  top     sign-off    +29.8      0.0       +10.1      0         0    3636
J15  (y)      top     flat (z)    \-         \-        \-         \-        \-   3804
J16  (y)      top     flat (z)    \-         \-        \-         \-        \-   3581
J17  (y)      top     flat (z)    \-         \-        \-         \-        \-   3603
K1   (aa)     top     flat (z)    \-         \-        \-         \-        \-   3652
K2   (aa)     top     flat (z)    \-         \-        \-         \-        \-   3562
K3   ce20ffe  merge   global rt   \-         \-        \-         47 edges  \-   \-
K4a  (ab)     merge   global rt   -3.0       -3.0      -4.9       0         \-   \-
K4b  (ab)     merge   global rt   \-         \-        \-         fails     \-   \-
K5   79eaa37  engine  sign-off    +12.8      0.0       +9.0       0         0    5082
K5   79eaa37  merge   sign-off    +10.7      0.0       -3.2 (a)   0         0    4242
K5   79eaa37  top     sign-off    +7.1       0.0       +8.1       0         0    3759
K6   (ac)     merge   slack (ad)  +2.4       0.0       +3.6       \-        \-   \-
K7   02e8c81  engine  sign-off    +12.8      0.0       +9.0       0         0    5082
K7   02e8c81  merge   sign-off    +5.5       0.0       +3.3       0         0    4249
K7   02e8c81  top     sign-off    +5.7       0.0       +7.9       0         0    3613
K8   6ca3d46  top     frozen      \-         \-        \-         (ae)      \-   \-
===  =======  ======  ==========  =========  ========  =========  ========  ===  ========

(a) At SS, the worse corner for this level. (b) From the flow's routed
report at FF. The sign-off run found no hold miss. (c) From the flow's
routed report: run T2 was stopped in drc once its other items were read,
and runs R9 and R10 were judged on the flow's report alone. (d) Shift mode,
at SS. Run R11's merge is run R8's layout (the same DEF and netlist) after
the threshold swap stage of commit 85703d6. Run T3 was routed at commit
75843ad, its GDS streamed again at commit 85703d6, and signed off at commit
6254c2a. (e) The drop item alone on a routed top, with the partitions'
power given in an uncommitted copy of the top's configuration; the timing
figures are the flow's routed report at SS and FF. (f) Commit c2c01cc
without the register-file clock buffer sizing. (g) Run C1's partitions, and
run C1's top with hold repair allowed the HB delay cells (commit b1208a5).
(h) Run T7 was stopped in drc once run R13 had begun; every check that it
reached passed, and the levels check could not pass, since run R12's merge
had failed. (i) The merge of run R12 failed the sign-off on one scan enable
pin's transition (166 ps against 160 ps). (j) The hand-off views of
revision A (A1, A3) and revision B (A2, A4) and the acceptance run on them.
Runs A3 and A4 write the views from the top's sign-off and pass every
check. (k) Revision A's layouts of runs R13 and T8 read with the revision B
constraints, by scratch copies of the revision B configurations that named
revision A's DEF. Runs E0 to E5 take revision B's 10 ps hold uncertainty
and 110 ps transition limit. (l) The slack and electrical checks alone; the
transition limit failed in both partitions (the revision B record). (m)
Uncommitted first version of the ECO script, both corners in one session;
every round of repair on the engine was undone. Runs R14, T9 and E4 are the
first release attempt, whose revision A layouts equal those of runs R13 and
T8 byte for byte. Run T9 was made after it in its build folder. Runs R15,
T10, E5, A7 and A8 are the whole release run of commit 55abfdf, with the
same layouts and figures. (n) The views of both modes, the north pin order
and the derived acceptance windows, on a build folder with the release's
layouts (revision A in A9, revision B in A10), and of revision C in A11.
(o) Revision C from the working tree before commit c568cfa, which
committed its flow. Commit 8a4874f rebuilds both partitions' DEF and
netlists byte for byte.
Run G2's merge is run G1's, and its top is revision B's routed top with
revision C's partitions, whose sign-off leaves its frozen check and moved
cells goal open (tool rows of tb/pending). Run G3's partitions failed only
the record check, whose figures were run G2's. Runs R16, T11, E6, G4 and
A12 to A14 are the whole release run of commit 6ca3d46 (release 1.1), whose
revision A and B figures equal those of release 1.0 and whose revision C
partitions equal run G3's byte for byte. Run G4's top is again open on the
two tool rows. (p) The slack check alone, from the sign-off run's timing
reports: run H1 was stopped in the top's DRC, and run H3 after its slack
check. Run H1's top setup is in capture mode. (q) The working tree before
commit 89865b5, the engine and merge built again and the merge's sign-off
run, which failed only the record check. (r) Run H1's routed top through
the repair stage of the working tree before commit 02befa6. Run H4 is the
release run of release 1.2. (s) On run H4's build folder after the views
and the testbench changed: the views and their acceptance (H5), and the
sign-off command's bench, gate-level, coverage and mutant checks alone at
every level (H6). (t) The merge's flow from an earlier run's build, in a copy
of the working tree at commit 7f03bd9 with one or two settings changed,
through routing and the threshold swaps (release 1.2 record, section 4.2).
The figures are the flow's routed report (setup at SS, hold at FF), which
read run H4 at +3.9 and -6.2 ps. Runs H11 to H13 stopped in global
routing. (u) Revision C's top of a fresh
clone, the frozen check alone of ``top_revc``, refused again by the
sign-off command. Run H16 routed with 90 shorts, which stopped the
extraction. Run H20's figures come from the sign-off command without
coverage, mutants and record. (v) The flow's routed report at SS and FF:
run H21's top stopped in the threshold swap stage with five clock pins
over the 80 ps limit, and runs H23 to H25 built run H22's tree again. (w)
Run H21's partitions and the top from its clock tree, in copies of the
working tree at commit e25c861 with the top's settings changed (release
1.2 record, section 6.2); the sign-off command's parasitics, slack, clocks,
electrical and corners checks alone. Run H29 repeats run H4 at the final
flow, and its record check found every figure equal to run H4's, to the six digits
that the record keeps. (x) The working tree with the RTL of
commit 1e1451b and the flow of release 1.2, without ``--record``, so its
sign-off runs also failed the record check. Run J2's top stopped in the
threshold swap stage. (y) The top from its clock tree in a copy of run
J1's (J3 to J8), run J2's (J10 to J12) or run J14's (J15 to J17) build, in a
copy of the working tree with the top's settings changed (release 1.3
record, section 2). Runs J3, J4 and J6 built run J1's tree again and were
stopped. (z) The sign-off command's parasitics check alone, then the flat
timing run and the targets script, which judged the top's skew, insertion
and hold buffers, with the area from the targets script; run J9 is the swap stage alone on a copy of run J2's
merge, with both corners loaded. Run J13 stopped in the merge's swap
stage, and run J14 is the release run of release 1.3. (aa) The top from its
clock tree in a copy of run J14's build, in a copy of the working tree
with the top's tree buffers and its repair after global routing changed
(release 1.4 record, section 1). (ab) Run K3's merge from its floorplan
to global routing, in a copy of the working tree with soft blockages
beside the register files (K4a) or a routability target of 0.9 in
placement (K4b); the figures of run K4a are the flow's report after global
routing. (ac) Run K5's routed merge through the repair stage of the
working tree before commit 02e8c81. (ad) The sign-off command's routing,
parasitics, electrical and slack checks alone. (ae) Release 1.1 built again
at commit 6ca3d46 and the frozen and goals checks of ``top_revc``, which
the sign-off command refused again. Run K5's top failed only the levels
check, since its merge failed, and run K7 is the release run of release
1.4.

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
B3     bench_mutants_survivors.rst
T4     signoff_r12.rst
C1     signoff_r12.rst
C2     signoff_r12.rst
T5     signoff_r12.rst
T6     signoff_r12.rst
R12    signoff_r12.rst
T7     signoff_r12.rst
R13    signoff_r12.rst
T8     signoff_r12.rst
A1     acceptance.rst
A2     acceptance.rst
A3     acceptance.rst
A4     acceptance.rst
E0     revb.rst
E1     revb.rst
E2     revb.rst
E3     revb.rst, revb_checks.rst (own checks of its layouts)
R14    revb.rst and the release note (release run)
T9     the release note, section 5 (after the release run)
E4     revb.rst, revb_checks.rst, revb_paths.rst
A5     acceptance.rst
A6     acceptance.rst
R15    release.rst
T10    release.rst
E5     release.rst
A7     release.rst
A8     release.rst
A9     acceptance.rst
A10    acceptance.rst
G1     revc.rst
G2     revc.rst
A11    acceptance.rst
G3     revc.rst
R16    release_1_1.rst
T11    release_1_1.rst
E6     release_1_1.rst
G4     release_1_1.rst, revc.rst, revc_paths.rst
A12    release_1_1.rst
A13    release_1_1.rst
A14    release_1_1.rst
H1     release_1_2.rst
H2     release_1_2.rst
H3     release_1_2.rst
H4     release_1_2.rst and the release note, section 3
H5     release_1_2.rst
H6     release_1_2.rst
H7     release_1_2.rst
H8     release_1_2.rst
H9     release_1_2.rst
H10    release_1_2.rst
H11    release_1_2.rst
H12    release_1_2.rst
H13    release_1_2.rst
H14    release_1_2.rst
H15    release_1_2.rst
H16    release_1_2.rst
H17    release_1_2.rst
H18    release_1_2.rst
H19    release_1_2.rst
H20    release_1_2.rst
H21    release_1_2.rst
H22    release_1_2.rst
H23    release_1_2.rst
H24    release_1_2.rst
H25    release_1_2.rst
H26    release_1_2.rst
H27    release_1_2.rst
H28    release_1_2.rst
H29    release_1_2.rst
J1     release_1_3.rst
J2     release_1_3.rst
J3     release_1_3.rst
J4     release_1_3.rst
J5     release_1_3.rst
J6     release_1_3.rst
J7     release_1_3.rst
J8     release_1_3.rst
J9     release_1_3.rst
J10    release_1_3.rst
J11    release_1_3.rst
J12    release_1_3.rst
J13    release_1_3.rst
J14    release_1_3.rst and the release note, section 2
J15    release_1_3.rst
J16    release_1_3.rst
J17    release_1_3.rst
K1     release_1_4.rst
K2     release_1_4.rst
K3     release_1_4.rst
K4a    release_1_4.rst
K4b    release_1_4.rst
K5     release_1_4.rst
K6     release_1_4.rst
K7     release_1_4.rst and the release note, section 1
K8     release_1_4.rst
=====  ================================================================
