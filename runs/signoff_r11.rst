.. ===========================================================================
.. signoff_r11.rst : runs R8 to R11, T2 and T3, whole sign-off
.. ===========================================================================

==============================================
Runs R8 to R11, T2 and T3: whole sign-off
==============================================

1. Changes after runs R7 and T1
===============================

Runs R7 and T1 left four kinds of miss: a port without a buffer in each
partition, 1.6 ps of hold on one merge input, 88.5 ps of setup on the far
capture bytes of the top, and a static drop of 3.3% at the top against
1.6%. The following changes were made before run R8, which rebuilt every
level from synthesis.

* Every capture bus passes a second register stage in the top (commit
  65da9ae). Where the engine pin lies above the engine row, the pin register
  hook fixes that register in the mid channel at the point that halves the
  path, the rise over the engine counted into the first half.
* After the partitions' clock trees, a port that still meets logic gets a
  buffer beside its pin.
* The merge's flow hold margin rises from 10 to 15 ps.
* The top's M8 and M9 straps go from 1.6 um at an 8 um pitch to 1.96 um at
  6 um.

2. Runs R8 and T2
=================

The placed top (run P4) had +128.8 ps of setup at SS, against +62.1 ps for
run P3. The routed top of run T2, on the views of run R8, passed setup at
every corner, the drop, electrical and structure checks other than the
unread AHB inputs, and failed these items:

