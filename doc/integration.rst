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
clocks, resets and scan are on the north edge (141 pins), in the order of
``flow/views/pin_order_north.csv``: the AHB ports at the west end, then
``hclk``, ``core_clk``, ``test_mode`` and ``scan_en`` at the middle, then
``core_rst_n`` and the scan ports at the east end. Signals route on M2 to
M7, and M8 and M9 carry the supply mesh only.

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
for the budgets of section 3 to hold. ``core_rst_n`` is synchronized inside
the block and can change at any phase of ``core_clk``. It must stay low for
at least four rising ``core_clk`` edges while ``core_clk`` runs, and be
asserted together with the distributor's and the raster's resets.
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
fails if its parasitics or constraints are missing. The revisions are
listed in ``VIEWS_REVISIONS``. Revision A is read from the build folder
itself, and every later revision from ``build/<revision>``, with its
levels' ``<revision>.done`` markers and its top's sign-off in
``signoff/top`` there, as revision B is. The files are listed in the
following table.

====================================  ==========================================
File                                  Contents
====================================  ==========================================
``gds/sbt_top.gds``                   The block's layout, partitions merged
``lef/sbt_top.lef``                   Abstract of the block
``lef/sbt_engine.lef``,               Abstracts of the partitions
``lef/sbt_merge.lef``
``lib/<design>_<corner>.lib``         Timing models at SS, TT and FF, each
                                      written in a session of its own, the
                                      top's of functional mode
``lib/sbt_top_shift_<corner>.lib``    The top's timing models of shift mode
``netlist/<design>.v``                Routed netlists of the three levels
``spef/<design>_<corner>.spef``       Parasitics, one extraction a level, the
                                      top's that of its sign-off
``sdc/sbt_top_<mode>_<corner>.sdc``   Sign-off's constraints of each mode and
                                      corner, in ps and fF
``clocks.csv``                        Sign-off's reference pins, with their
                                      early and late clock arrivals
``pin_order.csv``                     The south and north pin orders, each
                                      edge indexed from its west end
====================================  ==========================================

The kit has one set of extraction rules, so a level's SS, TT and FF
parasitics are the same extraction. The SDC of a corner is the one that
sign-off read at that corner, with the reference pins that it chose, the
registers nearest each clock's mean arrival, and the port drivers of
section 3. A flat run of the netlists therefore reads the SDC of the corner
that it times. The block has one timing model per mode and corner, each
written from sign-off's parasitics and the SDC of that mode without the
drivers. The shift model times the scan ports at 100 MHz with ``scan_en``
and ``test_mode`` held high, and it keeps the other ports' budgets of
shift mode. Its arcs count from the clock at the block's pin. To apply
the budgets of section 3 to it, the reference pin's late arrival of
``clocks.csv`` is added to each ``-max`` input delay and taken from each
``-max`` output delay, and its early arrival likewise for ``-min``. This is
how sign-off counts them, and the model then gives each port's sign-off
slack to within the window of section 7.

The register files have a typical view only, with their derate doubled, so
timing through them and the power and drop figures are estimates. Power
comes from a simulation without cell delays, which leaves out glitch power.

``make acceptance`` reads each revision's views alone and checks the
block's models of both modes against its own netlist timing and against
sign-off, the LEF against the GDS and against the pin order of both edges,
and each netlist against the LEFs. Its results are given in the acceptance
run record.

7. Acceptance tolerance
=======================

The acceptance holds each port's slack from the block's model to a window
around the views' own netlist timing and around sign-off. The window is
derived from the model, the SDC and the parasitics of the views, reads no
slack, and is printed before any slack is compared.
The model and the netlist are timed on the same parasitics, libraries and
constraints, so the model can differ from its netlist in two ways only. It
reads its arcs from tables at its own index points, and it gives each
input one pin capacitance in place of the routed net behind the pin. The
window of a port check is the sum of the terms in the following table.

==============  ==========================================================
Term            Derivation
==============  ==========================================================
Interpolation   The worst error of linear interpolation in the model's
                setup, hold and output tables, at the slews and loads that
                the SDC gives its pins
Port nets       The Elmore delay of the input's own net from its pin to
                its farthest load, plus that of its clock's port net, in
                the views' parasitics
Rounding        0.01 ps, half a unit of the model's tables and of
                sign-off's slacks, both written to 0.01 ps
==============  ==========================================================

