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
own. The die is 345.6 x 214.65 um with the long side south. It is timed
with a hold uncertainty of 10 ps and a data transition limit of 110 ps, and
the clock of each register file port is gated with that port's enable (the
specification, section 10). The ports and their protocols are specified in
the interface document, section 2. The figures below are those of run H4
(commit d6797e0).

The levels are listed in the following table, with the worst sign-off slack
of each over every mode at SS, TT and FF, and the worst slack of the flat
timing run across the hierarchy at SS and FF.

======  ======  =====================  ==========  ==========
Level   Copies  Outline                Setup       Hold
======  ======  =====================  ==========  ==========
engine  4       73.872 x 139.860 um    +28.3 ps    +6.4 ps
merge   1       241.488 x 39.150 um    +4.7 ps     +7.9 ps
top     1       345.600 x 214.650 um   +19.9 ps    +9.1 ps
flat                                   +15.7 ps    +6.5 ps
======  ======  =====================  ==========  ==========

The worst setup path of the top and of the flat run runs from
``core_rst_n`` through the synchronizer bypass in capture mode. In func the
top has +123.0 ps of setup slack and the flat run +41.4 ps.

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
core_clk    1.0 GHz (func, capture),   398.6 ps             29.9 ps
            100 MHz (shift)
hclk        400 MHz, asynchronous to   210.9 ps             9.8 ps
            core_clk
==========  =========================  ===================  ===========

The port budgets count from the mean arrival at the block's registers, so
the chip's tree must deliver each clock pin early by that insertion delay
for the budgets of section 3 to hold. ``core_rst_n`` is synchronized inside
the block and can change at any phase of ``core_clk``. It must stay low for
at least four rising ``core_clk`` edges while ``core_clk`` runs, and be
asserted together with the distributor's and the raster's resets. In
capture mode (``test_mode`` high, ``scan_en`` low) it bypasses the
synchronizer, so the tester must drive it as a synchronous input of
``core_clk``. ``ahb_resetn`` must be released on an ``hclk`` edge, since it
is used as a synchronous reset. The effect of each reset alone is given in
the interface document, section 5.

3. Port budgets
===============

The budgets are the specification's and are listed in the constraints
document, section 3, as the delay outside the block: 450 ps on capture
inputs, 400 ps on order, 500 ps on alignment, 550 ps on every core output
and 1.1 ns each way on AHB, with a minimum of 0 on every port. Capture mode
keeps the budgets of func and gives ``core_rst_n`` an input delay of
400 ps. The block's SDC of each mode (``constraints/top_func.sdc``,
``constraints/top_shift.sdc`` and ``constraints/top_capture.sdc``) holds
them, with the clocks and the exceptions of the constraints document,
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
following table, from the workload activity at TT. They rest on the
register files' typical view and are therefore estimates.

==========  ===========  ===========  ==========
Level       VDD          VSS          Power
==========  ===========  ===========  ==========
top         0.64%        0.72%        92.3 mW
engine      0.11%        0.13%        15.8 mW
merge       0.15%        0.14%        22.7 mW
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
0 to 15     engines, four each (engine e on   2,034       core_clk
            4e to 4e+3)
16 to 19    merge                             1,321 or    core_clk
                                              1,322
20 to 22    top                               1,234 or    core_clk
                                              1,235
23          top                               654         hclk
==========  ================================  ==========  ===========

Chains 16, 18 and 22, whose lengths are odd, invert their data, because
the scan flops have only an inverted output. The other chains keep their
data. No chain ends on a synchronizer's first stage.

6. Views
========

``make views`` writes the hand-off views to ``build/views`` from the routed
databases of every level, each finished by its threshold swaps, and from
the top's sign-off outputs as they stand. It remakes no layout stage, so it
runs after the top's sign-off and fails, naming each file, if an input is
missing. It first checks that the top's GDS holds each partition's own
layout, placed four times for the engine and once for the merge.
``MANIFEST`` lists each file with its source and SHA-256. The files are
listed in the following table.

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
``lib/sbt_top_shift_<corner>.lib``,   The top's timing models of shift and
``lib/sbt_top_capture_<corner>.lib``  capture mode
``netlist/<design>.v``                Routed netlists of the three levels
``spef/<design>_<corner>.spef``       Parasitics of each level and corner, the
                                      top's those of its sign-off
