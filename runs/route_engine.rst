.. ===========================================================================
.. route_engine.rst : runs R1 and R2, engine clock tree to sign-off
.. ===========================================================================

================================================
Runs R1 and R2: engine clock tree to sign-off
================================================

1. Flow
=======

Both runs took the placed engine through ``make gds-engine`` and then the
whole sign-off (``signoff run signoff/engine.toml -j 8``). The clock tree was
built with a 30 ps skew bound and clock wires estimated on M5. The eight
register file clock pins were taken off the clock net before the tree and
hung on the nearest leaves of the register tree after it, one pin a leaf,
with the leaf driver raised to the root buffer's size. The level SDC was
then read again with ``::clock_tree_built`` set, so that the port delays
count from the mean arrival, and setup and hold were repaired with 10 ps
margins.

A first build hung both pins of a register file on one leaf. The 50 fF of
clock pins slowed that leaf to an 81 ps edge and delayed the request
registers on it by 46 ps, so the pins were spread over two leaves before R1.

2. Run R1
=========

R1 routed with no router violations and passed the sign-off's routing, DRC,
LVS, clocks, IR drop and power checks. It failed on three counts.

The scan enable tree broke the 160 ps slew limit at 327 pins (SS), up to
304 ps at the descriptor tag registers:

.. code-block:: text

   fail slew/func/SS: 327 pins over; worst u_descriptors.g_entry[11].tag[7]$_DFF_P_/SE 0.3042 ns (at most 0.16)
   fail slew/func/TT: 94 pins over; worst rebuffer713/A 0.203 ns (at most 0.16)

Case analysis holds ``scan_en`` at 0, so the flow's repair passes over its
tree, while sign-off still checks its slew in both modes. The post-CTS and
post-global-route hooks now lift the case analysis on ``scan_en`` while
``repair_design`` runs. That was the only change for R2.

The 16 request registers (``req_valid``, ``req_tag``, ``req_grant``,
``req_credit``) miss hold at every corner, in both modes. The same registers
have only 14 ps of setup slack at SS, so hold buffers can't be added:

.. code-block:: text

   840.00 1162.66 ^ input external delay
          1216.05   data arrival time
    -30.00 1254.63   clock uncertainty
      0.00 1254.63   clock reconvergence pessimism
           16.46   slack (MET)          setup, SS
           -29.24   slack (VIOLATED)    hold, SS

The input window is 1000 - 30 - 840 = 130 ps. The reference register of
the port delays and the request register diverge at the second buffer of
the tree, and the timer gives no reconvergence credit to a port delay, so
5% OCV on about 300 ps of insertion delay takes 50 ps from setup and 46 ps
from hold. With 22 ps of setup time and 19 ps of hold time, the window is
13 ps short before any wire. This is a budget fault and is open for the
constraints (section 4).

The mutants check caught 25 of 30 mutants (83.3%, at least 85%). That
belongs to the testbench, which changed between the runs, and it passed in
R2.

3. Run R2
=========

R2 met every slew limit and failed only the structure, slack and record
checks. The figures of both runs are given in the following table. Slack is from
the flow's own extracted report (one corner a session) and the sign-off run,
in ps.

============================  ===========  ===========
Figure                        R1           R2
============================  ===========  ===========
Setup WNS at SS               +12.6        +13.9
Setup TNS at SS               0.0          0.0
Hold WNS at SS                -29.2        -32.8
Hold WNS at FF                -20.3        -22.0
Hold TNS at FF                -285.7       -265.9
Sign-off setup WNS (SS)       +15.2        +14.7
Sign-off hold WNS (SS)        -28.5        -34.6
Sign-off slew misses (SS)     327          0
Global route overflow         0            0
Router violations             0            0
Cell area (um2)               6084         6047
Utilization                   62%          61%
Insertion delay at SS         318 to 330   318 to 330
Clock skew (sign-off)         19.3         18.9
Port skew (sign-off)          11.5         11.3
IR drop (sign-off)            0.32%        0.32%
Sign-off checks failed        5            3
============================  ===========  ===========

The routed netlist holds 27,251 cells, of which 3,269 are hold buffers
(about 4.7% of cell area), 525 are clock buffers and 2.1% are SLVT. The
flow took 3 minutes from placement to GDS on 8 threads: clock tree 55 s,
global route 38 s, detailed route 22 s, and the GDS merge 13 s.

4. Open items
=============

The following items failed in R2 and are outside the layout scripts:

* slack, hold on the 16 request registers, -34.6 ps at SS with +14.7 ps of
  setup on the same registers: the request input window of 130 ps must also
  hold the OCV of both clock edges (about 100 ps at SS) and the setup and
  hold times, so the link budget between the engine and the merge needs
  about 20 ps more on the capturing side, with margin
* structure, ``test_mode`` is an unread input of the engine and is not
  listed as allowed
* record, ``runs/signoff.csv`` has no row for the engine, since no run was
  made with ``--record``

Nothing was left unchecked by the sign-off run. The register file paths are
estimates, because the register files have a typical view only.