Each arc is looked up at the slew that the SDC's driving cell (BUFx2, with
no input transition) gives into the pin's capacitance, and at an output at
the SDC's 5 fF plus the pin's capacitance. These points fall between the
model's index points (the 5.4 fF of an output lies between 2.88 and
23.04 fF in some of its tables). The error at such a point is estimated
as the gap between the linear value and the parabola through the
interval's ends and the next index point on either side, the larger of
the two. In a table of two variables the gaps along both axes are added.
The interpolation term is the worst over every arc of the model at that
mode and corner, so it covers every port.

The wrapper's timer charges an input's whole capacitance at the pin, and
the netlist timing charges it through the net's resistance, which shields
the far end. The far end charges later than the pin by at most the net's
Elmore delay, so the two drivers' delays to the pin differ by at most that
delay. Outputs have no term of their own, because the model's output arcs
were tabulated with the routed net behind the pin. The clock's port net
moves every check of its clock in the same way, so its delay is added to
every port of that clock.

The terms of revision A are given in the following table, in ps. Revision
B has the same parasitics at the ports and the same figures to 0.01 ps,
and shift mode the same as functional mode.

======  =============  ================================  ==============
Corner  Interpolation  Worst arc                         Window
======  =============  ================================  ==============
SS      1.36           ``ras_prim[35]`` falling output   1.37 to 3.08
TT      1.04           ``ras_draw[47]`` falling output   1.05 to 2.76
FF      0.64           ``ahb_rdata[28]`` falling output  0.65 to 2.35
======  =============  ================================  ==============

The port-net term is under 0.1 ps on every south input, on ``core_rst_n``
and on both clock ports, and at most 0.38 ps on the AHB inputs. It is
largest on the scan inputs, whose nets run from the north edge to the
first flop of each chain (``scan_in[21]`` at 1.68 ps). A window therefore
lies near the interpolation term for almost every port.

Against sign-off the second timer adds its own delay calculation on the
same files. The window does not cover it, so any gap between the two
timers beyond the window fails. The parabola estimate assumes that an arc
bends smoothly between index points, and a model whose tables bend
sharply widens its own window. The acceptance prints the interpolation
term with the arc that sets it, so that such a model is seen.

8. Revision C
=============

Revision C gates the clock of each register file port with that port's
enable (the specification, section 10), as a functional ECO of revision B's
routed databases. The block's ports, pins, pin order, outline, partitions'
outlines and pins, supplies and scan chains are those of revisions A and B,
so nothing changes at the block's pins for chip integration. Revision B's
limits and constraints hold unchanged. Its figures that differ from revision
B's are given in the following table, from the release 1.1 run (runs E6
and G4).

==========================  ====================  ====================
Figure                      Revision B            Revision C
==========================  ====================  ====================
Power at TT, top            197.1 mW              91.6 mW
Power at TT, engine         36.7 mW               15.7 mW
Power at TT, merge          44.2 mW               22.6 mW
Static drop, top            1.26% VDD, 1.42% VSS  0.65% VDD, 0.72% VSS
Top setup, hold             +105.0, +8.1 ps       +104.9, +8.1 ps
Flat setup, hold            +39.0, +4.7 ps        +25.8, +1.4 ps
Cells, all levels, routed   158,328               158,887
==========================  ====================  ====================

The supply current falls with the power, so the drop shares of section 4
hold with more margin. The block's views of revision C are written by
``make views`` into ``build/views/revc`` as for the other revisions. Its
timing models are written again from revision C's layout, and the
acceptance run holds them to their own netlist timing and to the top's
sign-off within the windows of section 7 (run A14). ``make views-compare``
compares them with revision B's arc by arc, at every index point, and at
the points that both tables hold where one scan output's indices differ at
SS. Only four kinds of arc move by more than 0.05 ps. The scan outputs'
clock to output arcs are up to 13.9 ps faster at SS and 6.5 ps at FF, from
the engine's repair, and the scan inputs' hold arcs move by up to 2.3 ps.
The maximum clock tree path grows by 9.6 ps at SS, and not at FF, since the
register files inside the partitions are clocked up to 20 ps after the
flops. ``core_clk``'s pulse width check moves by 1.8 ps at FF and its
minimum period by under 0.1 ps at SS.

9. Open items
=============

Revisions A and B are signed off, and so are revision C's partitions.
Revision C's top passes every check of the sign-off command but its frozen
check and moved cells goal, which the command refuses (the release note,
section 1.5), so it is not signed off. The acceptance run passes on the
views of all three revisions (runs A12 to A14). Their models of both modes
give every port's slack within its window of section 7 of the views'
netlist timing and of its top's sign-off at SS, TT and FF. Four or five AHB
inputs a corner are held only to a range, because sign-off's figure for
them is that of another endpoint, as the acceptance run record, section 6,
gives. The open items of release 1.1 are listed in the release note,
section 1.5.
