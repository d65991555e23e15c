.. ===========================================================================
.. release.rst : runs R15, T10, E5, A7 and A8, the release run
.. ===========================================================================

=========================================
Runs R15, T10, E5, A7 and A8: release run
=========================================

1. Run
======

The release run is one ``make -j3 signoff THREADS=6 SIGNOFF_ARGS=--record``
on a fresh clone of commit 55abfdf, with an empty build folder. It started
at 13:17 and ended at 15:16 on 23 December (119 minutes), and make exited
with status 0. Its steps and times are given in the following table.

=======================================  ===========  ============
Step                                     Time         Result
=======================================  ===========  ============
Engine and merge, synthesis to GDS       13:17-13:21  built
Engine and merge sign-off (R15)          13:22-13:44  SIGNOFF PASS
Revision B of engine and merge           13:21-13:25  built
engine_revb, merge_revb sign-off (E5)    13:25-14:00  SIGNOFF PASS
Top of revision A, synthesis to GDS      13:22-13:49  built
Revision B of the top                    13:49-13:50  built
top and top_revb sign-off (T10, E5)      14:00-15:09  SIGNOFF PASS
Own checks, views and acceptance         15:09-15:16  pass
=======================================  ===========  ============

The tops' sign-off runs waited for the partitions' runs, which their levels
check reads. The DEF and netlist of every level of both revisions equal
those of the first release attempt (commit 977b5ea, runs R14, T9 and E4)
byte for byte, and ``signoff.csv`` was rewritten with the same figures, so
it shows no change. The first attempt stopped before revision A's top was
signed off because a second make in the background rewrote the content keys
of the first. The make target has run both tops in one make since commit
94e3e27, and this is the first whole run of it.

2. Sign-off lines
=================

The sign-off command's verdicts, as the run printed them, were these.

.. code-block:: text

   SIGNOFF PASS merge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS engine_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS merge_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS top_revb: 30 passed; not applicable: antenna, rebuilt, faults, record

The top's figures of both revisions were these. DRC was the longest item
of each (4,110 s and 4,147 s).

.. code-block:: text

   top       setup_slack_ns=0.10497 hold_slack_ns=0.012566 power_mw=197.04 cell_area_um2=3592.1
   top_revb  setup_slack_ns=0.10502 hold_slack_ns=0.008131 power_mw=197.06 cell_area_um2=3609 moved_cells_pct=0.0065783

3. Own checks
=============

The project's own checks printed the following lines, revision A first.

.. code-block:: text

   SCAN FLUSH PASS: 24 chains
   RESET X: 44 outputs unknown at the start, 239 core samples, 99 hclk samples, 0 unknown
   RESET X PASS                                      (RTL and routed netlists)
   func   SS     flat                        39.1                   0.0                   19.1                   0.0
   func   FF     flat                       320.8                   0.0                    5.5                   0.0
   flat_timing: PASS
   targets: PASS, all 26 met

   SCAN FLUSH PASS: 24 chains
   RESET X PASS                                      (routed netlists)
   func   SS     flat                        39.0                   0.0                   14.2                   0.0
   func   FF     flat                       320.8                   0.0                    4.7                   0.0
   flat_timing: PASS
   targets: PASS, all 29 met

The acceptance run on each revision's views (A7 for revision A, A8 for
revision B) passed every check. Its lines for revision A were these, and
revision B's differ only in the instance counts (25,207, 27,118 and
30,408).

.. code-block:: text

   PASS model/SS: 2902 port checks compared within 3 ps, 0 outside, 0 without a model path
   PASS timing/FF: 2864 port checks compared within 3 ps, 0 outside, 0 without a model path
   PASS outline: LEF 345.6 x 214.11 um, GDS die box 345.600 x 214.110 um at (0.000, 0.000), every shape inside: True
   PASS pins: 1504 LEF signal pins, 1504 GDS pin shapes, 1504 GDS labels, 0 mismatches
   PASS pin_order: 1363 pins in the order (1363 on S), 0 out of place
   PASS netlist/sbt_top: 30176 instances linked of 30176 in the netlist, 0 without a master, 128 masters, SDC read with 0 names unmatched
   acceptance: PASS

4. Not covered
==============

The run left out what the release note lists as open: the register files
have a typical view only, so paths through them and the power and drop
figures are estimates, the north pin order is not checked, and the top's
timing model covers functional mode only. The Murphi model (make model) is
not part of make signoff and did not run.
