.. ===========================================================================
.. release_1_2.rst : runs H1 to H14, the layout of release 1.2
.. ===========================================================================

==========================================================
Runs H1 to H14: the layout from RTL at revision B's limits
==========================================================

1. Runs H1 to H3: the first layout and its two misses
=====================================================

Run H1 built every level from RTL at commit a8977d3 with
``make -j3 signoff THREADS=6`` and was stopped in the top's DRC, once the
top's slack check had been read. The engine passed every check but the
record, whose figures were release 1.1's. The merge and the top missed
setup as follows.

.. code-block:: text

   merge  fail setup/func/SS: -0.009068 ns (at least 0), run_slots[15] to u_landing.g_engine[3].slots_q[3]$_DFF_P_/D; 2 of 10893 endpoints miss, by 0.01453 ns in all
   top    fail setup/capture/SS: -0.18701 ns (at least 0), core_rst_n to u_reset.core_reset_n$_DFF_P_/D; 3 of 11036 endpoints miss, by 0.4398 ns in all

1.1 Merge run inputs
--------------------

The merge's run inputs have an input delay of 820 ps against the mean clock
arrival at its registers, taken late, while a register captures on its
early clock. At SS that left about 90 ps between a pin and its register.
The slot register of engine 3's fourth position stood at x = 91.9 um, 145
um west of its pin at x = 237.2 um, and reached it through four INVx11, 96
ps in all. Its eight neighbours of engine 3 sat near x = 172 um. Each slot
register drives the write enables of the buffer of its position, so
timing-driven placement had pulled it toward that buffer. Of the 1,112 run
inputs, 606 had less than 20 ps of setup slack in the flow's routed
report.

Run H2 held the registers of the run control inputs and the request
outputs beside their pins during global placement (commit 89865b5). A
first try that held all 1,288 link registers, the run data included,
failed global routing with 5,951 overflowed edges. With the 328 control
and request cells alone, the merge's routed setup at SS in the flow's
report went from -6.0 ps to -0.6 ps, and to +3.9 ps after the threshold
swaps, and the sign-off slack check passed.

1.2 Reset bypass in capture
---------------------------

The flow times func, where test_mode holds the reset synchronizer's bypass
off, so the path from the ``core_rst_n`` pin on the north edge (x = 231.0
um) through the bypass to the reset pipeline registers, which stand at
their partitions' reset pins between x = 23 um and x = 294 um, was
buffered for slew alone, with fifteen BUFx2 to BUFx5 for 650 ps. Run H3 took
run H1's routed top through the new repair sessions of the ECO stage
(commit 02befa6). The capture session at SS took the path from -203.5 ps
to -105.8 ps in its first round and to +110.1 ps in its second, by sizing
and added buffers, with hold in capture at no less than +19.2 ps.

The top's sign-off slack check then passed all 54 items. Run H3 was
stopped after that check.

2. Run H4: the release run
==========================

Run H4 is one ``make -j3 signoff THREADS=6 SIGNOFF_ARGS=--record`` on a
fresh clone of commit d6797e0, with an empty build folder. It started at
10:36 and ended at 11:46 on 25 December, and make exited with status 2 on
the targets script. Its steps are given in the following table, with the
time at which each one's results were written.

======================================  =====  ==========================
Step                                    Done   Result
======================================  =====  ==========================
Top placed on the partition abstracts   10:38  built
Engine and merge, synthesis to GDS      10:41  built
Top, clock tree to GDS                  10:45  built
Top repaired in capture and func        10:47  built
Engine and merge sign-off               10:57  SIGNOFF PASS
Top sign-off                            11:42  SIGNOFF PASS
Own checks, views and acceptance        11:46  targets failed, others pass
======================================  =====  ==========================

DRC was the longest item of the top's run (2,663 s), then the mutants
(1,523 s). The sign-off command's verdicts were these.

.. code-block:: text

   SIGNOFF PASS engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS merge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's own checks printed these lines.