.. code-block:: text

   engine  electrical port_buffers  1 ports meet logic with no buffer or pad between: scan_out[0]
   merge   slack      setup/func/SS -0.003704 ns, run_data[832] to u_landing.g_engine[3].data_q[64]$_DFF_P_/D; 1 of 10785 endpoints miss
   top     slack      hold/shift/SS -0.014988 ns, core_rst_n to u_reset.u_core_reset_sync.u_sync.stage1$_DFF_P_/D; 1 of 10434 endpoints miss
   top     ir         pending/*: nothing fails under the pending row top:ir: remove the row

The engine's scan_out[0] net joins the tail flop, the port and an inverter
of the logic. The buffer rule had taken an inverter on the net for a port
buffer, so the rule was tightened: an output port must be driven by one
buffer, inverter or register alone, and an input port may reach only such
cells. The merge's miss is an input path behind three hold buffers into a
register clocked 42 ps before the port's reference. A triage run in the
static timer gave that endpoint +45.6 ps of hold at SS and +30.4 ps at FF,
so the hold buffers had been placed for an estimate that routing did not
bear out. The top's miss is the shift mode's hold on core_rst_n, which the
functional constraints exempt from hold, so the flow had never repaired
it. The T2 run was stopped in drc once these items were read.

3. Runs R9 to R11
=================

Run R9 buffered every port whose net reaches more than one cell, and set the
merge's hold margin to 13 ps. Run R10 returned the margin to 15 ps. Neither
merge improved, as the flow's routed reports show:

==============  ==========  ==========  ==========  ==========
Merge figure    R8 (15 ps)  R9 (13 ps)  R10 (15 ps) R11 (15 ps)
==============  ==========  ==========  ==========  ==========
Setup at SS     -5.1        -13.3       -21.2       -5.1
Hold at SS      0.0         -7.2        -6.8        0.0
==============  ==========  ==========  ==========  ==========

Run R10 differed from R8 only in a buffer on the merge's scan_en, and its
worst path became an output (req_grant[7]) launched 53 ps after the port's
reference. Small changes ahead of the tree move the merge's port paths by
tens of ps, so the margins were not tuned further. Run R11 uses the rule
by port direction, which leaves the merge exactly as in R8 (the same DEF
and netlist) and buffers the engine's scan_out[0] to scan_out[2].

The last setup misses are mended by a threshold swap stage on the routed
database (flow/eco/vt_swap.tcl). It swapped two cells of the merge to their
SLVT twins, with no wire moved:

.. code-block:: text

   [INFO FLW-0141] threshold swaps: 2 endpoints below the setup margin, worst hold -1.8 ps
   [INFO FLW-0142] req_tag[14]: 12.3 ps after swaps
   [INFO FLW-0142] u_landing.g_engine[3].data_q[64]$_DFF_P_/D: 6.2 ps after swaps
   output1410 BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_SL
   hold7431 BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL

The top's flow now takes the functional hold exception on core_rst_n back
before its repair (run T3).

4. Runs R11 and T3
==================

Both partitions passed their whole sign-off runs, and the top was routed on
their views (run T3). The figures are given in the following table, with R7
and T1 before and R11 and T3 after. Setup is at SS, hold is the worse of SS
and FF, in ps.

=========================  ==========  ==========  ==========  ==========  ==========  ==========
Figure                     Engine R7   Engine R11  Merge R7    Merge R11   Top T1      Top T3
=========================  ==========  ==========  ==========  ==========  ==========  ==========
Verdict                    FAIL        PASS        FAIL        PASS        FAIL        FAIL
Setup WNS                  +8.7        +13.2       +3.8        +2.4        -88.5       +48.3
Hold WNS                   +8.2        +5.7        -1.6        +0.7        \-          +10.7
Clock slew at TT           42.0        42.9        46.5        46.0        \-          42.7
Static IR drop (%)         0.20        0.20        0.34        0.34        3.34        2.76
Power (mW, TT)             36.7        36.7        44.3        44.2        \-          197.3
=========================  ==========  ==========  ==========  ==========  ==========  ==========

The top's run failed the drop check:

.. code-block:: text

   ir  drop/VDD  2.7557 % (at most 1.6), 19.3 mV at u_merge (172.776, 182.928)
   ir  drop/VSS  2.5413 % (at most 1.6), 17.8 mV at u_merge (172.776, 182.544)

Run T2's drop item had passed, but it ran while the partitions' own runs
were still in progress, so their power was not yet there to be read. Run
T3 read it. The wider mesh took the VSS drop from 3.34% to 2.54% and left
the VDD drop where it was (2.73% and 2.76%). The worst point lies on the
merge's M6 pins under its centre, where 44 mW enter over 9,400 um2, about
5 W/mm2. The drop left after the mesh therefore lies in the M7 straps over
the merge (0.544 um at 4.32 um) and their vias to its pins, and denser M7
over the merge is the next change. It was not run, since it reopens the
top's floorplan and every later stage.

Every other item of the top's run passed, drc and lvs on the GDS with the
partitions merged in, and levels on the partitions' PASS runs included:

.. code-block:: text

   SIGNOFF PASS engine: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS merge: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF FAIL top (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

5. Flat timing and own targets
==============================

Flat timing (``make flat-timing``) read every level's sign-off netlist and
parasitics at SS and FF in both modes and passed. Its summary for the
functional mode is given below (ps).

.. code-block:: text

   mode   corner level    setup alone  setup flat  hold alone  hold flat
   func   SS     top             48.3        43.9        25.7       25.7
   func   SS     engine          11.5        53.7        15.4       20.9
   func   SS     merge            0.7        55.9         0.7        8.7
   func   SS     flat                        43.9                    8.7
   func   FF     top            279.9       266.9        10.7       10.7
   func   FF     engine          71.4       471.4        -7.9        5.7
   func   FF     merge           62.6       393.8        -2.4       10.5
   func   FF     flat                       266.9                    5.7

The worst flat setup path that crosses a partition edge is a capture byte
of lane 2, u_capture2.cap_draw[33] to u_engine2, at +97.9 ps, where run T1
missed by 88.5 ps. The script's own figure for a partition alone differs
from the sign-off command's at FF (engine hold -7.9 ps here, +5.7 ps in run
R11). The cause was not found, and the flat figures are the ones that the
script judges.

The project's target script (``make targets``) missed five of its 23
targets, which stand in the pending list:

.. code-block:: text

   FAIL  engine  skew core_clk        34.6 ps over 8105 registers (at most 30)
   FAIL  merge   skew core_clk        38.8 ps over 5242 registers (at most 30)
   FAIL  top     cut south            506 wires at x = 168.0 um, capacity 489 (route guide)
   FAIL  top     skew core_clk        68.6 ps over 3703 registers (at most 30)
   FAIL  top     insertion core_clk   535.1 ps mean, 522.4 to 591.0 (at most 400)

The scan shift simulation flushed all 24 chains on the placed netlists, and
the four-state reset simulation of the RTL found no control output unknown
after reset. Neither was run on the routed netlists.

Two things in these runs were not done as the flow does them from a clean
checkout. The partitions' floorplan and placement were reused from run R8
when only later stages changed (their keys had changed only by the top's
mesh settings, which the partition grid does not read; the floorplan
generator's partition outputs were compared and differ only in those
settings). The R11 engine's GDS was first streamed with a layout technology
file copied from another build folder, whose relative LEF paths no longer
resolved, so its filler cells came out as empty cells and the first R11
run failed drc and lvs on them. Streaming it again from the threshold swap
stage, which rebuilds that file, cleared both.
