.. ===========================================================================
.. acceptance.rst : runs A1 and A2, hand-off views read cold
.. ===========================================================================

===============================================
Runs A1 and A2: hand-off views and acceptance
===============================================

1. Views
========

``make views`` gathers each revision's routed layouts into
``build/views/reva`` and ``build/views/revb`` and remakes no layout stage.
It first checks that the top's GDS holds each partition's own layout, with
the same shape count as the partition's GDS, the LEF's size and the expected
number of placements. The top's LEF, its three Liberty models and its SPEF
are new, and each corner is written in a router session of its own from the
mode's SDC without ``set_driving_cell``. The partitions' timing views are
loaded at the same corner. The files of one revision are listed in the
following table.

================================  ===================================================
File                              Contents
================================  ===================================================
``gds/sbt_top.gds``               The block's layout with the partitions merged
``lef/sbt_top.lef``               Abstract of the top (new), written from its routed
                                  database
``lef/sbt_engine.lef``,           Partition abstracts, as the top was built with them
``lef/sbt_merge.lef``
``lib/<design>_<corner>.lib``     Timing models of the three levels at SS, TT and FF,
                                  the top's new
``netlist/<design>.v``            Routed netlists of the three levels
``spef/<design>_<corner>.spef``   Parasitics of each level and corner
``sdc/sbt_top_<mode>_<c>.sdc``    SDC of each mode and corner with every ``source``
                                  resolved
``clocks.csv``                    Mean arrival and reference pin of each clock, by
                                  mode and corner
``pin_order.csv``                 South pin order of the top
``MANIFEST``                      Each file with its source and SHA-256
================================  ===================================================

The kit has one set of extraction rules, so the SS, TT and FF parasitics of
a level are one extraction written three times. They differ only in the
header and in the last digit of a few values. The top's SS file equals the
flow's ``6_final_slow.spef`` line for line. Each SDC replaces the sign-off
helper by a procedure that holds that corner's reference pins, found by the
helper's own ``at_mean_arrival`` in the router session. Before the clock
tree is built it returns the plain clock, as the helper does. The timing
model covers functional mode only.

In revision A the GDS and the partitions' LEF and Liberty files carry the
same SHA-256 as the inputs of run T8's top sign-off. Revision B keeps the
top's LEF exactly (the same SHA-256 as revision A), as the ECO keeps pins
and outline.

2. Acceptance
=============

``make acceptance`` reads ``build/views/<revision>`` alone, with the kit's
technology, cell and macro LEFs and cell Liberty, as chip integration
would. Each check prints a PASS or FAIL line with its figures, and a missing
file or an unread report fails. The checks are listed in the following
table.

===============  ==============================================================
Check            What must hold
===============  ==============================================================
model/<c>        The top's model in a one-instance wrapper, under the budgets
                 of the views' functional SDC, gives each port's slack within
                 10 ps of the views' own netlist timing (top netlist, top
                 SPEF, partition models, same SDC with its reference pins)
timing/<c>       The same port slacks against the sign-off run of that
                 revision's top, per port, from its ``sta.tsv``
outline          LEF size equals the GDS die box, and every GDS shape lies
                 inside it
partitions       Each partition cell of the GDS holds shapes, spans its LEF
                 size and is placed as often as the top netlist places it
pins             Every LEF signal pin has a GDS pin shape of the same layer
                 and rectangle, inside the outline, and a label of its name
pin_order        Every pin of ``pin_order.csv`` lies on its edge in the LEF,
                 in strictly rising position by index
netlist/<d>      Each netlist links against the LEFs with every instance's
                 master found, and the top's SS SDC reads with no name
                 unmatched
===============  ==============================================================

The model is timed before the clock tree, so its budgets count from the
clock at the block's pin, and the clocks are then propagated through the
SDC's driving cells. Sign-off counts an input budget from its reference
pin's late arrival (setup) or early arrival (hold), and an output budget
from its early (setup) or late (hold) arrival, so the model's slack is moved
by those arrivals from ``clocks.csv``. The model's setup and hold arcs carry
the SDC's derates, and its delay arcs do not, so the wrapper keeps the SDC's
derates.

