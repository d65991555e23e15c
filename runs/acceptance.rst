.. ===========================================================================
.. acceptance.rst : runs A1 to A10, hand-off views read cold
.. ===========================================================================

================================================
Runs A1 to A10: hand-off views and acceptance
================================================

1. Views
========

``make views`` gathers each revision's routed layouts into
``build/views/reva`` and ``build/views/revb`` and remakes no layout stage.
It first checks that the top's GDS holds each partition's own layout, with
the same shape count as the partition's GDS, the LEF's size and the expected
number of placements. The top's timing views rest on what sign-off timed
for that revision: its parasitics (``parasitics/<corner>.spef``) and its
constraints of each mode and corner as it read them
(``timing/<mode>/<corner>/effective.sdc``), with its reference pins resolved.
``make views`` therefore runs after the top's sign-off, and it fails with
the name of each missing sign-off file. The files of one revision are listed
in the following table.

================================  ===================================================
File                              Contents
================================  ===================================================
``gds/sbt_top.gds``               The block's layout with the partitions merged
``lef/sbt_top.lef``               Abstract of the top (new), written from its routed
                                  database
``lef/sbt_engine.lef``,           Partition abstracts, as the top was built with them
``lef/sbt_merge.lef``
``lib/<design>_<corner>.lib``     Timing models of the three levels at SS, TT and FF,
                                  the top's new, of functional mode
``lib/sbt_top_shift_<c>.lib``     The top's timing models of shift mode (new in run A9)
``netlist/<design>.v``            Routed netlists of the three levels
``spef/<design>_<corner>.spef``   Parasitics of each level and corner, the top's
                                  copied from its sign-off
``sdc/sbt_top_<mode>_<c>.sdc``    Sign-off's constraints of each mode and corner, in
                                  ps and fF
``clocks.csv``                    Sign-off's reference pin of each clock, with its
                                  early and late arrival, by mode and corner
``pin_order.csv``                 South and north pin order of the top, the north
                                  edge new in run A9
``MANIFEST``                      Each file with its source and SHA-256
================================  ===================================================

Sign-off writes its constraints in ns, so each SDC is read in a router
session in ns and written again in ps. Its content is sign-off's, with the
reference pin of every budget named, and it keeps the port drivers
(``set_driving_cell``) that sign-off timed. The top's model of each corner
is written in a session of its own from sign-off's parasitics and the
functional SDC of that corner without the drivers, since a driver on the
clock port would be counted into every arc. The partitions' timing views are
loaded at the same corner. The reference arrivals of ``clocks.csv`` are
timed in the same session on sign-off's parasitics. They agree with
sign-off's own timer to 0.03 ps (``hclk`` at SS, 181.26 and 213.41 ps
against 181.27 and 213.44 ps). Every router session of the views and of the
acceptance is timed by the cell tables alone, as sign-off's timer is
(Flow tools, section 4). From run A9 on, the top has a model of each mode,
each written from the SDC of its mode without the drivers.

The kit has one set of extraction rules, so the top's SS, TT and FF
parasitics are one extraction and carry the same SHA-256. The router can't
read sign-off's own database of the top, so the LEF and the model are
written from the flow's ``6_final.odb``, whose DEF sign-off reads.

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
model/<m>/<c>    The top's model of mode m in a one-instance wrapper, under the
                 budgets of the views' SDC of that mode, gives each port's
                 slack within its window of the views' own netlist timing
                 (top netlist, top SPEF, partition models, same SDC)
timing/<m>/<c>   The same port slacks within their windows of the sign-off
                 run of that revision's top, per port, from its ``sta.tsv``
outline          LEF size equals the GDS die box, and every GDS shape lies
                 inside it
partitions       Each partition cell of the GDS holds shapes, spans its LEF
                 size and is placed as often as the top netlist places it
pins             Every LEF signal pin has a GDS pin shape of the same layer
                 and rectangle, inside the outline, and a label of its name
