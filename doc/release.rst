.. ===========================================================================
.. release.rst : releases 1.0 to 1.4 of the tracker block
.. ===========================================================================

===========================
Partington-SBT releases
===========================

1. Release 1.4
==============

1.1 Release
-----------

Release 1.4 hands a new layout of the tracker block to chip integration,
built from RTL at revision B's limits as release 1.3 was. It mends the
fault that the design review lists in section 7: a closed batch of more
than 32 runs whose last grant would leave one to three runs now takes a
grant four runs shorter, so that the rest takes two beats and the same
engine's next batch joins the last one. Closed batches in runs of one then
reach the raster at four IDs a cycle whatever their length and whichever
engines they come from. The ports, pin order and outline of every level
stay as in release 1.3. The top's register tree is built from strong
buffers alone, its repair after global routing pads only the ends that
miss hold, the narrow bands between register files and the core edge are
kept free of cells, and the merge's routed database is repaired like the
top's, with a buffer at every input port that met logic directly. The
release is commit 02e8c81, and later commits change documents, run
records and ``tb/pending`` only.

One ``make -j3 signoff THREADS=6 SIGNOFF_ARGS=--record`` on a fresh clone
of commit 02e8c81, with an empty build folder, made the layouts and the
results below (run K7). It started at 23:56 on 25 December and ended at
00:57 on 26 December (61 minutes). It rebuilt every level from synthesis
to GDS, ran the sign-off command on the engine, the merge and the top, and
ran the project's own checks, the views and their acceptance. Make exited
with status 2, because the targets script missed one bound and the
acceptance of the views failed at FF (section 1.4). The runs are listed in
the following table, and their report lines are in the release 1.4 record
of ``runs/``.

===  =========================================  ==============================
Run  Configurations and scripts                 Verdict
===  =========================================  ==============================
K7   ``engine``, ``merge``, ``top``             SIGNOFF PASS at each
K7   bench and read checks, read enable proof,  pass
     four-state reset simulation on RTL and
     routed netlists, scan flush, flat timing,
     cell counts and views
K7   targets                                    25 of 26 met, merge
                                                utilization missed
K7   acceptance of the views                    fails at FF on three scan
                                                outputs, passes at SS and TT
===  =========================================  ==============================

1.2 Results
-----------

The sign-off command's figures of each level are given in the following
table. Setup is the worst at SS and hold the worst at any corner, every
mode, with 5% OCV and 10 ps of hold uncertainty.

======  ==========  =========  =====  ========  ======  =======
Level   Setup (ps)  Hold (ps)  Drop   Power     Cells   Verdict
======  ==========  =========  =====  ========  ======  =======
engine  +12.8       +9.0       0.12%  15.9 mW   30,290  PASS
merge   +5.5        +3.3       0.13%  22.7 mW   29,808  PASS
top     +5.7        +7.9       0.72%  92.8 mW   28,363  PASS
======  ==========  =========  =====  ========  ======  =======

Drop is the worst static IR drop of either rail, as a share of 0.7 V.
Power is at TT with the testbench's workload, against goals of 17, 30 and
105 mW. Cells are the routed standard cells of one instance, without
fillers, taps and decaps. The top's worst setup is in capture, and in func
it is +130.8 ps.

The project's own checks gave the results in the following table.

==========================  ===================================================
Check                       Result
==========================  ===================================================
Bench and its bound checks  13 runs pass, every rate 4.000, latency 14 cycles
Read enable proof           proved by k-induction
Flat setup at SS            +32.4 ps func, +4.1 ps capture
Flat hold at FF             +7.9 ps
Scan flush                  24 chains
Reset simulation            pass on RTL and on the routed netlists
Targets                     25 of 26 met: merge utilization 62.3% (band 51
                            to 62%); top skew 27.4 ps (30 ps), top hold
                            buffers 6.1% (under 8%)
Acceptance of the views     fails at FF: ``scan_out[1]`` hold in every mode,
                            and ``scan_out[8]`` and ``scan_out[22]`` setup in
                            shift, 0.65 to 0.67 ps from the reference against
                            a window of 0.63 ps; passes at SS and TT
==========================  ===================================================

1.3 Changes since release 1.3
-----------------------------