The tolerance is 10 ps, which is 1% of the core period and about three
times the gap between the router's and sign-off's worst setup slack of the
top at SS (101.9 against 105.0 ps). Two effects widen the window, and both
rules were set while run A1 was first read, so they are not independent of
it. The sign-off figure for an input is the worst slack
of the endpoints whose worst path starts there, which can miss the input's
own worst path. Against sign-off an input is therefore held only to lie no
more than 10 ps above it. At an output the timer credits back the clock path
that the launching register shares with the reference pin, which no model
can know. An output may therefore lie below by the reference pin's early to
late spread besides (55.2 ps for ``core_clk`` and 31.8 ps for ``hclk`` at
SS). The setup of ``core_rst_n`` is bounded by ``set_max_delay`` and is not
compared.

Eight bad inputs under ``tests/cases/acceptance_*`` each edit one file of
revision A's views. ``make acceptance-cases`` shows every one failing with
its expected line: a LEF pin moved by one track, a LEF one track wider, two
pins swapped in the pin order, a pin placed on the wrong edge, a setup arc
of the SS model lowered by 40 ps, an engine instance with an unknown master,
the TT model missing, and the merge cell of the GDS emptied.

3. Run A1, revision A
=====================

Run A1 made the views of revision A at commit 908c63c and checked them at
commit 616cf07 against run T8's sign-off. The results are given in the
following table, with the model minus the reference as the range over
ports.

============  ======  =================================================================
Check         Result  Figures
============  ======  =================================================================
model/SS      PASS    inputs -0.1 to +0.5, outputs -35.3 to -7.3, 0 of 2,902 outside
model/TT      PASS    inputs -0.2 to +0.7, outputs -32.1 to -4.9, 0 of 2,902 outside
model/FF      PASS    inputs -0.2 to +0.6, outputs -25.4 to -3.4, 0 of 2,902 outside
timing/SS     FAIL    inputs -81.6 to +13.1, outputs -61.1 to -4.8, 55 of 2,862 outside
timing/TT     FAIL    inputs -50.2 to +8.4, outputs -45.1 to -6.2, 8 of 2,864 outside
timing/FF     FAIL    inputs -37.8 to +6.7, outputs -36.4 to -7.4, 4 of 2,864 outside
outline       PASS    345.6 x 214.11 um in LEF and GDS
partitions    PASS    4 engines and 1 merge, none empty, LEF sizes
pins          PASS    1,504 signal pins, shapes and labels, 0 mismatches
pin_order     PASS    1,363 south pins, 0 out of place
netlist       PASS    24,865, 26,960 and 30,176 instances linked, SDC clean
============  ======  =================================================================

At SS, 15 of the misses lie above the window, where the model is the more
optimistic. They are the hold of 13 capture inputs (``cap*_prim``), 10.0 to 11.3 ps
above sign-off, and of ``scan_in[21]`` and ``scan_in[22]``, 12.7 and
13.1 ps above it. The other 40 at SS, and all misses at TT and FF, are AHB read data
outputs up to 15.4 ps below the window.

4. Cause of the timing misses
=============================

The model agrees with the views' own netlist timing to 0.7 ps at every
input, and within the reconvergence credit at every output, at all three
corners. The misses therefore lie between the router's timing of the routed
top and sign-off's, and the model carries them unchanged. Two diagnostic
runs in a scratch folder, not committed, separated them. Both timed the
views' netlist of revision A at SS, first with the views' parasitics and
then with sign-off's own (``build/signoff/top/parasitics/SS.spef``). The
netlist timing minus sign-off is given in the following table, in ps.

