.. ===========================================================================
.. integration.rst : notes for chip integration of the tracker
.. ===========================================================================

==========================================
Partington-SBT integration notes
==========================================

1. Instance
===========

The tracker is one hard block, ``sbt_top``, placed once for each graphics
cluster of the GPU. It is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) and
holds four engine partitions and one merge partition as hard blocks of its
own. The die is 345.6 x 214.11 um with the long side south. The ports and
their protocols are specified in the interface document, section 2, and the
figures below are those of revision A, runs R13 and T8 (commit 39453b0),
which the release run repeated exactly (release 1.0).

Revision B is an ECO of revision A with the same ports, pins, pin order,
outline, register files and clock trees. It holds hold uncertainty at
10 ps and data transitions at 110 ps. Its figures that differ from revision
A's are given in the following table, from run E5 (commit 55abfdf).

==========================  ====================  ====================
Figure                      Revision A            Revision B
==========================  ====================  ====================
Hold uncertainty            5 ps                  10 ps
Data transition limit       160 ps                110 ps
Top setup, hold             +105.0, +12.6 ps      +105.0, +8.1 ps
Flat hold at FF             +5.5 ps               +4.7 ps
Cells, all levels, routed   156,570               158,328
Power at TT                 197.0 mW              197.1 mW
==========================  ====================  ====================

Clock insertion, skew, drop and scan chains are the same in both
revisions within 0.1 ps and 0.01%.

Every wide bus is on the south edge in the order of ``flow/pin_order.csv``
(1,363 pins), which follows the geometry crossbar's byte interleave. AHB,
clocks, resets and scan are on the north edge. Signals route on M2 to M7,
and M8 and M9 carry the supply mesh only.

2. Clocks and resets
====================

The clocks are listed in the following table, with the insertion delay of
the block's trees at SS, midway between the early and late derates, from
the flat timing run.

==========  =========================  ===================  ===========
Clock       Frequency                  Insertion (mean)     Skew
==========  =========================  ===================  ===========
core_clk    1.0 GHz (func), 100 MHz    389.5 ps             24.2 ps
            (shift)
hclk        400 MHz, asynchronous to   197.4 ps             8.4 ps
            core_clk
==========  =========================  ===================  ===========

The port budgets count from the mean arrival at the block's registers, so
the chip's tree must deliver each clock pin early by that insertion delay
for the budgets of section 3 to hold. ``core_rst_n`` is asserted
asynchronously and released through the block's own synchronizer. It must
be asserted together with the distributor's and the raster's resets.
``ahb_resetn`` must be released on an ``hclk`` edge, since it is used as a
synchronous reset. The effect of each reset alone is given in the interface
document, section 5.

3. Port budgets
===============

The budgets are the specification's and are listed in the constraints
document, section 3, as the delay outside the block: 450 ps on capture
inputs, 400 ps on order, 500 ps on alignment, 550 ps on every core output
and 1.1 ns each way on AHB, with a minimum of 0 on every port. The block's
SDC of each mode (``constraints/top_func.sdc``, ``constraints/top_shift.sdc``)
holds them, with the clocks and the exceptions of the constraints document,
section 5.

4. Supplies
===========

The block has one supply pair, VDD and VSS, on its M8 and M9 mesh. Its
straps are 1.96 um wide at a 6 um pitch on both layers. Each rail expects
bumps on a 40 um square lattice, the VSS lattice offset by 20 um in x and y
from the VDD lattice, with 16 um pads fully inside the die (40 VDD and 40
VSS bumps). The feed points under each pad, on the M9 straps of its rail,
are listed in ``signoff/top_power.toml``.

The static drop limit of 2% per rail is shared as 0.4% inside each
partition and 1.6% at the top. The drops measured are given in the
following table, from the workload activity at TT.

==========  ===========  ===========  ==========
Level       VDD          VSS          Power
==========  ===========  ===========  ==========
top         1.26%        1.42%        197.0 mW
engine      0.19%        0.20%        36.7 mW
merge       0.26%        0.29%        44.2 mW
==========  ===========  ===========  ==========

