.. ===========================================================================
.. release_1_2.rst : runs H1 to H29, the layout of release 1.2
.. ===========================================================================

==========================================================
Runs H1 to H29: the layout from RTL at revision B's limits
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
and in the release note, section 3.2.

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


4. Runs H7 to H13 and H15 to H20: the merge's utilization
=========================================================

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

Each run started from an earlier run's merge build (H7, H8 and H16 from
run H4's, H9 to H13 and H15 from run H7's, H17 to H19 from run H15's and
H20 from run H19's), in copies of the working tree with the change given
in the following table. The flow and RTL of those trees are those of
commit 7f03bd9. Each ran the merge's flow from the stage that the change
touched through routing and the threshold swaps (``make eco-merge``).
Utilization is the targets script's figure on the routed DEF, and setup
and hold are the flow's routed report, which read run H4 at +3.9 ps setup
at SS and -6.2 ps hold at FF where the sign-off command read +4.7 ps and
+7.9 ps.

=====  =========================================  ===========  =========  =========  ================
Run    Change                                     Utilization  Setup SS   Hold FF    Result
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
H15    H7, and no port buffers from placement     62.2%        +0.1       -0.9       routed
H16    H4, and no port buffers from placement     \-           \-         \-         90 shorts after
                                                                                     detailed routing
H17    H15, and hold margin 10 ps in place of     62.0%        +2.0       -4.4       routed
       15 ps
H18    H17, and setup margin 5 ps                 62.2%        -0.2       -2.1       routed
H19    H17 at six threads in place of four        62.0%        +2.0       -4.4       routed
H20    H19, with the clock tree hook's port       61.8%        +3.8       -4.4       routed
       buffers mended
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

Together with run H4's own four trials (section 2.1), these eleven merge
runs reached 62.3% at best.

Without placement's port buffers (runs H15 to H20), the hook after the
clock tree buffers only the ports that reach logic, 84 of them. That
removed 82 um2 of port buffers and added 32 um2 of hold buffers, since the
run inputs lost the buffer's delay. Without the scan enable tree the same
change routed with 90 shorts (run H16). A hold margin of 10 ps in place
of 15 ps then saved 25 um2 of hold buffers (run H17), and a smaller setup
margin as well gave nothing (run H18). Runs H17 and H19 gave the same
layout at four and six threads.

The sign-off command on run H19's merge failed the structure, equivalence
and RTL checks and the workload on the netlist: 48 outputs such as
``req_follow`` and ``req_grant`` formed loops with fighting drivers. The
hook had moved each output port to the new net and left its register and
inner loads on the net that bears the port's name, so the written netlist
joined the two. With the inner cells moved instead (commit e25c861), run
H20 passed every check of the sign-off command but coverage, mutants and
record, which were not run.

.. code-block:: text

   figures: ... cell_area_um2=4202.7 ... power_mw=22.861 ... setup_slack_ns=0.003036 hold_slack_ns=0.007889
   SIGNOFF PARTIAL merge (not signed off): 26 passed; not applicable: frozen, antenna, rebuilt, levels, faults; not run: coverage, mutants, record

The scan enable tree, the merge without placement's port buffers and the
10 ps hold margin were committed (commit bacedbe, with the hook mended in
commit e25c861), and the whole layout was built again from RTL (run H21,
section 6). The top built around the new merge missed two limits, so
commit 1c16dcd reverted the merge's flow to run H4's.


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


6. Runs H21 to H28: the top around the new merge
================================================

6.1 Run H21
-----------

Run H21 is one ``make -j3 signoff THREADS=6 SIGNOFF_ARGS=--record`` on a
fresh clone of commit e25c861 with an empty build folder. The engine and
the merge gave SIGNOFF PASS, the engine with run H4's figures and the merge
at 61.8% of its core.

.. code-block:: text

   SIGNOFF PASS engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS merge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   merge figures: cell_area_um2=4202.7 power_mw=22.861 setup_slack_ns=0.003036 hold_slack_ns=0.007889

The top's routed clock tree had five pins over the 80 ps clock transition
limit at SS in the flow's routed report.

.. code-block:: text

   clkbuf_leaf_42_core_clk/A              80.00   89.70   -9.70 (VIOLATED)
   clkbuf_2_2_0_core_clk/A                80.00   83.29   -3.29 (VIOLATED)
   clkbuf_leaf_41_core_clk/A              80.00   81.14   -1.14 (VIOLATED)
   clkbuf_leaf_39_core_clk/A              80.00   80.36   -0.36 (VIOLATED)
   clkbuf_leaf_40_core_clk/A              80.00   80.14   -0.14 (VIOLATED)