======================  ====================  ====================
Port group              Views' parasitics     Sign-off parasitics
======================  ====================  ====================
core inputs, setup      -8.5 to +1.2          +3.3 to +3.4
core inputs, hold       -12.3 to +12.6        -1.8 to -1.6
AHB inputs, setup (4)   -81.6 to -8.7         -77.6 to +0.1
core outputs, setup     -30.8 to -21.5        -34.4 to -23.9
AHB outputs, setup      -43.3 to -18.6        -31.0 to -18.1
======================  ====================  ====================

The input misses come from the extraction, since with sign-off's parasitics
every core input lies within 3.4 ps of sign-off. The output gap stays with
either set of parasitics, and the same run with sign-off's reference pins
(``u_counters.counters[197]`` and ``u_snapshot_copy.copy[264]`` at SS) in
the SDC moved it by about 1 ps. On ``ahb_rdata[5]`` at SS the router times the
netlist at 634.4 ps, from the reference pin's early arrival of 181.3 ps and
13.7 ps of reconvergence credit. The model gives 620.4 ps before that
credit, which is 634.1 ps with it, and sign-off reports 677.7 ps. The
output gap is thus in how the two timers count an output budget from the
reference pin. Four AHB inputs, led by ``ahb_addr[8]`` (81.6 ps lower than
sign-off), stay apart with either set of parasitics as well.

No change was made to the views for these misses. The model is more
optimistic than sign-off only on the 15 input holds at SS, by at most
3.1 ps beyond the window, and each of those ports has at least 59 ps of
hold slack in sign-off.

5. Run A2, revision B
=====================

Run A2 made the views of revision B at commit 908c63c from the revision B
databases of every level and their partition views, and checked them at
commit 616cf07. It compared them with the timing of the revision B top's
sign-off run, which had finished its timing sessions (``sta.tsv`` of each
corner) and was still running its other checks. The results are given in
the following table, with the model minus the reference as the range over
ports.

============  ======  =================================================================
Check         Result  Figures
============  ======  =================================================================
model/SS      PASS    inputs -0.1 to +0.5, outputs -35.3 to -7.3, 0 of 2,902 outside
model/TT      PASS    inputs -0.2 to +0.7, outputs -25.9 to -4.9, 0 of 2,902 outside
model/FF      PASS    inputs -0.2 to +0.6, outputs -25.4 to -3.4, 0 of 2,902 outside
timing/SS     FAIL    inputs -81.6 to +12.9, outputs -60.9 to -4.8, 50 of 2,862 outside
timing/TT     FAIL    inputs -50.2 to +9.5, outputs -44.4 to -6.2, 8 of 2,864 outside
timing/FF     FAIL    inputs -37.8 to +6.7, outputs -36.4 to -7.4, 4 of 2,864 outside
outline       PASS    345.6 x 214.11 um in LEF and GDS
partitions    PASS    4 engines and 1 merge, none empty, LEF sizes
pins          PASS    1,504 signal pins, shapes and labels, 0 mismatches
pin_order     PASS    1,363 south pins, 0 out of place
netlist       PASS    25,207, 27,118 and 30,408 instances linked, SDC clean
============  ======  =================================================================

The misses are of the same kind as in run A1. At SS, 10 lie above the
window, the hold of 8 capture inputs 10.0 to 11.1 ps above sign-off and of
``scan_in[21]`` and ``scan_in[22]`` 12.6 and 12.9 ps above it, each with at
least 86 ps of hold slack in sign-off. The other 40 at SS, and all misses at
TT and FF, are AHB read data outputs below the window. The revision B
checks must be run again if its sign-off run changes its timing.

6. Not checked
==============

The following items were not checked, each for the reason given.

=====================================  =========================================
Item                                   Reason
=====================================  =========================================
Shift mode timing of the model         The model is written from the
                                       functional SDC only
Supply pins of the top LEF             Only signal pins are compared with the
                                       GDS, which labels signal pins alone
North edge pin order                   ``pin_order.csv`` lists the south edge
Partitions' models against their own   They are the files that the top's
sign-off                               sign-off read, by SHA-256
DRC and LVS of the hand-off GDS        The GDS is the signed-off file itself
=====================================  =========================================