.. code-block:: text

   summary: successful proof by k-induction.
   RESET X PASS
   SCAN FLUSH PASS: 24 chains
   flat_timing: PASS
   FAIL  merge   utilization          62.9% (start 52%, band 51 to 62%)
   targets: FAIL, 1 of 26 missed
   acceptance: PASS

The top's capture session took the path from ``core_rst_n`` to the reset
pipeline registers from -146.2 ps to +23.0 ps at SS in one round of
repair, and sign-off read +19.9 ps. The top's worst setup is now that
path. The figures of the run are in ``runs/signoff.csv``
and in the release note, section 1.2.

2.1 Merge utilization
---------------------

The targets script draws a band of -1 to +10 points around each
partition's starting utilization. The merge starts at 52.0% and ends at
62.9%, 0.9 points over the band. Its routed cells, without fillers, are
given in the following table, from run H4's DEF. Tap cells count in the
script's figure as well.

===============================  ==========  ======
Cells                            Area (um2)  Count
===============================  ==========  ======
Flops and clock gates            1,975.5     5,307
Logic                            1,482.4     14,664
Timing repair buffers            455.9       6,108
Slew repair buffers              155.1       1,781
Hold buffers                     119.5       1,836
Port buffers                     82.1        1,173
Taps                             52.8        \-
Clock tree                       30.6        156
===============================  ==========  ======

Four merge runs from its clock tree on, each changing one setting of the
merge's flow, gave the results in the following table. None reached the
band, so run H4's settings stay.

==========================================  ===========  ========================
Setting                                     Utilization  Result
==========================================  ===========  ========================
Hold margin 10 ps in place of 15 ps         62.9%        setup +1.1 ps routed
The same, and slew margin 10% in place of   62.9%        \-
20%
Setup margin 5 ps in place of 10 ps         62.3%        setup +1.7 ps routed
Placement density 0.75 in place of 0.65     \-           global routing
                                                         overflowed
==========================================  ===========  ========================

3. Runs H5 and H6: views and testbench on run H4's layouts
==========================================================

Three commits after run H4 change what the sign-off command reads without
changing a layout: the top's capture models in the views (commit cd2c3e5)
and two testbench changes that catch mutants (commits 4dad299 and
fb9645c). On run H4's build folder, at commit cd2c3e5, ``make views
acceptance`` wrote the views again and passed every check, with 2,904 port
checks a corner in capture and none outside its window (run H5). The
sign-off command's bench, gate-level, coverage and mutant checks, run with
``--only`` at the same commit, still listed merge survivor 2, which the
testbench caught only in engine 0's term, and the run was stopped before
the top's mutants ended. At commit fb9645c the checks were run again on
every level (run H6), with the results in the following table.

======  =====  ==========  ==========  ===============  ============  ================
Level   Bench  Gate-level  Lines       Branches         Mutants, all  Survivors
======  =====  ==========  ==========  ===============  ============  ================
engine  15/15  24/24       100%        99.4%            26 of 30      4, 11, 24, 27,
                                                                      91, 95, 98, 103
merge   15/15  24/24       100%        100%             28 of 30      9, 12, 95
top     16/16  24/24       100%        99.6%            28 of 30      7, 24
======  =====  ==========  ==========  ===============  ============  ================

Every level's verdict was SIGNOFF PARTIAL, as ``--only`` gives, with the
four checks passed. The bench and gate-level columns give the items
passed. Merge survivors 2 and 3 are caught now, and every survivor left is
answered in the mutants record. The bench figures stayed
at 4.000 for every rate and 14 cycles of first-ID latency.


4. Runs H7 to H13: the merge's utilization
==========================================

4.1 Where the area goes
-----------------------

Each timing and slew repair buffer of run H4's merge was followed back
through the buffers ahead of it to the gate, register or port that drives
its tree. The shares are given in the following table, from run H4's DEF.
Together they are 611 um2, 6.9 points of the merge's core.

