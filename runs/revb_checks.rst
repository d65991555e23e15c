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
engine  afc41b6a968f  07:44, 23 Dec   done, read by flat timing
merge   aa82f727ff40  07:45, 23 Dec   done, read by flat timing
top     b130f1fb4f91  07:51, 23 Dec   still in DRC, not read
======  ============  ==============  ==================================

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

Flat timing ran twice on revision B with ``FLAT_ARGS=--allow-estimates``.
The first run took every level from its final flow database, which the
script extracts itself. The second took the partitions from their revision
B sign-off outputs and the top still from its flow database, because the
top's sign-off run had not finished. For a like comparison, revision A was
timed in the same way as the second run (``--stage top=6_final``, output in
a scratch folder). All of these are estimates, and the register files'
timing rests on a typical-only model at every corner. Revision A is timed
against its own constraints (hold uncertainty 5 ps) and revision B against
``constraints/revb`` (10 ps). The worst slack in ps, flat across the
hierarchy, is given in the following table.

=====  ======  ======  ===========  ===========  ===========  ===========
Mode   Corner  Check   A, all       A, top from  B, all from  B, top from
                       signed off   flow         flow         flow
=====  ======  ======  ===========  ===========  ===========  ===========
func   SS      setup   +39.1        +39.1        +32.5        +39.0
func   SS      hold    +19.1        +19.1        +14.6        +14.2
func   FF      setup   +320.8       +328.5       +328.3       +327.7
func   FF      hold    +5.5         +9.8         +4.6         +4.7
shift  SS      setup   +782.0       +781.1       +781.1       +781.1
shift  SS      hold    +19.1        +19.1        +14.6        +14.2
shift  FF      setup   +897.3       +896.8       +896.8       +896.8
shift  FF      hold    +5.5         +9.8         +4.6         +4.7
=====  ======  ======  ===========  ===========  ===========  ===========

No endpoint misses, and TNS is zero in every mode and corner of every run.
Between the two like runs, flat hold fell by 4.9 ps at SS and 5.1 ps at FF,
about the 5 ps by which the hold uncertainty rose. The worst hold endpoints
of revision B at FF lie inside the engine (4.7 ps, alone and flat), which
the engine's sign-off run reads as 4.65 ps, and the merge (6.3 ps).

The top's own endpoints read 8.3 ps of hold at FF, flat and alone, from its
flow database. In revision A the same endpoints read 12.7 ps flat from the
flow database but 5.5 ps from the sign-off outputs, with the partitions
alike in both runs. A loss of that size would leave revision B's top about
1 ps of flat hold, so this figure stays open until flat timing is run on
the top's sign-off outputs.

5. Level targets
================

All 29 targets passed on revision B, three more than revision A's 26, since
each level now also judges its moved cells. The figures that changed are
given in the following table.

======  ===================  ======================  ======================
Level   Target               Revision A              Revision B
======  ===================  ======================  ======================
engine  utilization          59.7%                   60.0%
engine  hold buffers         2.4%, 1,626 buffers     2.4%, 1,655 buffers
engine  skew core_clk        18.7 ps                 18.8 ps
engine  moved cells          \-                      0.33%, 82 cells
merge   hold buffers         2.1%, 1,335 buffers     2.1%, 1,346 buffers
merge   moved cells          \-                      0.05%, 13 cells
top     hold buffers         5.5%, 2,364 buffers     5.9%, 2,596 buffers
top     skew core_clk        24.2 ps                 28.1 ps
top     insertion core_clk   389.5 ps                380.1 ps
top     moved cells          \-                      0.01%, 2 cells
======  ===================  ======================  ======================

The clock figures come from the second flat run, so the top's rest on its
flow database and revision A's on its sign-off outputs. Revision A timed
with its top from the flow database reads the same 28.1 ps of skew and
380.1 ps of insertion as revision B, so the top's change in the table comes
from the extraction alone. The partitions' clocks, read from sign-off in
both revisions, moved by 0.1 ps or less.

6. Not run
==========

Flat timing on the top's revision B sign-off outputs was not run, because
the top's sign-off run was still in its DRC windows when these checks ended.
Its figures above therefore rest on the script's own extraction of the
top. The RTL reset simulation (``reset-x``) was
not repeated, since revision B leaves the RTL unchanged.