pin_order        Every pin of ``pin_order.csv`` lies on its edge in the LEF,
                 in strictly rising position by index, and every LEF signal
                 pin on the south and north edges is listed
netlist/<d>      Each netlist links against the LEFs with every instance's
                 master found, and the top's SS SDC reads with no name
                 unmatched
===============  ==============================================================

The model and the netlist are both timed with the budgets counted from the
clock at the block's pin, that is the views' SDC without its reference
pins, with the clocks propagated through the SDC's drivers. Sign-off's timer
counts a budget from the reference pin's late arrival on setup and its early
arrival on hold, at inputs and outputs alike, and gives such a check no
reconvergence credit (``clock reconvergence pessimism 0.00`` in its
reports). Each slack is therefore moved by the arrival from ``clocks.csv``
that sign-off used. The model's setup and hold arcs carry the SDC's
derates, and its delay arcs do not, so the wrapper keeps the SDC's derates.

Runs A3 to A8 held every port check to 3 ps, which was set after runs A3
and A4 were first read. From run A9 on, each port check has a window of its
own, derived from the views alone in the integration notes, section 7: the
model's interpolation error at the slews and loads of the SDC, the Elmore
delay of the input's own net and of its clock's, and 0.01 ps of rounding.
Each timing check prints the terms (a ``tolerance`` line) before it
compares, and the port that comes nearest its window.

Sign-off's figure for an input is the worst slack of the endpoints whose
own worst path starts there. Where the input's worst path ends at an
endpoint whose worst path starts at another input, that figure lies above
the input's own worst slack. The netlist timing names the endpoint of each
input's worst path, and sign-off's slack at that endpoint bounds the input's
slack from below. Against sign-off an input is therefore held to lie within
its window of the range from that endpoint's slack to the input's figure. Where
the endpoint's worst path starts at the input itself, the two bounds are one
figure. The setup of ``core_rst_n`` is bounded by ``set_max_delay`` and is
not compared.

Twelve bad inputs under ``tests/cases/acceptance_*`` each edit one file of
revision A's views. ``make acceptance-cases`` shows every one failing with
its expected line: a LEF pin moved by one track, a LEF one track wider, two
pins swapped in the pin order, a pin placed on the wrong edge, a north pin
moved out of order, a north row left out, a setup arc of the SS model
lowered by 40 ps, a hold arc of the SS model raised by 4 ps, a setup arc of
the SS shift model lowered by 10 ps, an engine instance with an unknown
master, the TT model missing, and the merge cell of the GDS emptied.

3. Run A1, revision A
=====================

Run A1 made the views of revision A at commit 908c63c and checked them at
commit 616cf07 against run T8's sign-off. Its views were written from the
router's own extraction and reference pins, and each input delay of the
model was moved by the reference pin's arrival as the router counts it,
within a window of 10 ps. The results are given in the following table,
with the model minus the reference as the range over ports.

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

The views were not changed after run A1. The model was more optimistic
than sign-off only on the 15 input holds at SS, by at most 3.1 ps beyond
the window, and each of those ports had at least 59 ps of hold slack in
sign-off. Section 6 gives the causes that were found later.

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

6. Causes found
===============

The top was timed three ways at SS in a scratch folder, with sign-off's
parasitics and sign-off's ``effective.sdc`` in every session: by
sign-off's own timer on sign-off's database, and by the router on the
flow's database with and without its delay for inputs that switch
together. Each session reported the worst path to ``ahb_rdata[5]`` and
from ``ahb_addr[8]``. The figures are given in the following table, in ps,
beside the figure of ``sta.tsv`` and that of the acceptance of run A3,
which times the netlist by the tables alone and counts the budget as
sign-off's timer does.

========================  ========  ==========  ======  ============  ==========
Port and figure           Sign-off  Sign-off's  Router  Router,       Acceptance
                          figure    timer               tables alone  run A3