``sdc/sbt_top_<mode>_<corner>.sdc``   Sign-off's constraints of func, shift and
                                      capture at each corner, in ps and fF
``clocks.csv``                        Sign-off's reference pins of every mode,
                                      with their early and late clock arrivals
``pin_order.csv``                     The south and north pin orders, each
                                      edge indexed from its west end
====================================  ==========================================

The kit has one set of extraction rules, so a level's SS, TT and FF
parasitics are alike. The top's and the merge's are one file each, and the
engine's three differ only on one net, in the sixth digit. The SDC of a
corner is the one that sign-off read at that corner, with the reference
pins that it chose, the registers nearest each clock's mean arrival, and
the port drivers of section 3. A flat run of the netlists therefore reads
the SDC of the corner that it times. The block has one timing model per
mode and corner, each written from sign-off's parasitics and the SDC of
that mode without the drivers. The shift model times the scan ports at
100 MHz with ``scan_en`` and ``test_mode`` held high, and it keeps the
other ports' budgets of shift mode. The capture model is the functional
model with ``test_mode`` high, so it also times ``core_rst_n`` into the
reset pipeline registers. The arcs count from the clock at the block's
pin. To apply the budgets of section 3 to a model, the reference pin's
late arrival of ``clocks.csv`` is added to each ``-max`` input delay and
taken from each ``-max`` output delay, and its early arrival likewise for
``-min``. This is how sign-off counts them, and the model then gives each
port's sign-off slack to within the window of section 7.

``make acceptance`` reads the views alone and checks the block's models of
every mode against its own netlist timing and against sign-off, the LEF
against the GDS and against the pin order of both edges, and each netlist
against the LEFs.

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
model's index points (an output's load of 5.1 to 10.4 fF lies between 2.88
and 23.04 fF in some of its tables). The error at such a point is estimated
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

The terms are given in the following table, in ps. Shift and capture mode
have the same figures as functional mode.

======  =============  ================================  ==============
Corner  Interpolation  Worst arc                         Window
======  =============  ================================  ==============
SS      1.36           ``ahb_irq`` rising output         1.40 to 3.31
TT      0.82           ``ahb_rdata[29]`` falling output  0.86 to 2.78
FF      0.67           ``ahb_rdata[6]`` falling output   0.71 to 2.62
======  =============  ================================  ==============

The port-net term is under 0.1 ps on every south input, on ``core_rst_n``
and on both clock ports. It is at most 0.14 ps on the AHB inputs except
``ahb_wdata[8]`` (0.76 ps) and ``ahb_wdata[6]`` (1.85 ps), which sets the
widest window. On the scan inputs, whose nets run from the north edge to
the first flop of each chain, it reaches 1.83 ps (``scan_in[21]``). A
window therefore lies near the interpolation term for almost every port.

Against sign-off the second timer adds its own delay calculation on the
same files. The window does not cover it, so any gap between the two
timers beyond the window fails. The parabola estimate assumes that an arc
bends smoothly between index points, and a model whose tables bend
sharply widens its own window. The acceptance prints the interpolation
term with the arc that sets it, so that such a model is seen.

8. Open items
=============

Run H4 gives SIGNOFF PASS at the engine, the merge and the top. The
testbench, the proof of the run buffer read enables, the four-state reset
simulation on RTL and on the routed netlists, the scan flush of all 24
chains and the flat timing run pass in the same run. The project's targets
script misses one of its 26 targets, the merge's utilization of 62.9%
against its band of 51 to 62%, so run H4 does not sign the design off. The
miss is listed in ``tb/pending``.

The acceptance run passes every check on the views of run H4's layouts,
written again at commit cd2c3e5 with the capture models (run H5). The
models of every mode give every port's slack within its window of section 7 of the
views' netlist timing and of the top's sign-off at SS, TT and FF. The items
that stay open for chip integration are listed in the following table.

============================  ==============================================
Item                          State
============================  ==============================================
Register file timing and      Estimates, since the register files have a
power                         typical view only, with their derate doubled.
                              Paths through them and the figures of
                              section 4 rest on that view.
Glitch power                  Not counted, because the power comes from a
                              simulation without cell delays.
AHB inputs against sign-off   Four to seven inputs a corner are held only
                              to a range, up to 164 ps wide, because
                              sign-off's figure for them is that of another
                              endpoint (the acceptance run record,
                              section 6).
============================  ==============================================
