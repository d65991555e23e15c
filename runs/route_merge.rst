.. ===========================================================================
.. route_merge.rst : runs R3 to R5, merge clock tree and routing
.. ===========================================================================

==================================================
Runs R3 to R5: merge clock tree and routing
==================================================

1. Run R3, the committed floorplan
==================================

Run R3 took the placed merge (run P2 floorplan, placed again at 8 threads)
through ``make route-merge``. The clock tree was built with a 30 ps skew
bound, and the ten register file clock pins were hung on their own leaves of
the register tree. Global route then stopped on the cut west of the order
queue:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2              186090         87329           46.93%             7 /  0 / 1832
   M4              202512        127714           63.06%             7 /  0 / 1859
   M6              140185         98936           70.58%             6 /  0 / 3964
   1616 nets must cross the edge of the area from (75.2, 0.0) to (116.8, 39.1) um,
   but the router counts 1115 tracks across it
   Tightest area (116.3, 5.7) (118.6, 8.0) um: 270% of what detailed routing can fill

The order queue (fakeregfile_128x64, 33.6 um tall) stands in the middle of
the macro row, from y = 4.46 um to the north core edge, in a core 37 um
high. The register files block M1 to M4, so the only horizontal tracks past
it are M6 over the macro and a band of about 3 um under it. Every engine's
run bus lands in all four buffers (run s goes to buffer s mod 4), so the
run data of engines 0 and 1 must cross to buffers 2 and 3 and the other way
round, through that cut. No route, GDS or sign-off layout was made.

2. Runs R4 and R5, order queue at the east end
==============================================

To find what the floorplan needs, run R4 repeated R3 in a scratch folder
with one change to the generated macro slots: the order queue moved to the
east end of the row (x = 229.662 um, N) and buffer 3 moved 1.38 um west
(x = 210.894 um). The committed floorplan was not changed. Global route then
finished without overflow. Run R5 rebuilt R4's clock tree with the router's
clock gate cloning and went on to GDS. Detailed route ended with no
violations.

The figures are given in the following table. R3 and R4 are read after
global route with both corners loaded, R5 on the routed database with
extracted parasitics, one corner a session.

=========================  ==========  ==========  ===========
Figure                     R3          R4          R5
=========================  ==========  ==========  ===========
Worst gcell use            270%        112%        114%
Global route               fails       passes      passes
Router violations          \-          \-          0
Insertion delay (ps)       297-305     340-347     250-257
Setup WNS at SS (ps)       -115.1 (a)  -156.8      -139.9
Setup TNS at SS (ps)       \-          \-          -38954.2
Hold WNS at SS (ps)        \-          \-          +8.3
Hold WNS at FF (ps)        -1.4 (a)    \-          +1.7
Cell area (um2)            \-          \-          5399
Utilization                \-          \-          61%
=========================  ==========  ==========  ===========

(a) after the clock tree, before global route.

3. Timing of the merge
======================

Two groups of paths miss setup in R5, and neither can be closed in the
layout.

The landing clock gates take ``run_valid[e]`` straight from the port as
their enable. The input delay of 840 ps leaves 130 ps, and the gate's own
setup time at SS is 113 ps:

.. code-block:: text

   840.00 1105.60 ^ input external delay
    11.04 1116.64 ^ run_valid[0] (in)
     0.05 1146.20 ^ u_landing.g_engine[0].u_gate.u_icg/ENA (ICGx6p67DC_ASAP7_75t_R)
   -113.14 1006.34   library setup time
           -139.85   slack (VIOLATED)

Copying the gates towards their registers (run R5) did not help, because
the gate's setup time alone nearly fills the window.

About 1,100 landing registers on ``run_data`` miss setup by up to 65 ps.
With a minimum input delay of 0, each needs hold buffers (four on the worst
path, 100 ps at SS), and 5% OCV on about 260 ps of insertion delay takes
another 50 ps from the 130 ps window, with no credit for the common part of
the tree.

4. Open items
=============

The following changes lie outside the layout scripts and are needed before
the merge can be routed and signed off:

* floorplan: the order queue off the middle of the macro row, as in R4
* RTL: the landing gates enabled from a register, not from ``run_valid``
* constraints: the run bus input window of 130 ps must also carry the OCV
  of both clock edges (about 50 ps of setup at SS) and the hold buffers that
  a minimum delay of 0 calls for

5. Sign-off
===========

The sign-off run on the merge as committed had no routed layout to read.
Lock, size, design, coverage, bench and mutants passed. Every check that
reads the layout failed to run on the missing ``build/merge/final.def``,
and record failed because ``runs/signoff.csv`` has no row for the merge.

The R5 layout was also signed off from a copy of the configuration whose
``[files]`` named it, to see what else the merge will meet. R5 was built
before the scan enable repair of the hooks. It passed 22 checks, DRC, LVS
and routing among them, and failed the following.

==========  ==========================================================================
Check       Finding
==========  ==========================================================================
slack       setup -137.7 ps at SS, run_valid[0] to the landing gate enable, 1,128
            endpoints
electrical  332 slew misses at SS (scan enable tree, before the hook repair), and
            run_valid[0], run_valid[3], run_done_valid[0], run_done_valid[1] with
            no input buffer after repair rebuilt their logic
structure   225 unread inputs (run_data bits), not listed as allowed
rtl         1,093 of 5,219 registers' next states differ from the RTL, not
            diagnosed (R5 copied clock gates)
ir          0.56% on VDD and 0.52% on VSS at buffer 3, against 0.4%
==========  ==========================================================================