========================  ========  ==========  ======  ============  ==========
``ahb_rdata[5]`` slack    677.7     677.7       648.3   659.2         677.6
data arrival                        905.8       916.8   905.8
reference pin arrival               2713.4      2681.3  2681.3
reconvergence credit                0.0         13.8    13.8
``ahb_addr[8]`` slack     997.1     919.5       919.4   919.6         919.6
========================  ========  ==========  ======  ============  ==========

The output gap of runs A1 and A2 has two causes. The router counts an
output budget from the reference pin's early arrival with a reconvergence
credit, and sign-off's timer counts it from the late arrival with none, so
the router's required time on ``ahb_rdata[5]`` lies 18.4 ps lower. The
router also adds a delay where several inputs of one gate switch together,
which put 11.0 ps on the data path, 10.6 ps of it on two ``AO32x1``
cells. The views' sessions are now timed by the tables alone,
and the acceptance counts every budget as sign-off's timer does.

The four AHB inputs far below sign-off have no timing gap at all. Sign-off's
timer gives ``ahb_addr[8]`` a worst setup slack of 919.5 ps, to
``u_ahb_slave.reg_read``, whose own worst path starts at ``ahb_resetn``
(854.5 ps). That endpoint is therefore not counted for ``ahb_addr[8]`` in
the sign-off figure, which comes from ``u_ahb_slave.reg_index[4]`` at
997.1 ps. The acceptance now bounds such an input from below by the slack
of its worst path's endpoint.

The input holds above the window at SS came from the router's extraction,
as section 4 gives, and the views now carry sign-off's parasitics. The
router's reference pins (``u_capture1.cap_prim[116]`` for ``core_clk`` at
SS) also differed from sign-off's (``u_counters.counters[197]``), and the
views now name sign-off's.

7. Run A3, revision A
=====================

Run A3 made the views of revision A with the scripts of commit 27a510b
and checked them against run T8's sign-off. The results are given in the
following table, with the model minus the reference as the range over
ports. Against sign-off the range is taken from the sign-off figure of each
port.

============  ======  =================================================================
Check         Result  Figures
============  ======  =================================================================
model/SS      PASS    inputs -0.2 to +0.7, outputs -0.8 to +0.1, 0 of 2,902 outside
model/TT      PASS    inputs -0.2 to +0.7, outputs -0.8 to +0.1, 0 of 2,902 outside
model/FF      PASS    inputs -0.2 to +0.7, outputs -0.5 to +0.1, 0 of 2,902 outside
timing/SS     PASS    inputs -77.5 to +0.6, outputs -1.0 to +0.1, 0 of 2,862 outside
timing/TT     PASS    inputs -47.6 to +0.6, outputs -0.8 to +0.1, 0 of 2,864 outside
timing/FF     PASS    inputs -35.4 to +0.7, outputs -0.4 to +0.1, 0 of 2,864 outside
outline       PASS    345.6 x 214.11 um in LEF and GDS
partitions    PASS    4 engines and 1 merge, none empty, LEF sizes
pins          PASS    1,504 signal pins, shapes and labels, 0 mismatches
pin_order     PASS    1,363 south pins, 0 out of place
netlist       PASS    24,865, 26,960 and 30,176 instances linked, SDC clean
============  ======  =================================================================

The views' netlist timing lies within 0.2 ps of sign-off at every output
and at every input whose sign-off figure is its own worst path. On
``ahb_rdata[5]`` at SS the model gives 677.4 ps, the netlist 677.6 ps and
sign-off 677.7 ps. The inputs more than 3 ps below their sign-off figure
are the AHB inputs of section 6, each within the range that its worst
path's endpoint gives. They are listed in the following table for SS, in
ps.

=====================  =====  ======  ========  ====================================
Port                   Check  Model   Sign-off  Lower bound, endpoint's worst start
=====================  =====  ======  ========  ====================================
``ahb_addr[3]``        setup  897.7   905.7     854.5, ``ahb_resetn``
``ahb_addr[8]``        setup  919.5   997.1     854.5, ``ahb_resetn``
``ahb_ready``          setup  1044.3  1066.7    854.5, ``ahb_resetn``
``ahb_trans[1]``       hold   78.3    86.3      32.8, ``ahb_write``
=====================  =====  ======  ========  ====================================

