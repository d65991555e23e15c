.. ===========================================================================
.. signoff_r12.rst : runs T4 to T8, C1, C2, R12 and R13, drop and clocks
.. ===========================================================================

=========================================================
Runs T4 to T8, C1, C2, R12 and R13: drop and clock trees
=========================================================

1. Starting point
=================

Run T3 failed the sign-off on the top's static drop alone, and the
project's own targets missed the clock skew of 30 ps at every level, the
top's insertion delay of 400 ps and one routing cut. Measuring the
hold-buffer share, new in the targets script, showed a fourth miss:

.. code-block:: text

   fail drop/VDD: 2.7557 % (at most 1.6), 19.3 mV at u_merge (172.776, 182.928)
   fail drop/VSS: 2.5413 % (at most 1.6), 17.8 mV at u_merge (172.776, 182.544)
   FAIL  engine  skew core_clk        34.6 ps over 8105 registers (at most 30)
   FAIL  merge   skew core_clk        38.8 ps over 5242 registers (at most 30)
   FAIL  top     skew core_clk        68.6 ps over 3703 registers (at most 30)
   FAIL  top     insertion core_clk   535.1 ps mean, 522.4 to 591.0 (at most 400)
   FAIL  top     hold buffers         17.1% of 4043.9 um2, 8193 buffers (under 8%)

The south cut, 506 wires in the route guide against 489, was counted again
on the routed DEF of run T3: 481 wires cross it, and the guide also counts
nets that end in the routing cell at the channel's mouth. The targets now
judge the routed count (commit 8f85520).

2. Static drop
==============

The drop analysis feeds a partition's current into the top grid at the
midpoint of each of its supply pins. Its current file of run T3 showed the
merge's 63 mA entering at x = 172.776 um on each of its nine M6 pins per
rail, about 7 mA a pin, against 1.6 mA on each of an engine's 32 pins.
Following the largest currents from the worst node to the nearest bump in
that file, and taking each segment's resistance from the sign-off layer
table, the drop of run T4 split as follows. The reading was made by hand
and is not a committed script.

=====================================================  ==========
Segment (VDD, run T4)                                  Drop (mV)
=====================================================  ==========
M6 pin, feed point to the M7 strap 2.0 um away         6.4
M7 strap to the M8 strap                               1.2
M8                                                     0.4
M9 strap down to the bump's feed points                3.9
Vias, by difference                                    0.9
Total                                                  12.8
=====================================================  ==========

Three changes followed, each judged by the drop item alone on a routed top.
In runs T4 to T6 the partitions' power was given as ``power.macro_mw`` in an
uncommitted copy of the top's configuration (36.7 mW for an engine and
44.25 mW for the merge, from their own power runs), because the top reads a
partition's power only from a whole run of that partition.

======  =======  ===================================================  ========  ========
Run     Commit   Grid                                                 VDD       VSS
======  =======  ===================================================  ========  ========
T3      6254c2a  merge M6 at 4.32 um, top M7 at 4.32 um               2.76%     2.54%
T4      6740dfd  merge M6 at 2.16 um (17 pins per rail)               1.83%     1.81%
T5      dad9d07  and top M7 over the partitions at 2.16 um            1.12%     1.50%
T6      25d8334  and the M7 pattern centred on each partition         1.27%     1.42%
======  =======  ===================================================  ========  ========

In run T5 the VDD strap nearest the merge's feed points stood 0.14 um from
them and the VSS straps 0.94 and 1.22 um, which left VSS with 0.1% of
margin. Run T6 lays the pattern of each partition symmetrically about its
centre line, with the VSS and VDD straps of a pair 0.4 um either side.

3. Clock trees
==============

3.1 Partitions
--------------

In the merge of the first run after run T3 (commit 6740dfd), the flops
spread over about 25 ps and the register files' clock pins came up to
35 ps after them. Each register-file pin had a twin of its nearest leaf's
driver, placed at the pin and fed from the driver's input net, so the 40 um
wire to the pin loaded that net and the small twin drove the pin slowly.
The twin was replaced by a BUFx12f beside the driver (commit 0fb28ae), and
the merge's registers then spread over 21.4 ps in the same flow.

Run C1 built every level from that commit with three more changes: the
tree from LVT buffers, the trunk nets on the two highest layers of each
level, and the top's partition branch on BUFx16f repeaters. The changes
are those of commits 9878c53 and c2c01cc, without the register-file
buffer sizing. The tree builder and the top's clock hook reported the
following.

=========================================  ================  ================
Figure (SS, late, placement parasitics)    First run (a)     Run C1
=========================================  ================  ================
Engine tree latency                        265 to 285 ps     219 to 236 ps
Merge tree latency                         274 to 284 ps     214 to 223 ps
Top register tree, before its delays       507.7 ps          346.6 ps
Partition pins after the top's root        273 to 303 ps     178 to 206 ps
Top register tree, after its delays        576.4 ps          418.5 ps
=========================================  ================  ================

(a) Runs R11 and T3.

With the faster tree the merge's register files came about 18 ps before
its flops, so each register-file buffer now takes the size, from BUFx4f to
BUFx16f, that brings its pin nearest the flops' mean arrival (commit
c2c01cc).