The RTL change is the shorter grant (commit c431784): the prefetcher
registers, for each room, whether a grant of 28 runs plus the room would
leave one to three runs of the batch, and grants four runs less in that
case. The engine is unchanged. The bench gains run split_batches (commit
bff39a0). The top's tree takes BUFx12f, BUFx16f and BUFx24 alone, and the
top's repair after global routing pads only the ends that miss the hold
margin (commit ce20ffe). Soft blockages keep the bands between a register
file and the core edge narrower than 14 um free of cells, in the merge and
over two of the engine's run table banks (commit 79eaa37). The merge's
routed database now takes the repair sessions of the ECO stage, and that
stage buffers every input port that meets logic directly (commit 02e8c81).

1.4 Open items
--------------

The following items stay open.

- The targets script draws a band of -1 to +10 points around each
  partition's starting utilization, and the merge ends at 62.3% against
  62% (release 1.2 record, sections 4 to 6, for the runs that tried to
  bring it in). It is listed in ``tb/pending`` under ``targets``.
- The acceptance of the views fails at FF. The top's timing model lies
  0.65 to 0.67 ps from the views' netlist timing and the sign-off on three
  scan outputs, against a window of 0.63 ps whose interpolation term is an
  estimate that the model's error on those arcs exceeds (release 1.4
  record, section 4). The sign-off command does not run this check, and
  ``tb/pending`` has no row for it.
- The plan bounds the density of every placement bin of the engine and
  the merge at 70%. Only the placer's target density of 0.65 holds it, and
  no script measures it on the placed or routed layouts.
- The register files have a typical view only. Every path through them,
  and the power and drop figures, are estimates.
- The engine and merge protocol model leaves out beats that share a cycle
  or join two requests, which the testbench alone covers.
- The sign-off command's bench and mutant runs take at most 12 bench runs,
  so they leave out split_batches, which ``make bench`` and CI run.
- The two tool rows of ``tb/pending`` name release 1.1's ``top_revc``
  configuration. Run K8 built release 1.1 again at commit 6ca3d46, and the
  sign-off command, still version 1.6d, refused its frozen check again.

2. Release 1.3
==============

2.1 Release
-----------

Release 1.3 hands a new layout of the tracker block to chip integration,
built from RTL at revision B's limits as release 1.2 was. It mends the
fault that the design review lists in section 6: a closed batch that
follows a batch of the same engine now joins that batch's last beat, so
that short closed batches in runs of one reach the raster at four IDs a
cycle whichever engines they come from. The engine and merge partitions
gain the ports ``req_join`` and ``run_next`` (interface, sections 6 and
7). The flow's threshold swaps end with the register of a missing path,
and a hook of the top repeats long clock hops and delays early leaves of
its register tree before global routing. The release is commit 1c54394,
and later commits change documents, run records and ``tb/pending`` only.

One ``make -j3 signoff THREADS=6 SIGNOFF_ARGS=--record`` on a fresh clone
of commit 1c54394, with an empty build folder, made the layouts and the
results below (run J14). It started at 20:27 and ended at 21:26 on 25
December (59 minutes). It rebuilt every level from synthesis to GDS, ran
the sign-off command on the engine, the merge and the top, and ran the
project's own checks, the views and their acceptance. Make exited with
status 2, because the targets script missed three bounds (section 2.4).
The runs are listed in the following table, and their report lines are in
the release 1.3 record of ``runs/``.

===  =========================================  ==============================
Run  Configurations and scripts                 Verdict
===  =========================================  ==============================
J14  ``engine``, ``merge``, ``top``             SIGNOFF PASS at each
J14  bench and read checks, read enable proof,  pass
     four-state reset simulation on RTL and
     routed netlists, scan flush, flat timing,
     cell counts, views and acceptance
J14  targets                                    23 of 26 met, merge
                                                utilization, top skew and top
                                                hold buffers missed
===  =========================================  ==============================

2.2 Results
-----------

The sign-off command's figures of each level are given in the following
table. Setup is the worst at SS and hold the worst at any corner, every
mode, with 5% OCV and 10 ps of hold uncertainty.

======  ==========  =========  =====  ========  ======  =======
Level   Setup (ps)  Hold (ps)  Drop   Power     Cells   Verdict
======  ==========  =========  =====  ========  ======  =======
engine  +10.2       +8.7       0.26%  15.9 mW   29,142  PASS
merge   +5.4        +2.8       0.14%  22.8 mW   30,691  PASS
top     +29.8       +10.1      0.72%  93.0 mW   28,966  PASS
======  ==========  =========  =====  ========  ======  =======

