.. ===========================================================================
.. revb_checks.rst : own checks and changes of revision B
.. ===========================================================================

======================================
Revision B: own checks and its changes
======================================

1. Layouts checked
==================

Revision B is the ECO on each level's routed revision A database, which
raises hold uncertainty to 10 ps and tightens data transition to 110 ps.
The checks below read the first complete revision B of every level, made by
the revision B stage when the main line stood at commit f0df08d. The
layouts are named by the content keys that the stage left beside them.

======  ============  ==============  ==================================
Level   Key           Final DEF       Sign-off run of revision B
======  ============  ==============  ==================================
engine  afc41b6a968f  07:44, 23 Dec   ended, read by flat timing
merge   aa82f727ff40  07:45, 23 Dec   ended, read by flat timing
top     b130f1fb4f91  07:51, 23 Dec   in DRC, its extraction read
======  ============  ==============  ==================================

The release run E4 (commit 977b5ea) made the same three layouts again, byte
for byte, and its own ``make revb-checks`` and ``make revb-changes`` gave
the figures below again, with flat timing now on every level's finished
sign-off outputs: setup +39.0 ps at SS and hold +4.7 ps at FF, and 29 of 29
targets met. The whole release run E5 (commit 55abfdf) repeated them
again, with the same layouts and figures.

Every check ran through ``make revb-checks``, which calls the same targets
as revision A with the revision B build folder, the constraints in
``constraints/revb`` and revision A's final DEF as the start layout of the
moved cells. Revision A's targets print the same lines as before these
changes.

2. Changes
==========

``make revb-changes`` compares each level's final DEF of both revisions and
writes the lists ``runs/revb_changes_engine.csv``, ``runs/revb_changes_merge.csv``
and ``runs/revb_changes_top.csv``. Its summary is given in the following
table. Cells are standard cells without fill, taps and blocks. The moved
share counts revision A's cells, because the sign-off goal counts placed
cells without fill, decap and taps, and revision A's count is the smaller
and so the stricter base. Fill is removed before the repair and laid again
after it, so its counts are shown apart and never judged.

======  =========  =========  =======  ==========  ========  =======  ========  ============  ============
Level   Cells (A)  Cells (B)  Added    Removed     Resized   Moved    Moved %   Fill removed  Fill added
======  =========  =========  =======  ==========  ========  =======  ========  ============  ============
engine  24,861     25,203     342      0           68        82       0.33      593           478
merge   26,955     27,113     158      0           160       13       0.05      361           394
top     30,171     30,403     232      0           0         2        0.01      202           185
======  =========  =========  =======  ==========  ========  =======  ========  ============  ============

All instances, fill and taps included, number 57,742, 57,944 and 111,515 in
revision A, and 57,969, 58,135 and 111,730 in revision B. No tap, register
file or partition moved or changed master, and no pin, die or row differs.
Of the engine's 342 added cells, 313 are load buffers (``load_slew*``) and
29 hold buffers, and of the merge's 158, 147 and 11. Every cell added at the
top is a hold buffer. The moved cells of the partitions were shifted along
their rows by the legalizer, by 0.11 um at the median and 0.49 um at most.

The partitions' sign-off runs of revision B count the same changes in their
frozen check (342, 0, 68 and 82 at the engine, 158, 0, 160 and 13 at the
merge). Their moved-cell goal divides by revision B's placed cells (25,203
and 27,113), which gives 0.33% and 0.05% as well.

The hold-buffer share, as the targets script defines it (cells named
``holdN`` over the standard-cell area), is given in the following table.

======  ==========  ==========
Level   Revision A  Revision B
======  ==========  ==========
engine  2.40%       2.43%
merge   2.11%       2.12%
top     5.48%       5.92%
======  ==========  ==========

The script failed, as it must, on each of the six bad DEF pairs in
``tests/cases/eco_changes_*`` (``make revb-changes-cases``), and passed the
good pair:

.. code-block:: text

   eco_changes: FAIL  engine  block instances moved: 1
   eco_changes: FAIL  engine  hold buffers take 9.26% of the cell area, not under 8%
   eco_changes: FAIL  engine  5.00% of the cells moved, over 3%
   eco_changes: FAIL  engine  die DIEAREA ( 0 0 ) ( 60000 40000 ) ; became DIEAREA ( 0 0 ) ( 60480 40000 ) ;
   eco_changes: FAIL  engine  1 pins changed, first req_tag
   eco_changes: FAIL  engine  cell instances removed: 1

3. Scan flush and reset
=======================

The shift simulation ran on the netlists written from each level's revision
B database, with the partitions' netlists inside the top's. Every chain
shifted its full length with the parity that the trace predicted, as in
revision A. The three scan cases still fail on the revision B netlists.

