.. ===========================================================================
.. release_1_4.rst : runs K1 to K8, the layout of release 1.4
.. ===========================================================================

==========================================================
Runs K1 to K8: split grants, the top's tree and its repair
==========================================================

1. Runs K1 and K2: the top's clock tree and hold repair
=======================================================

1.1 Cause
---------

Run J14's top missed two bounds: 41.0 ps of core_clk skew against the
project's 30 ps, and hold buffers at 8.4% of its cell area against the
8% of requirement 7. Both were read again from run J14's databases, with
the clock arrivals of every register and tree pin timed on the platform's
wire model after global routing and on the extracted routes.

The routes added delay where the tree was weak. Per stage, a BUFx4f to
BUFx8 driving a long hop with a 60 to 75 ps edge came out 3 to 5 ps
slower than on the model, and its edge rose to 75 to 79 ps, while stages
of strong buffers with short edges added under 1 ps. Along the branches
to the latest capture registers four such stages added 15 to 19 ps, so
the registers that the leaf delays had brought within 8 ps of the latest
came out up to 19 ps later than that.

.. code-block:: text

   drift  driver  fanout  hop    edge, model -> routed   load pin
   +5.5   BUFx8   9       71 um  65.3 -> 78.6 ps         clkbuf_leaf_25_core_clk/A
   +5.1   BUFx8   2       76 um  44.4 -> 55.7 ps         clock_hop19392/A
   +4.8   BUFx4f  7       35 um  65.8 -> 75.4 ps         clkbuf_leaf_26_core_clk/A

The hold buffers came from two repairs. The one after the tree added
2,466 on real misses (worst -60.9 ps, mostly on input ports). The one
after global routing found 79 ends under the 10 ps margin, the worst at
-2.7 ps, and added 1,295 more (BUFx2 and BUFx4, 2.8% of the cell area),
most of them after its worst end had come to +9.4 ps: the router's hold
repair also pads ends that meet the margin unless told otherwise.

1.2 Trials
----------

Both trials rebuilt run J14's top from its clock tree in a copy of its
build folder, with the sign-off command's parasitics check, the flat
timing run and the targets script on the result.

=====  ============================================  =====  =========  ========
Run    Change                                        Skew   Insertion  Hold
                                                            (mean)     buffers
=====  ============================================  =====  =========  ========
J14    release 1.3                                   41.0   389.3      8.4%
K1     tree of BUFx12f, BUFx16f and BUFx24 alone,    28.8   390.1      8.5%
       hold margin after global routing 5 ps
K2     the same tree, 10 ps margin, misses only      28.2   390.2      6.7%
=====  ============================================  =====  =========  ========

Skew and insertion are in ps. In run K1 the routes added 6.7 ps on
average to the registers in the south 50 um of the die and 2.7 ps to those
in the north, at most 12.4 ps, against 6.6 ps, -3.8 ps and 19.0 ps in run
J14. The tree builder's own skew was 26.2 ps (13.8 ps in run J14), and the
leaf delays kept 47 of 121 buffers, since a strong leaf driver lifts too
far for most leaves. The lower margin of run K1 left the padding of ends
that met it as it was (1,144 buffers). In run K2 the repair after global
routing was told to pad only the ends that miss the margin (the router's
option, set in ``tools/hooks/grt_repair.tcl``) and added 294 buffers. Its
top held +9.1 ps at FF alone and in the flat run.

Commits ffc7883 and ce20ffe take both changes.

2. Runs K3 and K4: the merge's global route
===========================================

Run K3 was one ``make -j3 signoff THREADS=6 SIGNOFF_ARGS=--record`` on a
fresh clone of commit ce20ffe. The merge, with the prefetcher's new
comparators (40 cells and 4 flops more than release 1.3), stopped in
global route. After 30 rounds the router left 5,117 tracks of overflow on
3,216 gcell edges, 47 of them short of tracks, and counted 1,427 nets that
had to cross the area from (75.2, 0.0) to (165.9, 39.1) um for 1,113
tracks.

The overflow lay over and under buffers 1 and 2, as in release 1.3,
whose merge had ended its last round with no edge short of tracks. A
register file blocks M1 to M4, so horizontal wires pass it on M6 or in
the 9 um band between it and the south core edge, and placement had put
cells in that band. One hundred rounds of global routing in place of 30
left 48 edges short.

=====  ==========================================  ==============  ==========
Run    Change                                      Routing         Global
                                                   estimate (a)    route
=====  ==========================================  ==============  ==========
J14    release 1.3                                 1.077           passes
K3     new RTL                                     1.148           47 short
K4a    soft blockages in the bands between a       1.028           passes
       register file and the core edge
K4b    routability target of 0.9 in placement      1.079           fails
=====  ==========================================  ==============  ==========

(a) The placer's estimate of routing demand over capacity, top 5% of the
horizontal edges.

Commit 79eaa37 takes the blockages of run K4a. Its message says that the
engine is not changed. That is wrong: the rule also blocks the 6.49 um
band over the engine's two northern run table banks, and the engine was
built again in runs K5 and K7.

3. Runs K5 and K6: the merge's sign-off
=======================================

Run K5 was the same make on a fresh clone of commit 79eaa37. It rebuilt
every level, and the engine passed its sign-off. The merge failed three
items:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst rebuffer10987/A 0.1158 ns (at most 0.11)
   fail port_buffers: 2 ports meet logic with no buffer or pad between: run_data[862], run_data[892]
   fail hold/func/SS: -0.003234 ns (at least 0), run_data[862] to u_landing.g_engine[3].data_q[94]$_DFF_P_/D; 1 of 10945 endpoints miss, by 0.003234 ns in all

