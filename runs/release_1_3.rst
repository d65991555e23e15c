.. ===========================================================================
.. release_1_3.rst : runs J1 to J17, the layout of release 1.3
.. ===========================================================================

=====================================================
Runs J1 to J17: joined beats and the top's clock tree
=====================================================

1. Runs J1 and J2: the first layouts with joined beats
======================================================

Commit 1e1451b lets a request join the last beat of its engine's previous
request (design review, case F1). The engine and the merge each gain five
pins per engine (``req_join`` and ``run_next``), which the floorplan
places in each run group. Run J1 was one ``make -j3 signoff THREADS=6``
of the working tree with that RTL and release 1.2's flow, without
``--record``, and run J2 the same of a fresh clone of commit 3feabc5, with
``--record``. Both gave the same engine and merge.

======  ==================================  ==================================
Level   Run J1                              Run J2
======  ==================================  ==================================
engine  every check but the record passes,  SIGNOFF PASS, +10.2 / +8.7 ps
        +10.2 / +8.7 ps
merge   setup -2.7 ps at SS, one endpoint   the same endpoint at -2.7 ps
top     levels check, skew 39.1 ps against  stopped in the threshold swaps on
        30 ps in the targets script         a held clock buffer
======  ==================================  ==================================

Figures are the worst setup at SS and hold at any corner, from the sign-off
command. The merge's miss is one run data input.

.. code-block:: text

   fail setup/func/SS: -0.002718 ns (at least 0), run_data[832] to u_landing.g_engine[3].data_q[64]$_DFF_P_/D; 1 of 10937 endpoints miss, by 0.002718 ns in all

The path runs from the pin through four SLVT inverters (INVx4 and three
INVx8) to a landing register clocked 34 ps before the port's reference
register, which the input delay of 820 ps counts from. The router read it
at +0.6 ps. The threshold swap stage reported no endpoint below its 5 ps
margin, because it passed the margin to the timer in seconds while the
timer reads ps (commit 6de3eae converts it). Run J2 also asked the router's
repair after detailed routing for 8 ps of setup slack on the merge, which
found no round worth keeping, and the path stayed at -2.7 ps.

With the margin converted, the swap stage found the endpoint but had no
cell to swap, since the inverters are SLVT already. Swapping the landing
register itself for its SLVT twin (SDFHx2_ASAP7_75t_SL) took the path to
+8.1 ps in the router's view at SS. Run J9 ran the swap stage of commit
05fcf8e alone on a copy of run J2's merge: the endpoint went to +10.1 ps
with both corners loaded, and the stage swapped 5 cells in all.

The top of run J2 had a 150 um hop from ``clkbuf_1_0_0_core_clk`` (BUFx24
at y = 156 um) to ``clkbuf_2_1_0_core_clk`` at y = 7 um, whose input edge
was 84.9 ps against the 80 ps clock limit. The swap stage tried to swap the
held driver and stopped with ODB-0368. It now passes held cells by.

2. Runs J3 to J12: the top's clock tree
=======================================

2.1 Cause
---------

The top's tree builder reported run J1's tree at 17.7 ps of skew. The flat
timing run gave 39.1 ps on the routed top, from 352.7 ps at the counters to
391.8 ps at the south pin registers of engine 3. The timer read the tree
right after it was built at 25.5 ps with the platform's clock wire model,
and the latest register, ``u_capture3.cap_inst[62]``, at 413.1 ps late
there against 414.2 ps routed. Its branch ends in a BUFx6f that drives six
leaves at 69 ps and a leaf of 34 registers at 59 ps. The tree builder
balances on its own model and keeps 45 ps back for routing, which takes up
any bound on skew below that: with ``-max_skew 10`` in place of 30 it built
the same tree (run J3).

2.2 Trials
----------

Each trial took a copy of a run's build folder and built the top again from
its clock tree, with the sign-off command's parasitics check and the flat
timing run on the result, read by the targets script.

=====  =======================================  =====  =========  ========
Run    Change                                   Skew   Insertion  Hold
                                                       (mean)     buffers
=====  =======================================  =====  =========  ========
J3     ``-max_skew 10``, run J1's build         \-     \-         \-
J4     a hop limit as a flow variable, which    \-     \-         \-
       the tree options override
J5     ``-distance_between_buffers 60``         36.7   395.7      7.2%
J6     early leaves delayed in the clock tree   \-     \-         \-
       hook, on the M5 wire model
J7     early leaves delayed before global       29.7   376.8      7.0%
       routing, 12 ps
J8     the same, 8 ps                           27.7   377.5      7.3%
J10    run J2's build, long hops repeated and   31.1   384.6      7.6%
       early leaves delayed, 12 ps
J11    the same, 8 ps, only the early           38.8   383.5      7.9%
       registers of each leaf behind the
       buffer
J12    the same, 8 ps, every load of the leaf,  29.1   387.0      7.4%
       two passes
=====  =======================================  =====  =========  ========