Drop is the worst static IR drop of either rail, as a share of 0.7 V.
Power is at TT with the testbench's workload, against goals of 17, 30 and
105 mW. Cells are the placed standard cells of one instance, without
fillers, taps and decaps. The top's worst setup is in capture, and in func
it is +75.0 ps.

The project's own checks gave the results in the following table.

==========================  ===================================================
Check                       Result
==========================  ===================================================
Bench and its bound checks  12 runs pass, every rate 4.000, latency 14 cycles
Read enable proof           proved by k-induction
Flat setup at SS            +33.2 ps func, +33.2 ps capture
Flat hold at FF             +8.7 ps
Scan flush                  24 chains
Reset simulation            pass on RTL and on the routed netlists
Targets                     23 of 26 met: merge utilization 62.7% (band 51
                            to 62%), top skew 41.0 ps (30 ps) and top hold
                            buffers 8.4% (under 8%)
Acceptance of the views     pass, func, shift and capture at SS, TT and FF
==========================  ===================================================

2.3 Changes since release 1.2
-----------------------------

The RTL change is the joined beat (commit 1e1451b): the merge sets
``req_join`` on a timed request whose batch follows the last booked
request's batch on the same engine, and the engine fills that request's
last beat with the new request's first runs and marks their positions in
``run_next``. The engine's and merge's abstracts change with the five new
pins of each run group, while the block's own pins, pin order and outline
stay as in release 1.2. The threshold swap stage now reads its margin in
the timer's units, swaps the register at the end of a path last and passes
held cells by. The top's hook before global routing is new.

2.4 Open items
--------------

The following items stay open.

- The targets script draws a band of -1 to +10 points around each
  partition's starting utilization, and the merge ends at 62.7% against
  62% (release 1.2 record, sections 4 to 6, for the runs that tried to
  bring it in). It is listed in ``tb/pending`` under ``targets``.
- The top's skew is 41.0 ps against its own target of 30 ps, and its hold
  buffers take 8.4% of its cell area against 8%. The routes add 11 to
  30 ps of skew to the tree that the tree builder balanced, most at the
  south pin registers' long leaves, and the later those registers are, the
  more hold padding their inputs need. The leaf delays set before global
  routing met both targets in three of four trials but not in run J14. Set
  on global routes (run J15) they left 33.3 ps and 11.0%, and with the leaf
  clusters bounded to 40 um 34.5 ps and 7.2% (run J16). These misses are
  listed in ``tb/pending`` under ``targets`` as well.
- The plan bounds the density of every placement bin of the engine and
  the merge at 70%. Only the placer's target density of 0.65 holds it, and
  no script measures it on the placed or routed layouts.
- The register files have a typical view only. Every path through them,
  and the power and drop figures, are estimates.
- The engine and merge protocol model leaves out beats that share a cycle
  or join two requests, which the testbench alone covers.
- The two tool rows of ``tb/pending`` name release 1.1's ``top_revc``
  configuration. The sign-off command is still version 1.6d, which
  refused its frozen check at commit 6ca3d46 (run H14), and the check was
  not run again in this release.

3. Release 1.2
==============

3.1 Release
-----------

Release 1.2 hands one layout of the tracker block to chip integration,
built again from RTL at revision B's limits: 10 ps of hold uncertainty in
every mode, 110 ps on data transitions and 80 ps on clock transitions. It
carries revision C's register file clock gates in the RTL, and mends the
faults of release 1.1 that the design review lists in section 5. A header
older than its engine's last delivered batch is dropped at once, and the
run beats of the engines wrap over the merge's four run buffers, so that
short closed batches in runs of one reach the raster at four IDs a cycle.
The top is signed off in a third mode, capture, which times ``core_rst_n``
through the bypass of its synchronizer, and its routed database is
repaired in that mode. The partitions' outlines are those of release 1.1,
fixed at RTL freeze. The release is commit fb9645c. Later commits change
documents, run records and ``tb/pending``, and mend the clock tree hook's
buffering of output ports (commit e25c861), which run H4's layouts do not
use: its logs show no port buffer from that hook at any level.