The top's figure includes the partitions' currents, and the power is that
of the whole block, each engine counted with its own run. The chip's grid
above the bumps must keep its own drop within what is left of the rail's
budget after these.

5. Scan
=======

The block has 24 scan chains from ``scan_in[c]`` to ``scan_out[c]``, shifted
at 100 MHz with ``scan_en`` high and ``test_mode`` high. Their lengths are
given in the following table, from the scan flush of the routed netlists.

==========  ================================  ==========  ===========
Chains      Owner                             Length      Clock
==========  ================================  ==========  ===========
0 to 15     engines, four each (engine e on   2,019 or    core_clk
            4e to 4e+3)                       2,020
16 to 19    merge                             1,309 or    core_clk
                                              1,310
20 to 22    top                               1,234 or    core_clk
                                              1,235
23          top                               654         hclk
==========  ================================  ==========  ===========

A chain that inverts its data (the scan flops have only an inverted
output) is marked in the scan flush report. No chain ends on a
synchronizer's first stage.

6. Views
========

``make views`` writes the hand-off views of each revision to
``build/views/reva`` and ``build/views/revb`` from the routed databases and
the top's sign-off outputs as they stand, and ``MANIFEST`` there lists each
file with its source and SHA-256. It runs after the top's sign-off and
fails if its parasitics or constraints are missing. The files are listed in
the following table.

====================================  ==========================================
File                                  Contents
====================================  ==========================================
``gds/sbt_top.gds``                   The block's layout, partitions merged
``lef/sbt_top.lef``                   Abstract of the block
``lef/sbt_engine.lef``,               Abstracts of the partitions
``lef/sbt_merge.lef``
``lib/<design>_<corner>.lib``         Timing models at SS, TT and FF, each
                                      written in a session of its own
``netlist/<design>.v``                Routed netlists of the three levels
``spef/<design>_<corner>.spef``       Parasitics, one extraction a level, the
                                      top's that of its sign-off
``sdc/sbt_top_<mode>_<corner>.sdc``   Sign-off's constraints of each mode and
                                      corner, in ps and fF
``clocks.csv``                        Sign-off's reference pins, with their
                                      early and late clock arrivals
``pin_order.csv``                     The south pin order
====================================  ==========================================

The kit has one set of extraction rules, so a level's SS, TT and FF
parasitics are the same extraction. The SDC of a corner is the one that
sign-off read at that corner, with the reference pins that it chose, the
registers nearest each clock's mean arrival, and the port drivers of
section 3. A flat run of the netlists therefore reads the SDC of the corner
that it times. The block's timing model is written from sign-off's
parasitics and the functional SDC without the drivers. It covers functional
mode only, and its arcs count from the clock at the block's pin. To apply
the budgets of section 3 to it, the reference pin's late arrival of
``clocks.csv`` is added to each ``-max`` input delay and taken from each
``-max`` output delay, and its early arrival likewise for ``-min``. This is
how sign-off counts them, and the model then gives each port's sign-off
slack to within 3 ps.

The register files have a typical view only, with their derate doubled, so
timing through them and the power and drop figures are estimates. Power
comes from a simulation without cell delays, which leaves out glitch power.

``make acceptance`` reads each revision's views alone and checks the
block's model against its own netlist timing and against sign-off, the LEF
against the GDS and the pin order, and each netlist against the LEFs. Its
results are given in the acceptance run record, sections 3 and 5.

7. Open items
=============

Both revisions are signed off, and the acceptance run passes on the views
of both (runs A7 and A8, release 1.0). The block's model gives each port's
slack within 3 ps of its top's sign-off at SS, TT and FF. Four or five AHB
inputs a corner are held only to a range, because sign-off's figure for
them is that of another endpoint, as the acceptance run record, section 6,
gives. The model covers functional mode only. The open items of the
release are listed in the release note, section 5.