A BUFx4f at x = 221.4 um drove four leaf buffers spread from x = 144.8 to
235.3 um in the mid channel, and a BUFx12f at (174.7, 154.2) um drove a
buffer in the south channel 150 um below it. The repair sessions of the ECO
stage hold the clock tree, and the threshold swap stage, which gives the
driver of each pin over a limit its SLVT twin, stopped on the held clock
buffer (ODB-0368). The top was therefore not finished and its sign-off did
not run. The SLVT twins of both drivers, swapped by hand on the repaired
top, left 80.35 and 80.16 ps. Run H4's top had no clock pin over the limit.
Its tree follows where placement puts the top's cells around the
partitions' views, and the new merge's views moved them enough to lengthen
those two hops.

6.2 Runs H22 to H28
-------------------

Runs H22 to H28 built the top again from its clock tree, with run H21's
partitions, in copies of the working tree at commit e25c861 with the
changes given in the following table. Each was judged by the flow's routed
report, the sign-off command's parasitics, slack, clocks, electrical and
corners checks alone (setup at SS and hold at FF, every mode), the flat
timing run and the targets script. Every run had no clock pin over 80 ps
and passed flat timing.

=====  ========================================  ============  =====  =========  =====  =====
Run    Change                                    Hold buffers  Skew   Insertion  Setup  Hold
                                                                      (mean)
=====  ========================================  ============  =====  =========  =====  =====
H22    Longest hop between tree cells 60 um      8.6%          15.5   379.4      +34.4  +10.2
H23    The same at 70 um                         8.6%          15.5   379.4      \-     \-
H24    The same at 90 um                         8.6%          15.5   379.4      \-     \-
H25    The same at 120 um                        8.6%          15.5   379.4      \-     \-
H26    H23, hold margin 5 ps in place of 10 ps   8.2%          18.2   381.3      +25.4  +9.9
H27    H24, hold margin 7 ps                     8.6%          15.7   378.4      +27.1  +8.6
H28    H23, repair on global routes after the    8.6%          15.9   378.9      +26.3  +8.9
       port budgets are read again on them
=====  ========================================  ============  =====  =========  =====  =====

Skew and insertion are in ps, setup and hold in ps from the sign-off
command. Runs H23 to H25 built the same tree as run H22, with the same
3,918 hold buffers, so their sign-off checks were not repeated.

The hop limit cleared the clock edges and brought the top's skew and
insertion well within their targets (29.9 and 398.6 ps in run H4), but
the top's hold buffers rose from 3,296 to 3,918 cells, 8.6% of its cell
area against the requirement's 8%. Of these, 3,184 pad the paths from the
south inputs to their pin registers, and the repair on global routes added
1,672 after the 2,246 of the clock tree stage. A smaller hold margin and
budgets read again on global routes did not bring the share under 8%.
Commit 1c16dcd therefore took the merge's flow back to run H4's, and
release 1.2 keeps run H4's layouts. The clock edges of the top's long hops
are listed as a weakness in the release note.


7. Run H29: run H4 repeated at the final flow
=============================================

Run H29 is one ``make -j3 signoff THREADS=6`` on a fresh clone of commit
369113f, with an empty build folder and without ``--record``, so that the
sign-off command's record check compares each level's figures with run
H4's in ``runs/signoff.csv``. It started at 16:09 and ended at 17:08 on
25 December (59 minutes), and make exited with status 2 on the targets
script, as in run H4.

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS merge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SCAN FLUSH PASS: 24 chains
   flat_timing: PASS
   FAIL  merge   utilization          62.9% (start 52%, band 51 to 62%)
   PASS  top     skew core_clk        29.9 ps over 3703 registers (at most 30)
   PASS  top     insertion core_clk   398.6 ps mean, 382.5 to 412.4 (at most 400)
   targets: FAIL, 1 of 26 missed
   acceptance: PASS

Every level's figures equal run H4's to the six digits that the record
keeps, and the proof, the reset
simulations, the scan flush, flat timing, the cell counts, the views and
their acceptance pass again. The flow at commit 369113f therefore rebuilds
release 1.2's layouts, with the mended clock tree hook of commit e25c861.

