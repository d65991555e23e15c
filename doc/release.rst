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
sizing and added cells only. The release is commit 55abfdf.

One ``make -j3 signoff THREADS=6 SIGNOFF_ARGS=--record`` on a fresh clone
of that commit, with an empty build folder, made the results below. It
started at 13:17 and ended at 15:16 on 23 December, and exited with status
0. It rebuilt every level of revision A from synthesis to GDS, made
revision B by its scripted ECO, ran the sign-off command on all six
configurations, ran the project's own checks on both revisions, and built
and accepted the views of both. Every layout of both revisions equals that
of the first release attempt (below) byte for byte in its DEF and netlist,
and every figure that the sign-off command recorded is unchanged from it.
The runs are listed in the following table, and their report lines are in
the release record of ``runs/``.

===  ========  ===================================  ============
Run  Revision  Configurations and scripts           Verdict
===  ========  ===================================  ============
R15  A         ``engine``, ``merge``                SIGNOFF PASS
T10  A         ``top``                              SIGNOFF PASS
E5   B         ``engine_revb``, ``merge_revb``,     SIGNOFF PASS
               ``top_revb``
F3   A         flat timing, scan flush, four-state  pass
               reset simulation on RTL and routed
               netlists, targets
F4   B         flat timing, scan flush, four-state  pass
               reset simulation, targets, changes
A7   A         views and acceptance                 pass
A8   B         views and acceptance                 pass
===  ========  ===================================  ============

The first release attempt, on commit 977b5ea (runs R14, E4, T9, A5 and
A6), did not sign off revision A's top within the run. Its sign-off was
started by a second make in the background, which rewrote the same content
keys as the first and stopped. Commit 94e3e27 puts both tops in one make,
and the run above is the first whole run of that target.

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
Acceptance of the views   pass (A7)                pass (A8)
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
every check (runs A7 and A8).

5. Open items
=============

``signoff/pending`` is empty. The following items stand open without
failing a check.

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


6. Toward release 1.1
=====================

Release 1.1 is to add revision C, the register file clock gates of the
specification, section 10, and the three view items that release 1.0
leaves open above. It is not made yet. The state at commit 0ce28e9 is as
follows.

- Revision C's engine and merge give SIGNOFF PASS (run G2), with power at
  TT of 15.7 and 22.5 mW against goals of 17 and 30 mW.
- Revision C's top is revision B's routed top with revision C's partitions,
  91.6 mW against a goal of 105 mW. The sign-off command refuses its frozen
  check, since the start equals the final layout, and so also its moved
  cells goal. Both stand in ``tb/pending`` as tool rows, and the change
  lists of ``make revc-changes`` stand in. ``signoff/pending`` is removed,
  since ``tb/pending`` is now the list of open items.
- The own checks, the proof of the merge's read enables and the views of
  revision C with their acceptance run (A11) pass.
- The views of all revisions now hold a shift-mode timing model and the
  north pin order, and the acceptance windows are derived from the views
  alone (integration notes, section 7; runs A9 and A10).
- No whole ``make signoff`` has built the three revisions from a clean
  clone yet.
