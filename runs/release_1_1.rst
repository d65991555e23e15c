.. ===========================================================================
.. release_1_1.rst : runs R16, T11, E6, G4, A12 to A14, release 1.1
.. ===========================================================================

==================================================
Runs R16, T11, E6, G4 and A12 to A14: release run
==================================================

1. Run
======

The release run of release 1.1 is one
``make -j3 signoff THREADS=6 SIGNOFF_ARGS=--record RUN=G4`` on a fresh clone
of commit 6ca3d46, with an empty build folder. It started at 23:49 on
23 December and ended at 02:36 on 24 December (10,040 s), and make exited
with status 0. Its steps are given in the following table, with the time
at which each one's results were written.

======================================  =====  ================
Step                                    Done   Result
======================================  =====  ================
Engine and merge, synthesis to GDS      23:54  built
Revision B of engine and merge          23:58  built
Engine and merge sign-off (R16)         00:20  SIGNOFF PASS
Revision C of engine and merge          00:24  built
engine_revb, merge_revb (E6)            00:41  SIGNOFF PASS
Top of revision A, synthesis to GDS     00:47  built
engine_revc, merge_revc (G4)            00:48  SIGNOFF PASS
Revisions B and C of the top            00:49  built
top, top_revb, top_revc (T11, E6, G4)   02:19  PASS, PASS, OPEN
Own checks, views and acceptance        02:36  pass
======================================  =====  ================

DRC was the longest item of each top's run (5,333 s, 5,408 s and 5,380 s,
with the three runs side by side). The figures that the sign-off command
recorded for revisions A and B equal those of release 1.0, so
``runs/signoff.csv`` shows no change in their rows. Revision C's engine and
merge equal those of run G3 byte for byte in DEF and netlist, and its top's
DEF equals revision B's.

2. Sign-off lines
=================

The sign-off command's verdicts, as the run printed them, were these.

.. code-block:: text

   SIGNOFF PASS merge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS engine_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS merge_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS engine_revc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS merge_revc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN top_revc (not signed off): 28 passed; open: frozen, goals; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS top_revb: 30 passed; not applicable: antenna, rebuilt, faults, record

The two open items of revision C's top are the tool rows of ``tb/pending``:

.. code-block:: text

   OPEN  frozen       0 of 1 items passed, 16 s
           error run: frozen.start is the final layout itself
   OPEN  goals        5 of 6 items passed, 0 s
           error moved_cells_pct: this run measured no figure cells_moved

The figures of the revision C runs were these.

.. code-block:: text

   engine_revc  setup_slack_ns=0.010092 hold_slack_ns=0.001489 power_mw=15.725 cell_area_um2=4732 moved_cells_pct=1.2397
   merge_revc   setup_slack_ns=0.011419 hold_slack_ns=0.003386 power_mw=22.561 cell_area_um2=3994.9 moved_cells_pct=0.011042
   top_revc     setup_slack_ns=0.10493 hold_slack_ns=0.008131 power_mw=91.641 cell_area_um2=3609

3. Own checks
=============

The project's own checks printed the following lines, revision A first,
then B and C.

.. code-block:: text

   SCAN FLUSH PASS: 24 chains
   RESET X PASS                                      (RTL and routed netlists)
   func   SS     flat                        39.1                   0.0                   19.1                   0.0
   func   FF     flat                       320.8                   0.0                    5.5                   0.0
   flat_timing: PASS
   targets: PASS, all 26 met

   eco_changes: PASS                                 (revision B against A)
   SCAN FLUSH PASS: 24 chains
   RESET X PASS                                      (routed netlists)
   func   SS     flat                        39.0                   0.0                   14.2                   0.0
   func   FF     flat                       320.8                   0.0                    4.7                   0.0
   flat_timing: PASS
   targets: PASS, all 29 met

   workload         PASS   0.58 s  FIGURE capture_rate 4.000 FIGURE raster_rate 4.000
   order_fill       PASS   0.37 s                    (the last of the twelve runs, patched RTL)
   summary: successful proof by k-induction.         (read enables)
   eco_changes: PASS                                 (revision C against B)
   RESET X PASS                                      (patched RTL and routed netlists)
   SCAN FLUSH PASS: 24 chains
   func   SS     flat                        25.8                   0.0                    9.7                   0.0
   func   FF     flat                       320.8                   0.0                    1.4                   0.0
   flat_timing: PASS
   targets: PASS, all 29 met
   revc paths: 18 clock pins, 27 ports, 36 gate pins, 0 misses

   views: 36 files in build/views/reva, build/views/revb and build/views/revc
   acceptance: PASS                                  (A12, revision A)
   acceptance: PASS                                  (A13, revision B)
   acceptance: PASS                                  (A14, revision C)

The targets of revision C include the skew of the engine (18.9 ps), the
merge (17.8 ps) and the top (24.2 ps), the cells moved (1.25%, 0.01% and
0.00% of revision B's cells) and the hold buffers (2.6%, 2.1% and 5.9% of
cell area).

4. Not run
==========

``make views-compare`` is not part of ``make signoff``. It was run
afterwards on the run's views, and its figures are in the integration
notes, section 8.