One ``make -j3 signoff THREADS=6 SIGNOFF_ARGS=--record`` on a fresh clone
of commit d6797e0, with an empty build folder, made the layouts and the
results below (run H4). It started at 10:36 and ended at 11:46 on
25 December (70 minutes). It rebuilt every level from synthesis to GDS,
ran the sign-off command on the engine, the merge and the top, and ran the
project's own checks, the views and their acceptance. Make exited with
status 2, because the targets script failed on the merge's routed
utilization (section 3.4). Three later commits change what the sign-off
command reads without changing a layout: two testbench changes that catch
mutants (commits 4dad299 and fb9645c) and the capture models of the views
(commit cd2c3e5). On run H4's build folder the views and their acceptance
were made again at commit cd2c3e5 (run H5), and the sign-off command's
bench, gate-level, coverage and mutant checks were run at commit fb9645c
(run H6). The runs are listed in the following table, and their report
lines are in the release 1.2 record of ``runs/``.

===  =========================================  ==============================
Run  Configurations and scripts                 Verdict
===  =========================================  ==============================
H4   ``engine``, ``merge``, ``top``             SIGNOFF PASS at each
H4   bench and read checks, read enable proof,  pass
     four-state reset simulation on RTL and
     routed netlists, scan flush, flat timing,
     cell counts
H4   targets                                    25 of 26 met, merge
                                                utilization missed
H5   views and acceptance                       pass
H6   bench, gate-level simulation, coverage     pass, 26, 28 and 28 of 30
     and mutants of the three levels            mutants caught
===  =========================================  ==============================

3.2 Results
-----------

The sign-off command's figures of each level are given in the following
table. Setup is the worst at SS and hold the worst at any corner, every
mode, with 5% OCV and 10 ps of hold uncertainty.

======  ==========  =========  =====  ========  ======  =======
Level   Setup (ps)  Hold (ps)  Drop   Power     Cells   Verdict
======  ==========  =========  =====  ========  ======  =======
engine  +28.3       +6.4       0.13%  15.8 mW   28,915  PASS
merge   +4.7        +7.9       0.15%  22.7 mW   31,025  PASS
top     +19.9       +9.1       0.72%  92.3 mW   28,328  PASS
======  ==========  =========  =====  ========  ======  =======

Drop is the worst static IR drop of either rail, as a share of 0.7 V.
Power is at TT with the testbench's workload, against goals of 17, 30 and
105 mW. Cells are the placed standard cells of one instance, without
fillers, taps and decaps. The top's worst setup is in capture, and in func
it is +123.0 ps.

The project's own checks gave the results in the following table.

==========================  ===================================================
Check                       Result
==========================  ===================================================
Bench and its bound checks  12 runs pass, every rate 4.000, latency 14 cycles
Read enable proof           proved by k-induction
Flat setup at SS            +41.4 ps func, +15.7 ps capture
Flat hold at FF             +6.5 ps
Scan flush                  24 chains
Reset simulation            pass on RTL and on the routed netlists
Targets                     25 of 26 met, merge utilization 62.9% (band 51
                            to 62%)
Acceptance of the views     pass, func, shift and capture at SS, TT and FF
==========================  ===================================================

3.3 Changes since release 1.1
-----------------------------

The RTL changes after release 1.1 are the register file clock gates of
revision C (commit f46e106), the drop of a stale header (commit 0636af5)
and the wrapping run beats (commit 0fc921d). The partitions' pins gain
``req_room`` and ``run_slots`` in place of the row phase of run beats, so
the engine's and merge's abstracts change, while the block's own pins, pin
order and outline change only in the die height, which follows the
engines' cores fixed at RTL freeze (345.6 x 214.65 um). The flow holds the
merge's run control and request registers beside their pins, and repairs
the routed top in capture and func before the threshold swaps. The views
hold the top's models of capture mode too.

3.4 Open items
--------------

The following items stay open.

- The targets script draws a band of -1 to +10 points around each
  partition's starting utilization, and the merge ends at 62.9% against
  62%. Its start is 52.0% as specified, and its hold and repair buffers
  (1,836 and 9,628 cells) fill the outline that is fixed at RTL freeze.
  Eleven merge runs with changed settings (runs H7 to H13 and run H4's own
  four) left it at 62.3% at best. A scan enable tree built by script, no
  port buffers from placement and a 10 ps hold margin took the merge to
  61.8% with SIGNOFF PASS (runs H20 and H21), but the top built around it
  missed the 80 ps clock transition limit on two tree hops, and with the
  hops held, the 8% bound on hold buffers (runs H22 to H28). That flow is
  not in this release, and the miss is listed in ``tb/pending`` under
  ``targets``.