The run inputs feed their landing registers straight from the pins, which
the port register hook places beside them. In release 1.3 each of these
two pins had a hold cell in front of its register, which the port check
took as its buffer. In run K5, ``run_data[862]`` lies beside the order
queue, its register stands 34 um west, and its capture clock comes 33 ps
after the port's reference register. The flow's report after routing read
that path 3.3 ps short at SS, which the repair after routing had left,
and the partitions had no repair of their own on the routed database. The
top passed every item but the levels check, which fails while a partition
fails. Its targets met skew (25.1 ps) and the hold buffer bound (6.1%).

Run K6 took run K5's routed merge through the repair stage with the
merge's own sessions, each with one corner loaded: hold at SS, hold at
FF, then setup and limits at SS. The first session buffered the 23 input
ports whose nets reach a cell other than a buffer, each with a BUFx2 at
its pin, before the repair, and routed them (no router violation). The
sign-off command's routing, parasitics, electrical and slack checks then
passed, with setup +2.4 ps at SS and hold +3.6 ps. Run K6 also set the
router's option to keep port buffers in the repair hook, which inserted
none and is not committed. Commit 02e8c81 takes the sessions and the port
step.

4. Run K7: the release run
==========================

Run K7 is the same make on a fresh clone of commit 02e8c81, with an empty
build folder. It started at 23:56 on 25 December and ended at 00:57 on 26
December, and make exited with status 2, on the targets script and on the
acceptance of the views.

======================================  =====  ===========================
Step                                    Done   Result
======================================  =====  ===========================
Engine and merge, synthesis to repair   00:00  built
Top, clock tree to repair               00:05  built
Engine and merge sign-off               00:14  SIGNOFF PASS
Top sign-off                            00:52  SIGNOFF PASS
Own checks, views and acceptance        00:57  targets and acceptance
                                               failed, others pass
======================================  =====  ===========================

.. code-block:: text

   SIGNOFF PASS merge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   FAIL  merge   utilization          62.3% (start 52%, band 51 to 62%)
   PASS  top     hold buffers         6.1% of 3612.5 um2, 2653 buffers (under 8%)
   PASS  top     skew core_clk        27.4 ps over 3703 registers (at most 30)
   PASS  top     insertion core_clk   389.3 ps mean, 368.8 to 396.2 (at most 400)
   targets: FAIL, 1 of 26 missed
   FAIL timing/func/FF: 2865 port checks compared within 0.63 to 2.65 ps, 1 outside, 0 without a model path
       scan_out[1] hold: model 324.55 ps, reference 325.21 ps, window 0.63 ps

The merge's first repair session buffered 23 input ports. The top's tree
builder gave 264.0 to 271.0 ps, and the hook delayed the register tree by
four stages at its root to meet the partitions' registers, kept 30 of 42
leaf buffers, and took the tree from 301.3 to 319.5 ps to 302.0 to 320.2 ps
on the platform's wire model. The repair after global routing added 145
hold buffers. The skew of the routed top was 27.4 ps and its hold buffers
6.1% of its cell area. Across the three tops built with the strong tree
(runs K2, K5 and K7, on three different merges) the skew was 28.2, 25.1
and 27.4 ps and the hold buffers 6.7, 6.1 and 6.1%.

The acceptance of the views failed at FF, where the top's timing model
gave the hold of ``scan_out[1]`` 0.66 ps earlier than the views' netlist
timing and the sign-off, against a window of 0.63 ps (0.59 ps of estimated
interpolation error, 0.03 ps of the clock port's net and 0.01 ps of
rounding). In shift mode the setup of ``scan_out[8]`` and
``scan_out[22]`` was 0.65 ps early against the same window. Every other
check of the views passed. In release 1.3 the worst scan outputs at FF,
in shift mode, lay 0.57 and 0.60 ps off against a window of 0.65 ps, and
``scan_out[1]`` 0.04 ps. In run K7 the top's register tree takes four
delay stages at its root (one in release 1.3) and the partitions'
branches one to three, the path of ``scan_out[1]`` arrives 92 ps later,
its port is driven by a BUFx2 that slew repair inserted (a BUFx3 in
release 1.3), and the model's error on it exceeds the parabola estimate
that the window uses (integration document, section 7). The model and the
check were not changed, and the miss is listed.

5. Run K8: revision C's frozen check again
==========================================

Run K8 built release 1.1 again on a fresh clone of commit 6ca3d46, with
that commit's Makefile (``make eco-engine eco-merge``, ``make
views-engine views-merge``, ``make revc-top``), and ran the sign-off
command's frozen and goals checks on ``signoff/top_revc.toml``. The
command is still version 1.6d. Revision C's top DEF equals revision B's
byte for byte (md5 5f06ef7e53af45f0b07341a9c6b570e8), and the command
refused the check as in run H14:

.. code-block:: text

   OPEN  frozen       0 of 1 items passed, 5 s
           error run: frozen.start is the final layout itself [open: tool: ...]
           error moved_cells_pct: this run measured no figure cells_moved; it has none [open: tool: ...]

The goals check also reported the figures of the checks that the run left
out (bench rates, die area, power), as errors, since only frozen and goals
were run. ``make revc-changes`` on the same build again found no cell of
the top added, removed, resized or moved. It exits with a failure on
release 1.1's top, whose hold buffers take 13.78% of its cell area against
8%, a figure of that release. The two tool rows stay in ``tb/pending``.
