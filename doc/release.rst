.. ===========================================================================
.. release.rst : release 1.0 of the tracker block
.. ===========================================================================

==========================
Partington-SBT release 1.0
==========================

1. Release
==========

Release 1.0 hands both revisions of the tracker block to chip integration.
Revision A is the design signed off at the specification's limits.
Revision B is the ECO on revision A's routed databases that raises the hold
uncertainty to 10 ps and lowers the data transition limit to 110 ps, with
sizing and added cells only. The release is commit 977b5ea.

One ``make -j3 signoff THREADS=6 SIGNOFF_ARGS=--record`` on a fresh clone of
that commit, with an empty build folder, made the results below. It started
at 09:18 and ended at 11:39 on 23 December. It rebuilt every level of
revision A from synthesis to GDS, made revision B by its scripted ECO, ran
the sign-off command on five of the six configurations, ran the project's
own checks on revision B and the scan and reset simulations on revision A,
and built and accepted revision B's views. Revision A's top was not signed
off in it. Its run was started by a second make in the background, which
rewrote the same content keys as the first and stopped. That run (T9) was
made afterwards in the same build folder at the same commit (11:41 to
12:59), and the
checks of revision A that read it (flat timing, targets, views and
acceptance) followed it there. Commit 94e3e27 puts both tops in one make.
The runs are listed in the following table.

===  ========  ===================================  ============
Run  Revision  Configurations and scripts           Verdict
===  ========  ===================================  ============
R14  A         ``engine``, ``merge``                SIGNOFF PASS
T9   A         ``top``, after the release run       SIGNOFF PASS
E4   B         ``engine_revb``, ``merge_revb``,     SIGNOFF PASS
               ``top_revb``
F1   B         flat timing, scan flush, four-state  pass
               reset simulation, targets, changes
F2   A         scan flush and reset simulations in  pass
               the release run, flat timing and
               targets after run T9
A5   A         views and acceptance, after run T9   pass
A6   B         views and acceptance                 pass
===  ========  ===================================  ============

2. Results
==========

The sign-off command's figures of each configuration are given in the
following table. Setup is the worst at SS and hold the worst at any corner,
both modes, with 5% OCV and each revision's uncertainties.

===========  ==========  =========  =====  ========  ======  =======
Config       Setup (ps)  Hold (ps)  Drop   Power     Cells   Verdict
===========  ==========  =========  =====  ========  ======  =======
engine       +11.6       +9.7       0.20%  36.7 mW   24,861  PASS
merge        +11.5       +9.4       0.29%  44.2 mW   26,955  PASS
top          +105.0      +12.6      1.42%  197.0 mW  30,171  PASS
engine_revb  +8.5        +4.7       0.20%  36.7 mW   25,203  PASS
merge_revb   +12.1       +5.1       0.29%  44.2 mW   27,113  PASS
top_revb     +105.0      +8.1       1.42%  197.1 mW  30,403  PASS
===========  ==========  =========  =====  ========  ======  =======

Drop is the worst static IR drop of either rail, as a share of 0.7 V.
Power is at TT with the testbench's workload. Cells are the placed
standard cells of one instance, without fillers, taps and decaps.

The project's own checks on both revisions gave the results in the
following table.

========================  =======================  =======================
Check                     Revision A               Revision B
========================  =======================  =======================
Flat setup, hold          +39.1 ps SS, +5.5 ps FF  +39.0 ps SS, +4.7 ps FF
Scan flush                pass, 24 chains          pass, 24 chains
Reset simulation, RTL     pass                     not run (same RTL)
Reset simulation, routed  pass                     pass
Targets                   26 met                   29 met
Changes of revision B     \-                       pass
Acceptance of the views   pass (A5)                pass (A6)
========================  =======================  =======================

3. Revision B changes
=====================

The ECO changed each level as the following table shows, against revision
A's final DEF. The lists are ``runs/revb_changes_engine.csv``,
``runs/revb_changes_merge.csv`` and ``runs/revb_changes_top.csv``, written
by ``make revb-changes``. Every change is an added buffer or a resized
cell. No cell was removed, and pins, pin order, outline, register files and
clock tree are as in revision A, which the sign-off command's frozen check
confirmed at every level.

======  =====  =======  =====  =======  =============
Level   Added  Resized  Moved  Moved %  Hold buffers
======  =====  =======  =====  =======  =============
engine  342    68       82     0.33     2.40 to 2.43%
merge   158    160      13     0.05     2.11 to 2.12%
top     232    0        2      0.01     5.48 to 5.92%
======  =====  =======  =====  =======  =============

4. Hand-off views
=================

The views of each revision are in ``build/views/reva`` and
``build/views/revb`` after the run, as the integration notes, section 6,
describe: the top's GDS with the partitions merged, LEF abstracts of the
engine, the merge and the top, Liberty models at SS, TT and FF, the routed
netlists, SPEF per corner, the SDC of each mode and corner and the south
pin order. The acceptance run read each revision's views alone and passed
every check (runs A5 and A6).

5. Open items
=============

``signoff/pending`` holds one row, ``release-run``: the release run did not
sign off revision A's top itself (section 1), and one whole run of the
fixed make target has not been made. The following items stand open
without failing a check.

- The register files have a typical view only. Every path through them,
  and the power and drop figures, are estimates.
- The router reads the partitions' port hold about 9 ps worse than
  sign-off, so revision B pads run and request outputs that sign-off
  finds met, at a cost of 3 ps of the engine's setup (the revision B
  record, section 4).
- The top's VSS drop of revision A lies 0.18% under its 1.6% share.
- The block's timing model covers functional mode only. Four or five AHB
  inputs a corner are held by the acceptance run only to a range (the
  acceptance record).
- The south pin order file lists the south edge only. The north edge's
  order is not checked by the acceptance run.
- Mutant survivors of the testbench change timing only within the
  interface's bounds and are answered in the mutants record. The capture
  FIFO and engine response checks sit outside the sign-off bench.
- The Murphi model's four-event run with every property exceeds five
  minutes, so only its safety run is kept.
- The hold cells that revision A placed (HB1xp67 to HB4xp67) stay in
  revision B, with their loads buffered to meet 110 ps.