====================================  ==========  =====
Tree driven by                        Area (um2)  Cells
====================================  ==========  =====
Logic gates                           224.4       2,962
Run data registers (``data_q``)       161.8       2,122
Other registers                       145.0       1,985
Scan enable port                      73.3        744
Other ports                           6.5         76
====================================  ==========  =====

The run data registers of each engine's landing stage feed the write ports
of all four prefetch buffers, which stand in one row along the merge's
north edge, 239 um wide, so their nets are long whatever their placement.
The scan enable had been buffered by the placer's repair as a tree up to
15 buffers deep, with about ten scan pins on each leaf net, although a
tree of two levels meets its transition limit.

4.2 Trials
----------

Runs H7 and H8 started from run H4's merge build and runs H9 to H13 from
run H7's, in copies of the working tree at commit 7f03bd9, each with the
change given in the following table. Each ran the merge's flow from the
stage that the change touched through routing and the threshold swaps
(``make eco-merge``). Utilization is the
targets script's figure on the routed DEF, and setup and hold are the
flow's routed report, which read run H4 at +3.9 ps setup at SS and -6.2 ps
hold at FF where the sign-off command read +4.7 ps and +7.9 ps.

=====  =========================================  ===========  =========  =========  ================
Run    Change from run H4                         Utilization  Setup SS   Hold FF    Result
=====  =========================================  ===========  =========  =========  ================
H7     Scan enable tree built by script after     62.5%        +1.1       -2.0       routed
       global placement, the net held untouched
       until then: 179 BUFx4 leaves of at most
       32 scan pins in 10 um strips, 8 BUFx8
       trunk buffers
H8     H7, setup margin 5 ps in place of 10 ps    62.4%        -0.1       -1.0       routed
H9     H7, and placement and setup repair give    62.4%        +5.6       -8.1       routed
       slack beyond the margin back for area
H10    H7, and power recovery after the repair    62.5%        +1.4       -2.0       routed
       that follows the clock tree
H11    H7, and BUFx2 RVT port buffers in place    \-           \-         \-         global routing
       of BUFx3 SLVT                                                                 overflowed
H12    H11, and leaves of at most 64 scan pins    \-           \-         \-         global routing
                                                                                     overflowed
H13    H12, and setup margin 5 ps                 \-           \-         \-         global routing
                                                                                     overflowed
=====  =========================================  ===========  =========  =========  ================

The scan enable tree of run H7 took 20.3 um2 in place of 73.3 um2, and it
eased global routing, whose fullest cell went from 135% to 123% of what
detailed routing can fill. The rest of the repair area moved by a few um2
from run to run, so the merge ended at 62.5%, 0.4 points short of the
band. Slack given back for area (run H9) saved 11 um2 more and left hold
at FF 6 ps worse. Power recovery after the tree's repair (run H10) was
undone by the repairs on global and detailed routes. The smaller port
buffers (runs H11 to H13) left global routing with 3,672 to 4,157
overflowed edges, the fullest cell at 140 to 142% near (75.2, 6.8) um,
where the run data of engines 0 and 1 enter under prefetch buffers 1 and
2.

Together with run H4's own four trials (section 2.1), eleven merge runs
reached 62.3% at best. None of the changes reaches the band, so none was
committed, and release 1.2 keeps run H4's layouts. The miss stands in
``tb/pending`` under the key ``targets`` with its figure and cause.


5. Run H14: revision C's frozen check again
===========================================

The two tool rows of ``tb/pending`` name release 1.1's ``top_revc``
configuration. To try them again, a fresh clone of commit 6ca3d46 built the
partitions, their views and revision C's top (``make eco-engine eco-merge``,
``make views-engine views-merge`` and ``make -j2 revc-top``), and the
sign-off command 1.6d ran the frozen check alone on it. Revision C's top
DEF again equals revision B's byte for byte, and the command refused the
check as before.

.. code-block:: text

   OPEN  frozen       0 of 1 items passed, 7 s
           error run: frozen.start is the final layout itself [open: tool: ...]

Both rows therefore stay.