At TT five such inputs lie below (``ahb_addr[3]``, ``[5]``, ``[8]``,
``ahb_ready``, ``ahb_trans[1]``) and at FF four (``ahb_addr[5]``, ``[11]``,
``ahb_ready``, ``ahb_trans[1]``), all of the same kind. The nine bad inputs
of ``make acceptance-cases`` each failed with their expected line. The hold
arc raised by 4 ps gave 69.8 ps against sign-off's 73.9 ps on
``cap0_valid``. With an empty sign-off folder ``make_views.py`` stopped
before writing anything and named the nine missing files.

The results before and after are compared in the following table, as
port checks outside the window.

==========  ==========  ==========  ==========  ==========
Corner      A1 (10 ps)  A3 (3 ps)   A2 (10 ps)  A4 (3 ps)
==========  ==========  ==========  ==========  ==========
SS          55          0           50          0
TT          8           0           8           0
FF          4           0           4           0
==========  ==========  ==========  ==========  ==========

8. Run A4, revision B
=====================

Run A4 made the views of revision B with the scripts of commit 27a510b
from the revision B databases and the revision B top's sign-off, and
checked them against it. That sign-off run had finished its timing
sessions and may still have been running its other checks. The results are
given in the following table.

============  ======  =================================================================
Check         Result  Figures
============  ======  =================================================================
model/SS      PASS    inputs -0.2 to +0.7, outputs -0.8 to +0.1, 0 of 2,902 outside
model/TT      PASS    inputs -0.2 to +0.7, outputs -0.8 to +0.1, 0 of 2,902 outside
model/FF      PASS    inputs -0.2 to +0.7, outputs -0.5 to +0.1, 0 of 2,902 outside
timing/SS     PASS    inputs -77.5 to +0.5, outputs -1.0 to +0.2, 0 of 2,862 outside
timing/TT     PASS    inputs -47.6 to +0.6, outputs -0.8 to +0.1, 0 of 2,864 outside
timing/FF     PASS    inputs -35.4 to +0.7, outputs -0.4 to +0.1, 0 of 2,864 outside
outline       PASS    345.6 x 214.11 um in LEF and GDS
partitions    PASS    4 engines and 1 merge, none empty, LEF sizes
pins          PASS    1,504 signal pins, shapes and labels, 0 mismatches
pin_order     PASS    1,363 south pins, 0 out of place
netlist       PASS    25,207, 27,118 and 30,408 instances linked, SDC clean
============  ======  =================================================================

The inputs below their sign-off figure are the same AHB inputs as in run
A3, with ``ahb_trans[1]`` hold at 73.3 ps against 81.3 ps at SS and a lower
bound of 27.8 ps. Sign-off's reference pin for ``core_clk`` differs from
revision A's (``u_capture0.cap_prim[50]`` at SS), and the views follow it.
The revision B views and checks must be made again if that sign-off run
changes its timing.

9. Not checked
==============

The following items were not checked, each for the reason given. Shift
mode timing, its SDC and the north pin order were in this list until run
A9.

=====================================  =========================================
Item                                   Reason
=====================================  =========================================
Supply pins of the top LEF             Only signal pins are compared with the
                                       GDS, which labels signal pins alone
Partitions' models against their own   They are the files that the top's
sign-off                               sign-off read, by SHA-256
DRC and LVS of the hand-off GDS        The GDS is the signed-off file itself
The top's LEF and model from           The router can't read that database, so
sign-off's own database                they are written from the flow's copy
Inputs whose worst endpoint's worst    Held only to a range, which is 31 to
path starts at another input           143 ps wide on these AHB inputs
=====================================  =========================================

10. Release runs A5 and A6
==========================