3.2 Hold buffers
----------------

At the top, the capture inputs have a minimum delay of 0 against a
register of the top, and the timer derates the reference register's clock
path early and the capturing register's late, over the whole insertion
delay. Each capture bit therefore took about six hold buffers in run T3.
The lower insertion of run C1 took the top from 8,193 to 5,029 hold
buffers (11.0% of its cell area). Run C2, run C1's top with hold repair
allowed to use the kit's HB delay cells, which give nearly twice a BUFx2's
delay for each unit of area, took it to 2,593 buffers (5.7%). The same
rule applies to every level from commit b1208a5.

4. Runs R12 and T7
==================

Run R12 was ``make -j3 signoff`` on a fresh clone of commit 549808c. The
engine passed every check but record, which compares a run's figures with
those recorded in ``runs/signoff.csv`` and failed on the new cell area. The
merge also failed one transition:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst load_slew8436/A 0.1659 ns (at most 0.16)
   fail slew/shift/SS: 1 pins over; worst load_slew8436/A 0.1659 ns (at most 0.16)

The pin belongs to the merge's scan enable tree, on an M2 net along its
south edge. Case analysis holds ``scan_en`` at 0, so the flow's timer never
reported its slew, and the repair on global routes had judged it on
estimates. A 20% margin on that repair moved the miss to another net of
the same tree (174 ps in a trial on the same commit), and a threshold swap
of the driver, with case analysis in force, did not see it either. The fix
is a repair on the extracted routes after detailed routing, with the case
analysis lifted, by the router's own command (commit 513dd48). In the
trial it inserted one buffer and resized two cells, and the merge then
passed electrical and slack (+11.5 ps setup, +9.4 ps hold). The top of run
T7 passed every check that it reached before it was stopped in drc; its
levels check could not have passed. The whole run is repeated as run R13.

5. Runs R13 and T8
==================

Runs R13 and T8 were ``make -j3 signoff THREADS=6 SIGNOFF_ARGS=--record``
on a fresh clone of commit 39453b0 with an empty build folder, which took
2 hours 3 minutes. Every level was rebuilt from synthesis to GDS, and the
sign-off command gave the following verdicts:

.. code-block:: text

   SIGNOFF PASS merge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   drop/VDD 1.2643 % (at most 1.6), 8.85 mV at u_merge (172.776, 182.544)
   drop/VSS 1.416 % (at most 1.6), 9.91 mV at u_merge (172.776, 182.16)

The project's own checks in the same run all passed:

.. code-block:: text

   SCAN FLUSH PASS: 4 chains           (engine, merge; 24 chains at the top)
   RESET X PASS                        (RTL, and the routed netlists)
   flat_timing: PASS                   (setup +39.1 ps at SS, hold +5.5 ps at FF)
   targets: PASS, all 26 met

The figures before (runs R11 and T3) and after are given in the following
table. Setup is at SS and hold at FF, from the sign-off command; skew,
insertion and hold buffers are from the targets script.

==============================  =====================  =====================
Figure                          R11, T3                R13, T8
==============================  =====================  =====================
Top drop, VDD and VSS           2.76%, 2.54%           1.26%, 1.42%
Merge's own drop                0.34%                  0.26%, 0.29%
Engine setup, hold              +13.2, +5.7 ps         +11.6, +9.7 ps
Merge setup, hold               +2.4, +0.7 ps          +11.5, +9.4 ps
Top setup, hold                 +48.3, +10.7 ps        +105.0, +12.6 ps
Flat setup, hold                +43.9, +5.7 ps         +39.1, +5.5 ps
Skew, engine, merge, top        34.6, 38.8, 68.6 ps    18.7, 17.8, 24.2 ps
Top insertion                   535.1 ps               389.5 ps
Hold buffers, top               8,193 (17.1%)          2,364 (5.5%)
Merge port registers            up to 53 ps off mean   at most 9.3 ps off
South cut                       506 wires (guide)      452 wires (routed)
Cells, all levels, routed       168,295                156,570
Top power (workload, TT)        197.3 mW               197.0 mW
==============================  =====================  =====================

The merge's 44.2 mW goes mostly to its register files. In the power run's
instance table, which sums to 33.2 mW, the five register files take
27.6 mW from their typical Liberty view, the flops 3.4 mW, the clock tree
and gates 1.6 mW and the rest of the logic 0.6 mW. The run's figure is
11.0 mW above that sum, which equals the 3 mW and four times 2 mW that the
limits state for the register files. No RTL change for power follows from
this. The grouping is a reading of that table by instance name, not a
committed script.

The outlines moved within their goals: the engine's die is 139.32 um tall
against 139.86 um in run R11, because removing the response tag shrank its
netlist, and the top's is 214.11 um against 214.65 um. The partitions'
lock items were compared in this run. Flat timing reads the top's hold at
FF 7 ps lower than the top alone (5.5 against 12.5 ps); the flat script's
partition-alone figures now match the sign-off command's (commit 55e0c06).

Not checked here: revision B, and the drc deck's windows other than the
154 that the command drew.