- The top's clock skew and insertion delay are 29.9 ps and 398.6 ps,
  within 0.1 ps and 1.4 ps of their own targets. The top's tree takes long
  hops where placement leaves its cells: around the merge of run H21 two
  of them reached 89.7 and 83.3 ps against the 80 ps clock limit, which
  the repair sessions leave alone, since they hold the clock tree.
- The plan bounds the density of every placement bin of the engine and
  the merge at 70%. Only the placer's target density of 0.65 holds it, and
  no script measures it on the placed or routed layouts.
- The register files have a typical view only. Every path through them,
  and the power and drop figures, are estimates.
- No testbench run measures a stream of short batches from one engine
  alone. Such a stream takes a cycle per beat of its own runs, and the
  rates measured by a separate testbench were those of release 1.1 (design
  review, section 5, case D2).
- ``tb/pending`` keeps its two tool rows for release 1.1's revision C top.
  This release runs no ``top_revc`` configuration. At commit 6ca3d46 the
  sign-off command 1.6d refused revision C's frozen check again (run H14).
- Mutant survivors of the testbench change timing only within the
  interface's bounds, or no output, and are answered in the mutants record.
- The Murphi model's four-event run with every property exceeds five
  minutes, so only its safety run is kept.

4. Release 1.1
==============

4.1 Release
-----------

Release 1.1 hands three revisions of the tracker block to chip
integration: revisions A and B exactly as in release 1.0, and revision C,
the functional ECO on revision B's routed databases that gates each
register file port's clock with its enable and narrows the merge's run
buffer reads (the specification, section 10). The views of every revision
now hold a shift-mode timing model, the north edge's pin order, and
acceptance windows derived from the views alone (the integration notes,
section 7). The release is commit 6ca3d46.

One ``make -j3 signoff THREADS=6 SIGNOFF_ARGS=--record RUN=G4`` on a fresh
clone of that commit, with an empty build folder, made the results below.
It started at 23:49 on 23 December, ended at 02:36 on 24 December
(167 minutes) and exited with status 0. It rebuilt every level from
synthesis to GDS, made revisions B and C by their scripted ECOs, ran the
sign-off command on all nine configurations, ran the project's own checks
on the three revisions, and built and accepted the views of each. The runs
are listed in the following table, and their report lines are in the
release 1.1 record of ``runs/``.

===  ========  ===================================  =============
Run  Revision  Configurations and scripts           Verdict
===  ========  ===================================  =============
R16  A         ``engine``, ``merge``                SIGNOFF PASS
T11  A         ``top``                              SIGNOFF PASS
E6   B         ``engine_revb``, ``merge_revb``,     SIGNOFF PASS
               ``top_revb``
G4   C         ``engine_revc``, ``merge_revc``      SIGNOFF PASS
G4   C         ``top_revc``                         SIGNOFF OPEN
F5   A         flat timing, scan flush, four-state  pass
               reset simulation on RTL and routed
               netlists, targets
F6   B         flat timing, scan flush, four-state  pass
               reset simulation, targets, changes
F7   C         bench and read check on the patched  pass
               RTL, read enable proof, flat
               timing, scan flush, four-state
               reset simulation, targets, changes,
               gated paths
A12  A         views and acceptance                 pass
A13  B         views and acceptance                 pass
A14  C         views and acceptance                 pass
===  ========  ===================================  =============

Revision C's top is not signed off. It passes 28 checks, and the frozen
check and the moved cells goal are open as tool rows (section 4.5). Every
figure that the sign-off command recorded for revisions A and B equals
that of release 1.0.

4.2 Results
-----------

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
engine_revc  +10.1       +1.5       0.13%  15.7 mW   25,329  PASS
merge_revc   +11.4       +3.4       0.21%  22.6 mW   27,168  PASS
top_revc     +104.9      +8.1       0.72%  91.6 mW   30,403  OPEN
===========  ==========  =========  =====  ========  ======  =======

Drop is the worst static IR drop of either rail, as a share of 0.7 V.
Power is at TT with the testbench's workload, and revision C's goals are
17, 30 and 105 mW. Cells are the placed standard cells of one instance,
without fillers, taps and decaps.

The project's own checks on the three revisions gave the results in the
following table.