Runs A5 (revision A) and A6 (revision B) are the views and acceptance of
the release, commit 977b5ea. Run A6 ran inside the release run. Run A5 ran
after run T9 in the same build folder, since the release run had not
signed off revision A's top. Both passed every check, with every port
check of the model and of the netlist timing within 3 ps of sign-off at
SS, TT and FF, as the following lines of run A5 show.

.. code-block:: text

   PASS timing/SS: 2862 port checks compared within 3 ps, 0 outside, 0 without a model path
   PASS timing/FF: 2864 port checks compared within 3 ps, 0 outside, 0 without a model path
   PASS pins: 1504 LEF signal pins, 1504 GDS pin shapes, 1504 GDS labels, 0 mismatches
   PASS pin_order: 1363 pins in the order (1363 on S), 0 out of place
   acceptance: PASS

11. Release runs A7 and A8
==========================

Runs A7 (revision A) and A8 (revision B) are the views and acceptance of
the whole release run of commit 55abfdf, both inside that run. Their views
were written from the same layouts as runs A5 and A6, and every check
passed with the same lines. The release record gives them.

12. Runs A9 and A10
===================

Runs A9 (revision A) and A10 (revision B) made the views with ``make
views`` at commit 5a1ee27 and checked them with ``make acceptance`` and
``make acceptance-cases`` at commit d21ac0d, whose views scripts are the
same. The build folder held the release's layouts and each revision's top
sign-off outputs (verdict PASS). They add three things to runs A7 and A8.
The top has a shift-mode model at each corner, written from sign-off's
shift constraints, and the timing checks run in both modes. The hand-off
pin order holds the north edge, and its check covers both edges in full.
Each port check has its own window, derived in the integration notes,
section 7, in place of the 3 ps read off runs A3 and A4.

The six functional models of both revisions carry the same SHA-256 as
those of the views made before these changes. Both revisions passed every
check. The results of run A9 are given in the following table, with the
model minus the reference as the range over ports, in ps. Against sign-off the inputs' range includes the AHB
inputs held to a range (section 6).

===============  ======  ======  =================  ===============  ============
Check            Result  Checks  Inputs             Outputs          Window
===============  ======  ======  =================  ===============  ============
model/func/SS    PASS    2,902   -0.2 to +0.7       -0.8 to +0.1     1.37 to 3.08
model/func/TT    PASS    2,902   -0.2 to +0.7       -0.8 to +0.1     1.05 to 2.76
model/func/FF    PASS    2,902   -0.2 to +0.7       -0.5 to +0.1     0.65 to 2.35
timing/func/SS   PASS    2,862   -77.5 to +0.6      -1.0 to +0.1     1.37 to 3.08
timing/func/TT   PASS    2,864   -47.6 to +0.6      -0.8 to +0.1     1.05 to 2.76
timing/func/FF   PASS    2,864   -35.4 to +0.7      -0.4 to +0.1     0.65 to 2.35
model/shift/SS   PASS    2,952   -0.7 to +0.7       -0.8 to +0.1     1.37 to 3.08
model/shift/TT   PASS    2,952   -0.9 to +0.7       -0.8 to +0.1     1.05 to 2.76
model/shift/FF   PASS    2,952   -0.7 to +0.7       -0.5 to +0.1     0.65 to 2.35
timing/shift/SS  PASS    2,913   -77.5 to +0.6      -1.0 to +0.1     1.37 to 3.08
timing/shift/TT  PASS    2,914   -47.6 to +0.6      -0.8 to +0.1     1.05 to 2.76
timing/shift/FF  PASS    2,914   -35.4 to +0.7      -0.5 to +0.1     0.65 to 2.35
pin_order        PASS    1,504   141 north, 1,363   0 out of place   \-
                                 south
===============  ======  ======  =================  ===============  ============

The outline, partitions, pins and netlist checks passed with the same
lines as in run A7. Run A10 gave the same ranges to 0.1 ps, except against
sign-off at SS, where its inputs reach +0.5 and its outputs +0.2. Its
windows are the same, because its port nets and its interpolation terms
equal revision A's to 0.01 ps. The following lines of run A9 show the
windows' terms and the port that came nearest its window.