Skew and insertion are in ps, hold buffers are a share of the top's cell
area. Runs J3, J4 and J6 built the same tree as run J1 and were stopped
once that was seen. Run J5's tree was 8.4 ps by the builder's report and
its clock edges stayed under the limits, but its skew and insertion missed
or came within 5 ps of their targets. In run J6 the hook's timer read the
tree at 14.2 ps on the M5 model, and no delay buffer could lift an early
leaf without passing the latest register. In run J10 six leaf buffers of
BUFx4f drove register pins over the clock transition limit, so from run J11
a buffer must not slow the worst edge of its leaf. In run J11 the buffer
took only the early registers of each leaf, whose two nets then spread
over the same area.

2.3 Fix
-------

Commit d95738b adds a hook before the top's global routing, which loads the
platform's clock wire model. Every clock load more than 100 um from its
driver gets a BUFx16f repeater halfway (six in run J12, four on core_clk
and two on hclk). Each leaf net of the register tree with a register
more than 8 ps before the latest register then gets a buffer in front of
its loads, of the cell from BUFx16f to BUFx4f that brings its earliest
register latest without taking any of its registers past the latest or
slowing its worst clock edge, in two passes. In run J12 this kept 34 of
51 buffers tried and took the tree from 36.7 ps to 18.1 ps by the timer
(275.8 to 312.5 ps, then 294.7 to 312.8 ps). The routed skew then met the
target at 29.1 ps, with the hold buffers at 7.4% and no pin over either
transition limit. The bus clock's skew rose from 8.7 to 20.6 ps with its
repeaters.

Not done: the delays are set on estimated wires, and routing added 11 to
18 ps of skew after them in runs J7, J8 and J12, so the skew of those runs
lies within 1 to 2 ps of its target. Run J14 shows that this is not held
(section 3).

3. Runs J13 and J14: the release run
====================================

Run J13, one ``make -j3 signoff THREADS=6 SIGNOFF_ARGS=--record`` on a
fresh clone of commit af0fb19, stopped in the merge's swap stage with
``invalid command name "NULL"``: one of its 22 endpoints below the margin
was an output port, which has no register to swap. Commit 1c54394 passes
such an endpoint by.

Run J14 is the same on a fresh clone of commit 1c54394, with an empty build
folder. It started at 20:27 and ended at 21:26 on 25 December, and make
exited with status 2 on the targets script.

======================================  =====  ===========================
Step                                    Done   Result
======================================  =====  ===========================
Top placed on the partition abstracts   20:29  built
Engine and merge, synthesis to GDS      20:38  built
Top, clock tree to GDS and repair       20:42  built
Engine and merge sign-off               20:48  SIGNOFF PASS
Top sign-off                            21:22  SIGNOFF PASS
Own checks, views and acceptance        21:26  targets failed, others pass
======================================  =====  ===========================

.. code-block:: text

   SIGNOFF PASS engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS merge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   FAIL  merge   utilization          62.7% (start 52%, band 51 to 62%)
   FAIL  top     hold buffers         8.4% of 3635.5 um2, 3762 buffers (under 8%)
   FAIL  top     skew core_clk        41.0 ps over 3703 registers (at most 30)
   targets: FAIL, 3 of 26 missed

The merge's swap stage took 25 cells to SLVT, the landing register of
``run_data[832]`` among them, and the merge's setup at SS is +5.4 ps. The
top's hook put 7 repeaters on long clock hops and kept 141 of 142 leaf
buffers, which took the tree from 32.3 ps to 11.4 ps by the platform's
wire model (282.5 to 314.8 ps, then 303.7 to 315.1 ps). Routed, the flat
timing run read 370.2 ps at ``u_snapshot_take`` to 411.2 ps at the south
pin registers of engine 3. The later those registers are against the mean
arrival that the input budgets count from, the more hold padding their
inputs need: 2,870 of the top's 3,762 hold buffers are on paths from input
ports to registers.

4. Runs J15 to J17: after the release run
=========================================

Run J15 took run J14's build and moved the leaf delays after global
routing, in an incremental routing session with the tree timed on the
global routes (the working tree after commit 1c54394, not committed). The
global routes read run J14's tree at 47.7 ps before the delays (287.4 to
335.1 ps) and 22.6 ps after 141 of 147 buffers. Routed, the skew was
33.3 ps, and the hold buffers rose to 11.0% of the top's cell area,
since the buffers came after the stage's hold repair. It was not taken
further, and release 1.3 keeps run J14's layouts with the top's skew and
hold buffer share missed (``tb/pending``, under ``targets``).

Runs J16 and J17 took run J14's build after the release run and bounded
the tree builder's leaf clusters to 40 um at the top
(``-sink_clustering_max_diameter 40``), so that the south pin registers'
leaves stay short, with the hook of release 1.3 (J16) and with its long hop
repeaters alone (J17). The builder's latency fell from about 340 ps to
267 to 283 ps, and the figures were as follows.

=====  ================================  =====  =========  ============
Run    Change                            Skew   Insertion  Hold buffers
                                                (mean)
=====  ================================  =====  =========  ============
J14    release run                       41.0   389.3      8.4%
J16    40 um leaf clusters, hook         34.5   389.3      7.2%
J17    40 um leaf clusters, hops alone   40.0   381.4      8.8%
=====  ================================  =====  =========  ============

The leaf delays took 5.5 ps off the skew and 1.6 points off the hold
buffer share, but neither run met the 30 ps target, so the change was not
committed.