========================  ==============  ==============  ==============
Check                     Revision A      Revision B      Revision C
========================  ==============  ==============  ==============
Flat setup at SS          +39.1 ps        +39.0 ps        +25.8 ps
Flat hold at FF           +5.5 ps         +4.7 ps         +1.4 ps
Scan flush                24 chains       24 chains       24 chains
Reset simulation, RTL     pass            not run (A's)   pass (patched)
Reset simulation, routed  pass            pass            pass
Targets                   26 met          29 met          29 met
Changes                   \-              pass            pass
Bench and read check      \-              \-              pass
Read enable proof         \-              \-              pass
Gated paths               \-              \-              0 misses
Acceptance of the views   pass (A12)      pass (A13)      pass (A14)
========================  ==============  ==============  ==============

4.3 Revision C changes
----------------------

The ECO changed each level as the following table shows, against revision
B's final DEF (``runs/revc_changes_*.csv``, written by
``make revc-changes``). The engine and merge add the 18 clock gates and the
merge's read enable logic, and repair by sizing and added buffers. The
merge's seven removed cells drove only the shared read enable. Ports, pins,
pin order and outline are as in revision B, which the frozen check
confirmed at the engine and merge.

======  =====  =======  =======  =====  =======  =============
Level   Added  Removed  Resized  Moved  Moved %  Hold buffers
======  =====  =======  =======  =====  =======  =============
engine  126    0        359      314    1.25     2.43 to 2.61%
merge   62     7        24       3      0.01     2.12 to 2.13%
top     0      0        0        0      0.00     5.92 to 5.92%
======  =====  =======  =======  =====  =======  =============

4.4 Hand-off views
------------------

The views of each revision are in ``build/views/reva``, ``build/views/revb``
and ``build/views/revc`` after the run (36 files each, listed in their
``MANIFEST``), as the integration notes, section 6, describe. Against
release 1.0 each now holds the block's timing model in shift mode at SS, TT
and FF, and the pin order file holds the north edge as well as the south.
The acceptance run read each revision's views alone and passed every check
in both modes (runs A12 to A14), with windows derived from the views alone.

4.5 Open items
--------------

``signoff/pending`` is removed, and ``tb/pending`` lists the open items.
It holds two rows, both faults of the sign-off command:

- ``top_revc:frozen``. The command refuses the check with
  "frozen.start is the final layout itself", because revision C's top is
  revision B's routed top byte for byte: with revision C's partition views
  no repair round changed a cell. ``make revc-changes`` stands in and finds
  no cell added, removed, resized or moved, and the pins and outline
  unchanged.
- ``top_revc:goals:moved_cells_pct``. The figure comes from the frozen
  check, which the command refuses. The stand-in gives 0.00% (at most 3%).

Revision C's top is therefore not signed off. The following items stand
open without failing a check.

- The register files have a typical view only. Every path through them,
  and the power and drop figures, are estimates.
- Revision C's register file clock pins arrive up to 20 ps after the
  flops' mean at SS, because each gate stands behind the pin's clock
  buffer, and the engine's hold at FF is +1.5 ps against +4.7 ps in
  revision B.
- Revision C's block models differ from revision B's in the scan outputs'
  clock to output arcs (up to 13.9 ps at SS), the scan inputs' hold arcs
  (up to 2.3 ps), the maximum clock tree path (+9.6 ps at SS) and
  ``core_clk``'s pulse width check (1.8 ps at FF), by ``make views-compare``
  after the run.
- Four or five AHB inputs a corner are held by the acceptance run only to
  a range, because the sign-off figure for them is that of another
  endpoint (the acceptance record).
- The router reads the partitions' port hold about 9 ps worse than
  sign-off, so revisions B and C pad run and request outputs that sign-off
  finds met.
- The top's VSS drop of revision A lies 0.18% under its 1.6% share.
- Mutant survivors of the testbench change timing only within the
  interface's bounds and are answered in the mutants record.
- The Murphi model's four-event run with every property exceeds five
  minutes, so only its safety run is kept.
- The hold cells that revision A placed (HB1xp67 to HB4xp67) stay in
  revisions B and C.

5. Release 1.0
==============

5.1 Release
-----------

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

5.2 Results
-----------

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

5.3 Revision B changes
----------------------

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

5.4 Hand-off views
------------------

The views of each revision are in ``build/views/reva`` and
``build/views/revb`` after the run, as the integration notes, section 6,
describe: the top's GDS with the partitions merged, LEF abstracts of the
engine, the merge and the top, Liberty models at SS, TT and FF, the routed
netlists, SPEF per corner, the SDC of each mode and corner and the south
pin order. The acceptance run read each revision's views alone and passed
every check (runs A7 and A8).

5.5 Open items
--------------

``signoff/pending`` was empty. The following items stood open without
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
