.. ===========================================================================
.. revb.rst : runs E0 to E5, the revision B ECO
.. ===========================================================================

=====================================
Runs E0 to E5: the revision B ECO
=====================================

1. Starting point
=================

Revision B raises the hold uncertainty from 5 to 10 ps and lowers the data
transition limit from 160 to 110 ps, on revision A's routed databases of
runs R13 and T8. Run E0 read those databases unchanged with the revision B
constraints, in the sign-off command's slack and electrical checks alone
(scratch configurations that pointed the revision B files at revision A's
layouts):

.. code-block:: text

   engine  fail slew/func/SS: 410 pins over; worst hold4735/Y 0.1282 ns (at most 0.11)
           setup_slack_ns=0.011632 hold_slack_ns=0.004748
   merge   fail slew/func/SS: 285 pins over; worst u_landing.g_engine[3].data_q[65]$_DFF_P_/SE
           0.1461 ns (at most 0.11), load_slew8199/A 0.1395 ns (at most 0.11)
           setup_slack_ns=0.01145 hold_slack_ns=0.004389
   top     PASS electrical, PASS slack
           setup_slack_ns=0.10497 hold_slack_ns=0.007566

Hold held at every level with the larger uncertainty. The transition limit
failed in both partitions at SS. In the engine, 298 of the pins over the
limit were the outputs of revision A's hold cells (HB1xp67 to HB4xp67),
whose weak drive gives 120 to 129 ps edges into 4 to 6 fF. The rest, and
most of the merge's, were scan enable pins of flops and clock gates, and
repair buffers on long nets. The top had no pin over 110 ps.

2. Runs
=======

Every run repairs with the router's own repair on extracted routes, which
routes and extracts again after each round, and is limited to sizing and
added buffers: no pin swaps, clones, removed buffers, rebuilt logic or cell
moves. The clock nets, their drivers and the clock gates are held by
dont_touch. Case analysis on scan_en is lifted during the repair, so that
the scan enable tree is timed.

Run E1 repaired limits and hold in one session with both corners loaded.
The router read hold on the engine's run outputs 8.6 ps worse than
sign-off does, at -3.9 ps against sign-off's +4.7 ps, also in a session of
the fast corner alone. Its reference pin for the mean clock arrival differs
from sign-off's, and the run outputs are measured from it. Padding those
outputs cost their setup at SS, where they have about 7 ps in the router's
reading, so every round on the engine was undone and its 298 transitions
stayed. The merge kept one round.

Run E2 (commit 794c2f9) split the repair into two sessions of one corner
each: limits at SS, then hold at FF with a 5 ps margin. The limit repair
resized the engine's hold cells to buffers, which took away their delay,
and the hold session padded the run outputs again. In the router's final
report setup at SS fell to -32.0 ps in the engine and -41.9 ps in the
merge, on run and request outputs behind a new hold buffer:

.. code-block:: text

   run_data[157] (output)                373.00  405.02  -32.02 (VIOLATED)
     output393/Y (BUFx4_ASAP7_75t_R)      40.81  359.29
     hold8198/Y (BUFx2_ASAP7_75t_R)       44.91  404.20

Run E3 (commit f0df08d) made three changes. Revision A's hold cells are
kept by dont_touch, so the limit repair buffers their loads instead of
resizing them, and their delay stays. Hold is repaired at FF with no
margin in the partitions. A third session repairs the limits and setup at
SS again, after the hold buffers. The top repairs hold to 8 ps, because
flat timing read its capture registers 7 ps worse than the top alone in run
T8. The sign-off runs of all three levels then passed every check but record,
which had no rows for the revision B configurations yet, and, at the top,
levels, which read the partitions' failed verdicts:

.. code-block:: text

   engine_revb  setup_slack_ns=0.008508 hold_slack_ns=0.004654 moved_cells_pct=0.32536
   merge_revb   setup_slack_ns=0.012136 hold_slack_ns=0.005072 moved_cells_pct=0.047947
   top_revb     setup_slack_ns=0.10502 hold_slack_ns=0.008131 moved_cells_pct=0.0065783
   SIGNOFF FAIL top_revb (not signed off): 29 passed; failed: levels, record

Run E4 is revision B of the release run, one ``make -j3 signoff`` on a
fresh clone of commit 977b5ea with an empty build folder. Its ECO repeated
run E3's layouts exactly (the same changes at every level, the same
figures), and it recorded the revision B rows of ``signoff.csv``:

.. code-block:: text

   SIGNOFF PASS engine_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS merge_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS top_revb: 30 passed; not applicable: antenna, rebuilt, faults, record

In the same run flat timing of revision B passed (setup +39.0 ps at SS,
hold +4.7 ps at FF, the engine's own worst path), the scan flush passed on
all 24 chains, the four-state reset simulation of the routed netlists
passed, all 29 targets were met, the list of changes passed, and the
acceptance run on revision B's views passed (run A6).

Run E5 is revision B of the whole release run of commit 55abfdf. It made
run E4's layouts again, byte for byte in every DEF and netlist, and gave
the same sign-off figures and the same own checks. The release record
gives its lines.

3. Results
==========

The figures of runs E0 and E4 are compared in the following table, from the
sign-off command. Transition is the worst at SS, with the number of pins
over 110 ps. Hold is the worst at any corner.

======  =================  ===========  ==========  ================  ===========  ==========
Level   E0 transition      E0 setup     E0 hold     E4 transition     E4 setup     E4 hold
======  =================  ===========  ==========  ================  ===========  ==========
engine  128.2 ps, 410      +11.6 ps     +4.7 ps     pass              +8.5 ps      +4.7 ps
merge   146.1 ps, 285      +11.5 ps     +4.4 ps     pass              +12.1 ps     +5.1 ps
top     pass               +105.0 ps    +7.6 ps     pass              +105.0 ps    +8.1 ps
======  =================  ===========  ==========  ================  ===========  ==========

The changes of run E4 are given in the following table, from
``make revb-changes`` against revision A's final DEF. Cells are standard
cells without fill, taps and blocks, and the moved share is of revision
A's cells. The lists are ``revb_changes_engine.csv``,
``revb_changes_merge.csv`` and ``revb_changes_top.csv``.

======  ========  ========  =======  =======  ========  ==============
Level   Added     Removed   Resized  Moved    Moved %   Hold buffers
======  ========  ========  =======  =======  ========  ==============
engine  342       0         68       82       0.33      2.40 to 2.43%
merge   158       0         160      13       0.05      2.11 to 2.12%
top     232       0         0        2        0.01      5.48 to 5.92%
======  ========  ========  =======  =======  ========  ==============

Of the engine's added cells 313 buffer the loads of revision A's hold
cells and other slow nets, and 29 are hold buffers. Of the merge's 147 and
11. Every cell added at the top is a hold buffer. The router's own reports
before and after, with the worst paths of each level, are written by
``make revb-paths`` to ``revb_paths.rst``.

4. Open
=======

The router reads the partitions' port hold about 9 ps worse than sign-off,
so the ECO pads run and request outputs that sign-off finds already met,
and the partitions' setup falls by 3 ps in the engine. The flat margin at
the top's capture registers rests on the 7 ps loss seen in run T8.