======  ======  ==========  ======
Level   Chains  Scan flops  Result
======  ======  ==========  ======
engine  4       8,077       pass
merge   4       5,237       pass
top     24      41,902      pass
======  ======  ==========  ======

The four-state reset simulation of the routed netlists passed, as in
revision A:

.. code-block:: text

   RESET X: 44 outputs unknown at the start, 239 core samples, 99 hclk samples, 0 unknown
   RESET X PASS

4. Flat timing
==============

Flat timing ran three times on revision B, as its sign-off outputs came in.
The first run took every level from its final flow database, which the
script extracts itself (``FLAT_ARGS=--allow-estimates``). The second took
the partitions from their sign-off outputs and the top still from its flow
database. The third took the top from its sign-off run as well, whose
netlist and parasitics were written while the run was still in its DRC
windows (``FLAT_ARGS="--unfinished top"``). The third is the one that
counts, and it is still marked as an estimate until the top's sign-off run
has ended. Revision A was also timed with its top from the flow database
(``--stage top=6_final``, in a scratch folder), to compare the extractions.
The register files' timing rests on a typical-only model at every corner.
Revision A is timed against its own constraints (hold uncertainty 5 ps) and
revision B against ``constraints/revb`` (10 ps).

The worst slack in ps, flat across the hierarchy, is given in the following
table for each run.

=====  ======  ======  =========  =========  =========  =========  ==========
Mode   Corner  Check   A, signed  A, top     B, all     B, top     B, signed
                       off        from flow  from flow  from flow  off (3rd)
=====  ======  ======  =========  =========  =========  =========  ==========
func   SS      setup   +39.1      +39.1      +32.5      +39.0      +39.0
func   SS      hold    +19.1      +19.1      +14.6      +14.2      +14.2
func   FF      setup   +320.8     +328.5     +328.3     +327.7     +320.8
func   FF      hold    +5.5       +9.8       +4.6       +4.7       +4.7
shift  SS      setup   +782.0     +781.1     +781.1     +781.1     +782.0
shift  SS      hold    +19.1      +19.1      +14.6      +14.2      +14.2
shift  FF      setup   +897.3     +896.8     +896.8     +896.8     +897.3
shift  FF      hold    +5.5       +9.8       +4.6       +4.7       +4.7
=====  ======  ======  =========  =========  =========  =========  ==========

No endpoint misses, and TNS is zero in every mode and corner of every run.
Against revision A, flat hold fell by 4.9 ps at SS and 0.8 ps at FF. The
worst hold endpoints of revision B at FF lie inside the engine (4.7 ps,
alone and flat), which the engine's sign-off run reads as 4.65 ps. The
merge's read 6.3 ps and the top's own 5.0 ps flat (8.1 ps alone), against
5.5 ps flat in revision A.

The top's flow database reads its own endpoints optimistically in a flat
run. Revision A's read 12.7 ps of hold at FF from it and 5.5 ps from the
sign-off outputs, and revision B's 8.3 ps and 5.0 ps. Flat figures of the
top from its flow database are therefore no ground for a hold decision.

5. Level targets
================

All 29 targets passed on revision B, three more than revision A's 26, since
each level now also judges its moved cells. The figures that changed are
given in the following table.

======  ===================  ======================  ======================
Level   Target               Revision A              Revision B
======  ===================  ======================  ======================
engine  utilization          59.7%                   60.0%
engine  slvt share           5.2%                    5.1%
engine  hold buffers         2.4%, 1,626 buffers     2.4%, 1,655 buffers
engine  skew core_clk        18.7 ps                 18.8 ps
engine  moved cells          \-                      0.33%, 82 cells
merge   utilization          59.2%                   59.3%
merge   slvt share           7.0%                    7.1%
merge   hold buffers         2.1%, 1,335 buffers     2.1%, 1,346 buffers
merge   moved cells          \-                      0.05%, 13 cells
top     hold buffers         5.5%, 2,364 buffers     5.9%, 2,596 buffers
top     moved cells          \-                      0.01%, 2 cells
======  ===================  ======================  ======================

The clock figures come from the third flat run. Every clock's skew and
mean insertion delay moved by 0.1 ps or less, as the held clock tree
leads one to expect. The first run, on the flow database, read the top at
28.1 ps of skew and 380.1 ps of insertion, and so does revision A timed the
same way, so that difference came from the extraction alone.

6. Not run
==========

The top's revision B sign-off run had not ended when these checks ended
(24 of its 154 DRC windows done), so its verdict is unknown and flat
timing read its netlist and parasitics as an unfinished run's. Flat timing
must be run once more, without ``--unfinished``, when it ends. The
partitions' sign-off runs passed every check but the record check, which
wants a row for each revision B configuration in ``runs/signoff.csv``.

The RTL reset simulation (``reset-x``) was not repeated, since revision B
leaves the RTL unchanged.