.. code-block:: text

   tolerance/func/SS: interpolation 1.36 ps at ras_prim[35] rising_edge cell_fall, rounding 0.01 ps, and the Elmore delay of each input's own net and of its clock's
   PASS timing/func/SS: 2862 port checks compared within 1.37 to 3.08 ps, 0 outside, 0 without a model path
       worst against its window: ahb_rdata[23] setup, -0.96 ps from the reference, window 1.37 ps
   PASS timing/shift/FF: 2914 port checks compared within 0.65 to 2.35 ps, 0 outside, 0 without a model path
       worst against its window: scan_out[7] setup, -0.54 ps from the reference, window 0.67 ps
   PASS pin_order: 1504 pins in the order (141 on N, 1363 on S), 0 out of place

The port that came nearest its window at each corner is given in the
following table. Each is an output whose model lies 0.55 to 0.96 ps below
the reference, so that the model is the more pessimistic. No port check
used more than 82% of its window.

======  ===================================  ==========  ======  =====
Corner  Port and check                       Difference  Window  Share
======  ===================================  ==========  ======  =====
SS      ``ahb_rdata[23]`` setup, both modes  -0.96       1.37    70%
TT      ``scan_out[4]`` hold, both modes     -0.84       1.07    79%
FF      ``scan_out[7]`` setup, shift         -0.55       0.67    82%
======  ===================================  ==========  ======  =====

The windows are compared with those of runs A7 and A8 in the following
table. The port checks outside the window are 0 in every run.

==============================  ====================  ========================
Figure                          A7, A8                A9, A10
==============================  ====================  ========================
Window, SS                      3 ps                  1.37 to 3.08 ps
Window, FF                      3 ps                  0.65 to 2.35 ps
Basis of the window             read off runs A3, A4  views alone (integration
                                                      notes, section 7)
Modes compared                  func                  func, shift
Pins in the order               1,363 south           1,363 south, 141 north
Bad inputs failing as expected  9 of 9                12 of 12
==============================  ====================  ========================

The twelve bad inputs each failed with their expected line. The shift
setup arc of ``scan_in[3]`` lowered by 10 ps gave 4464.00 ps against the
netlist's 4454.12 ps, in a window of 1.51 ps, and the north pin ``hclk``
moved to index 91 stood at 171.324 um, west of ``scan_en`` at index 90
(174.300 um). The hold arc of ``cap0_valid`` raised by 4 ps now fails in a
window of 1.40 ps.

Windows narrower than 3 ps fail on a smaller fault than before. The
output setup checks sit 0.3 to 0.5 ps below the netlist on average at
every corner, which is the largest use of the window and has no term of
its own. It lies within the interpolation term, which the output arcs set.
The two timers' own delay calculation is not part of the window, so a
change of either that moves a port by more than its window will fail.

13. Run A11, revision C
=======================

Run A11 made the views of revision C with ``make views-revc`` and read them
with ``make acceptance-revc``, at commit 0ce28e9 on the layouts of run G2
(runs/revc.rst). Every check passed. The worst port check against its
window was the same pin as in run A9 at each corner, and the pins, pin
order, outline, partitions and netlists gave the figures of run A9:

.. code-block:: text

   PASS model/func/SS: 2902 port checks compared within 1.37 to 3.08 ps, 0 outside, 0 without a model path
   PASS timing/shift/FF: 2914 port checks compared within 0.65 to 2.35 ps, 0 outside, 0 without a model path
   PASS pin_order: 1504 pins in the order (141 on N, 1363 on S), 0 out of place
   PASS netlist/sbt_engine: 25451 instances linked of 25451 in the netlist, 0 without a master, 201 masters
   acceptance: PASS

The engine's and merge's netlists hold the gates and the added cells of
revision C (25,451 and 27,171 instances against revision B's 25,207 and
27,118 in the release's acceptance run A8).
