.. ===========================================================================
.. signoff_r7.rst : runs R6, R7 and T1, whole sign-off
.. ===========================================================================

=====================================
Runs R6, R7 and T1: whole sign-off
=====================================

1. Run R6, the merge with its queue at the east end
===================================================

Run R6 was the merge's first whole sign-off run. Most of its 18 failed
checks failed only because the pending list still named them from before
the merge had a layout. Read item by item, five misses were real:

.. code-block:: text

   slack     setup/func/SS  -0.029748 ns, run_base[77] to u_landing.g_engine[2].base_q[13]
   slack     hold/func/SS   -0.018514 ns, run_count[11] to u_landing.g_engine[3].count_q[2]
   clocks    slew/func/TT   71.711 ps (at most 60), u_order.word_write[4]/CLK; 395 of 5234 pins over
   ir        drop/VDD       0.55514 % (at most 0.4), at g_buffer[0].u_buffer.u_macro
   structure unread_input   224 unread inputs not listed

The engine's run R2 had the same kind of miss as the first: hold of
-34.6 ps on its request inputs. Both sides of each link received 130 ps
with a minimum input delay of 0, so the capturing register needed hold
buffers that its setup budget could not hold. The 395 slow clock pins were
the flops on the ten leaves that also drove a register file clock pin. The
drop peaked at the prefetch buffers, whose current enters the M5 straps
over them. The unread inputs are bits 15:4 of each run's length field and
the response tag, which the merge does not need.

2. Fixes and run R7
===================

The following changes were made before run R7, which rebuilt both
partitions from synthesis at six threads with the new RTL of the open-batch
change:

* The capturing side of a link keeps 150 ps instead of 130, and both sides
  hold each other to 30 ps after the clock (constraints document,
  section 4.1).
* Each register file clock pin has its own buffer, a twin of its nearest
  leaf driver on the same input net.
* The register files' M5 straps stand at 1.08 um instead of 2.16 um.
* The merge's configuration lists the unread length bits and response tag
  with their reasons, and both partitions' configurations hold the new port
  budgets.

The figures are given in the following table, with R2 and R6 before and R7
after. Setup is at SS, hold is the worse of SS and FF.

=========================  ==========  ==========  ==========  ==========
Figure                     Engine R2   Engine R7   Merge R6    Merge R7
=========================  ==========  ==========  ==========  ==========
Setup WNS (ps)             +14.7       +8.7        -29.7       +3.8
Hold WNS (ps)              -34.6       +8.2        -18.5       -1.6
Clock slew at TT (ps)      \-          42.0        71.7        46.5
Port skew at SS (ps)       \-          10.5        12.4        31.1
Static IR drop (%)         0.32        0.20        0.56        0.34
Power (mW, TT)             \-          36.7        44.2        44.3
=========================  ==========  ==========  ==========  ==========

The engine's whole run failed one electrical item, and the merge's failed
one electrical item and one hold endpoint:

.. code-block:: text

   engine  electrical port_buffers  1 ports meet logic with no buffer or pad between: scan_out[0]
   merge   electrical port_buffers  1 ports meet logic with no buffer or pad between: run_done_valid[0]
   merge   slack      hold/func/SS  -0.001576 ns, run_data[491] to u_landing.g_engine[1].data_q[235]

The sdc check of the first R7 run also failed, because the configurations
still held the old budgets. A run of the sdc, slack and electrical checks
after the configurations were changed passed sdc on the engine. The misses
above stand in the pending list.

3. Run T1, the top
==================

Run T1 routed the top on the partitions' views of runs R2 and R6, so its
figures are those of the previous partitions. The tree takes the partition
clock pins off before it is built and drives each from an early branch.
Each branch is delayed so that the partition's own insertion delay (317 ps
for the engine and 330 ps for the merge, from the slow timing views) brings
the partition's registers to the top registers' arrival, about 540 ps at
SS, within 12 ps. The routed top had no router violation and no antenna
fault. The whole sign-off run failed these items:

.. code-block:: text

   slack     setup/func/SS -0.088478 ns, u_capture3.cap_draw[38] to u_engine3/cap_draw[38]; 7 of 8841 endpoints miss
   ir        drop/VDD      2.7324 % (at most 1.6), 19.1 mV at u_merge (172.776, 182.928)
   ir        drop/VSS      3.3406 % (at most 1.6), 23.4 mV at u_merge (172.776, 182.544)
   drc, lvs  gds/cells     sbt_merge and sbt_engine are not drawn as in their library
   crossings unlisted/func 20 crossings with no [[crossing]] entry: scan_in[19] to u_merge.scan_in[3]
   structure unread_input  24 unread inputs: ahb_trans[0], ahb_wdata[10] and 22 more

The GDS fault came from the top's GDS having empty partition cells. The
flow now merges the partitions' GDS, and the crossings configuration names
the scan inputs. A second run with both fixes passed lvs and crossings but
was stopped in drc, so its other figures are not recorded. The setup
misses are capture bytes of lanes 2 and 3 whose pin register, placed by the
crossbar's byte order, stands about 450 um from its engine. They need a
retiming stage, which the latency budget of the specification (section 5)
has room for. The drop is worst where the merge's power enters the top
grid. Neither fix was run.
