.. ===========================================================================
.. floorplan.rst : outlines, macros, pins and power grid of every level
.. ===========================================================================

=====================================
Partington-SBT floorplan
=====================================

1. Outlines
===========

Every outline is drawn by ``flow/floorplan/floorplan.py`` from the level's
synthesized netlist. Cell area counts every flop at the size of
its scan twin (SDFHx1), because all flops are swapped after the floorplan.
Utilization is the cell area plus the macro area over the core area, which is
also how it is measured at placement. The core sits 1.08 um (four rows) inside
the die on every level.

The partitions' cores are fixed at RTL freeze, and the sign-off goals on
die area hold them there. The engine's core,
71.712 x 137.7 um, gives a die of 1.6:1 with four engines in a row and the
merge above them, at 54 % utilization. The merge is one macro row high
(33.6 um plus a halo and eight rows) and 239.328 um wide, at 52 %. A new
netlist moves the utilization, which the placement check holds within its
band, and not the outline.
The top is built around the partitions: 12 um channels south, between the
rows and north, and 10 um between the engines and at the die's sides.

The outlines of the netlists of run H4 are given in the following table, as
the floorplan generator reported them. The top's row counts its own cells
only.

=======  =======  =======  ===========  ===========  ===========  ================  ===========
Level    Cells    Flops    Cell area    Macro area   Utilization  Core (um)         Die (um)
=======  =======  =======  ===========  ===========  ===========  ================  ===========
engine   20,219   8,136    4,260 um2    1,124 um2    54.5 %       71.712 x 137.7    73.872 x 139.860
merge    19,765   5,286    3,389 um2    1,217 um2    52.0 %       239.328 x 36.99   241.488 x 39.150
top      10,517   4,357    2,011 um2    partitions   n/a          343.440 x 212.49  345.600 x 214.650
=======  =======  =======  ===========  ===========  ===========  ================  ===========

The die is 1.61:1 with its long side south, within the 2.5:1 limit. The
engine has fewer cells than the 24,000 estimated in the Partington-SBT
specification, section 1, but more flops. Its outline is therefore a little
larger than the 70 x 131 um that the estimate gives at 0.16 um2 a cell and
54% utilization.

2. Channels
===========

Partition origins are snapped so that their M5 and M6 pins stay on the top's
tracks. A partition placed FN is offset by half an M5 pitch for the same
reason. The snapping leaves every channel at or just under its width, as the
following table shows.

===============================  ==========  ================================
Channel                          Width (um)  Contents
===============================  ==========  ================================
south                            11.904      pin registers, clock spine
mid (engine row to merge)        11.820      lanes 2 and 3, run buses
north                            11.916      AHB pin registers
between engines                  9.960       wires and repair buffers
die sides                        10.032      wires
north-west corner                52.0 wide   register slave and crossings
north-east corner                52.1 wide   reset, status and interrupt
===============================  ==========  ================================

The channels between engines hold rows 7.8 um long, so they carry a soft
placement blockage. The top's logic is placed in the south, mid and north
channels and the corners, and the vertical channels stay open for wires and
for the buffers that repair adds.

Capture lanes 0 and 1 run along the south channel to each engine's south
edge. Lanes 2 and 3, the order and the alignment bits rise on M7 over the
engine row and run along the mid channel to the engines' north edges and the
merge. The wires across the busiest vertical cut of each channel are given
in the following table, first as planned from the pin order and the
partition pin positions, then as counted by ``flow/checks/cut_counts.py`` on
the top's placed DEF (section 8). Capacity counts M2 (six usable tracks a
row), M4 and M6 over the channel's height at 70%.

=======  ============  =======  ============  ======  ========
Channel  Planned cut   Wires    Placed cut    Wires   Capacity
=======  ============  =======  ============  ======  ========
south    x = 210.0 um  337      x = 204.0 um  368     489
mid      x = 225.0 um  320      x = 159.0 um  395     484
=======  ============  =======  ============  ======  ========

The planned count includes the capture control bits and cap_ready, and
control from the corners adds about 30 to each cut. The placed count takes
every net of the DEF, repair buffers and scan hops included, and counts a net
that joins the two channels as rising on M7. Once global routing has run, the
script counts the route guide, and once the top is routed, the wires of the
routed DEF, which the targets judge. The guide counts every net over whole
0.57 um routing cells, so at the mouth of a channel it also counts nets that
end there: at the south cut of run T3 the guide gave 506 wires and the
routed DEF 481.

3. Macros
=========

Macros are placed by ``flow/floorplan/place_macros.tcl``, which finds them
by master and gives the k-th instance in name order the k-th slot. Only N and
FN are used. The fakeregfile pins are all on the left edge (M4), so N faces
them west and FN east.

The slots are listed in the following table, in die coordinates of the level.

=======  ==================  =====  ======================================  ===========
Level    Master              Count  Placement                               Orientation
=======  ==================  =====  ======================================  ===========
engine   fakeregfile_128x64  4      2 x 2 block, backs together, centred    N west, FN east
                                    in x, 6.48 um below the north core
merge    fakeregfile_64x64   4      row along the north core edge           FN west, N east
merge    fakeregfile_128x64  1      middle of that row                      N
top      sbt_engine          4      row along the south, above the          N (0, 1), FN (2, 3)
                                    south channel
top      sbt_merge           1      centred above the engine row            N
=======  ==================  =====  ======================================  ===========

In the engine the run tables occupy 61.296 to 128.496 um in y and 27.712 to
44.432 um in x, which leaves 25.6 um of rows on each side, well over the
14 um below which rows beside a macro get no tap. The merge's macros are
flush with its north core edge for the same reason.

Every macro has a 1.08 um halo in which rows are cut. Each fakeregfile needs
about five hold buffers on every input, so a 3.24 um strip beside its pin
edge carries a soft blockage. Global placement leaves it empty, and hold
repair and legalization fill it. A partial blockage was tried first, and
detailed placement failed on the taps that it covered.

A register file blocks M1 to M4, so horizontal wires pass it on M6 or in
the band between it and the core edge. A band narrower than 14 um carries
a soft blockage as well, so that the cells that placement would put there
leave its lower tracks to the wires that pass: 8.95 um under the merge's
buffers, 3.38 um under its order queue and 6.49 um over the engine's two
northern run table banks. Without them, global route of the merge stopped
in run K3 with 47 gcell edges short of tracks beside buffers 1 and 2.

4. Pins
=======

Pins are placed by ``flow/floorplan/place_pins.tcl``, which selects ports by
name pattern and spreads each group evenly between its ends, on tracks.
Partition pins are on M5 (north and south) and M6 (east and west). Any port
left out of every group stops the floorplan.

The engine's groups are listed in the following table, from west to east.

===========  ====  ====  ================================================
Group        Edge  Pins  Ports
===========  ====  ====  ================================================
control      N     27    core_clk, rst_n, scan_en, test_mode, scan_in,
                         scan_out, cfg_limit, sts_*
lanes_north  N     128   cap_draw, cap_inst and cap_prim of lanes 2 and 3
run          N     352   req_*, run_*, run_done_*, at the east end
lanes_south  S     143   cap_valid, cap_ready, cap_mask, cap_tag, cap_last,
                         lanes 0 and 1
===========  ====  ====  ================================================

The run group has a pitch of 0.096 um (two M5 tracks), and the merge's group
for engine e has the same pitch and bit order, reversed for engines 2 and 3
because they are mirrored. The merge's south edge therefore carries, from
west to east, the run groups of engines 0 and 1, the order, alignment and
raster group (279 pins), and the run groups of engines 2 and 3. Each run
group is centred over its engine's run pins and pushed aside only as far as
needed to clear its neighbours. The merge's clock and scan pins are on its
west edge and its reset and status pins on its east edge, facing the two
corners.

The top's south edge takes its 1,363 pins from ``flow/pin_order.csv``,
written by ``flow/floorplan/pin_order.py``. Byte k of cap0, cap1, cap2 and
cap3 follow each other across the whole edge. Within a bus the crossbar
slices the lanes byte by byte (byte k is byte k div 4 of lane k mod 4), so
every lane spans the whole edge. The first half of each bus (draw and
instance bytes, then valid, last and mask) lies west of the middle, the tag,
the primitive bytes and cap_ready east of it. The order, alignment and raster
group sits between them at indices 536 to 814, under the merge. The north
edge carries the AHB ports (west), the clocks, test_mode and scan_en
(middle), and core_rst_n and the scan ports (east).

5. Pin registers
================

Every south input is registered in the south channel next to its pin, and
every south output leaves from a register there. The registers of
``u_capture*``, ``u_order`` and ``u_raster`` and the ready registers are
found from the ports, not by name. ``flow/hooks/pin_registers.tcl`` follows
each south port through buffers, inverters and up to two gates to its first
registers. The register to partition side of each path then has the whole of
the top's 650 ps.

The hook runs on both sides of global placement. Before it, the registers and
the gates on their port side are packed into the south channel rows at their
pin's x, west to east, each in the row where it lands nearest its pin. The
inverter behind each register goes with it, unless the partition pin lies
above the engine row (capture lanes 2 and 3, order and alignment). That
inverter is placed in the mid channel straight above its register, so the
wire rises over the engine and runs along the mid channel.

Every capture input then passes a retiming register (specification,
section 5). Where its partition pin lies above the engine row, that register
and its inverter are placed in the mid channel at the point that splits the
path into two halves of equal length, the rise over the engine counted into
the first half. A byte of lane 2 or 3 whose pin register stands 300 um from
its engine's pin then has about 220 um of wire in each cycle. The retiming
registers of lanes 0 and 1 and of the control bits are left to placement,
since their partition pins lie just above the south channel. These cells stay
fixed while global placement and its timing-driven buffering work around
them. After it they are released, so that the resizer and the legalizer can
still size and shift them, and the scan chains are then stitched.

The placed top gives the figures in the following table.

======================================  =======================================
Item                                    Value
======================================  =======================================
South ports                             1,363, each reaching a register
Cells fixed in the south channel        2,204, within 3.78 um of the die edge
Cells fixed in the mid channel          1,552 (512 retiming registers,
                                        their 512 inverters, 512 pin register
                                        inverters, 16 order and alignment)
Largest pin to register distance        4.8 um after legalization
======================================  =======================================

Note that an input register this close to its pin has almost no wire before
it, so the hold check of a south input rests on its port buffer and on the
clock tree's balance against the port budget.

The merge holds its run control and request registers beside their pins in
the same way, with ``flow/hooks/port_registers.tcl``: the registers behind
``run_valid``, ``run_count``, ``run_slots``, ``run_first``, ``run_next``,
``run_last``, ``run_end``, ``run_drop``, the closed-batch notices and the
request outputs, reached through at most one gate, 352 cells beside 256
ports. The link
budget leaves about 90 ps between a pin and its register once the late
reference and the early capture clock are taken, and placement had pulled
the slot registers toward the buffers whose write enables they drive, up to
145 um from their pins. The 1,152 run data and base registers are left to
placement, because holding them as well overflowed global routing by 5,951
edges.

6. Power grid
=============

Both partitions use M1 and M2 followpins with M5 and M6 straps, and their
M6 straps are the supply pins of the abstract. The register files get M5
straps of their own over their M4 rails. The top repeats the partition grid
in its channels and adds M7 straps, which join the partitions' M6 pins, and
an M8 and M9 mesh.

The strap settings are given in the following table.

=====  ==========  ============  ==========  ====================================
Layer  Width (um)  Spacing (um)  Pitch (um)  Levels
=====  ==========  ============  ==========  ====================================
M1     0.018       followpin     0.54        all
M2     0.018       followpin     0.54        all
M5     0.120       0.072         2.16        all
M6     0.288       0.096         4.32        engine and top, engine supply pins
M6     0.288       0.096         2.16        merge, merge supply pins
M7     0.544       0.256         4.32        top, over the channels
M7     0.544       0.256         2.16        top, over the partitions
M8     1.960       1.040         6.00        top
M9     1.960       1.040         6.00        top
=====  ==========  ============  ==========  ====================================

The M8 and M9 straps are the widest that the deck allows (2 um), at the
wide-metal spacing of 1 um. The sign-off drop analysis feeds each
partition's current into the top grid at the midpoint of each of its
supply pins. The merge's 44 mW on nine pins per rail at the core pitch put
about 7 mA into each, and the top dropped 2.76% at the merge (run T3)
against about 0.6% at the engines, whose 36.7 mW spread over 32 pins. The
drop along one pin from its midpoint to the nearest M7 strap, 2 um away,
was about half of it. The merge's M6 straps therefore stand at half the
core pitch (17 pins per rail), which took the drop to 1.83% (run T4), and
the top's M7 straps over the partitions at half their pitch, centred on
each partition so that each rail's strap passes 0.4 um from the pins'
midpoints. Run T8 read 1.26% on VDD and 1.42% on VSS at the top, and each
partition's own drop stayed within its 0.4%: 0.19% and 0.20% in the
engine, 0.26% and 0.29% in the merge.

Vias from M6 to M7 use a cut pitch of 0.078 um and vias from M8 to M9 a cut
pitch of 0.114 um, because the default arrays break the kit's cut spacing.
M8 and M9 have no resistance in the platform, so ``layer_rc.tcl`` gives them
the extraction rules' figures before the top's final report.

The static drop limit of 2% per rail is shared as 0.4% inside each
partition and 1.6% at the top. Each rail's bumps form a 40 um square
lattice, the VSS lattice offset by 20 um in x and y. On the estimated die
that gives 40 VDD and 40 VSS bumps. Each bump is fed into the grid at the
M9 straps of its rail under its 16 um pad, two points a strap.
``floorplan.py --level top`` writes these points to
``build/top/floorplan/power_sources.toml`` as a ``[power]`` table, and the
bump centres to ``bumps.csv``. The sign-off configuration reads a committed
copy, ``signoff/top_power.toml``, so that checks that need no layout also
run from a clean checkout. The top's floorplan stage fails when the two
differ.

7. Clock trees
==============

7.1 Targets
-----------

Each level's core_clk tree is held to two targets, skew over its registers
and, at the top, mean insertion delay, both at SS with arrivals taken
midway between the early and late derates. They protect the hold budgets
of the links between levels, which revision B tightens.

Port budgets count from the mean clock arrival at a level's registers
(the constraints document, section 2). A port register clocked a time d
after the mean loses d of its hold budget, and one clocked before the mean
loses d of its setup budget. The run, notice and request buses between the
partitions keep a hold window of 30 ps on each side (the constraints
document, section 4.1). Revision B raises the hold uncertainty from 5 to
10 ps, and the early derate of the port's own data path takes about 5 ps
more, so a port register may lie at most 15 ps from the mean. A level
whose registers spread over at most 30 ps, balanced about their mean,
keeps every port register within that, wherever its ports lie. The skew
target is therefore 30 ps at every level.

Flat timing derates the clock paths of a link's launching and capturing
registers apart, and the two share only the top's clock port and root
buffer, about 40 ps at SS. At FF a clock buffer of the kit takes 0.56 of
its SS delay (BUFx12f_ASAP7_75t_R with a 40 ps input edge and 23 fF, 26.7
against 50.3 ps in the kit's RVT libraries). A hold check on a link then
loses 0.05 x 2 x 0.56 = 0.056 of the uncommon insertion at SS, to the early
derate of one side and the late derate of the other. Of the 30 ps window,
revision B's 10 ps uncertainty leaves 20 ps for this, so the uncommon
insertion must stay within 20 / 0.056 = 357 ps. With the shared 40 ps the
insertion target is 400 ps mean at SS.

The same loss applies to the top's own input ports, whose delays count
from a register of the top. A capture input with its minimum delay of 0
must be padded by about 0.1 of the insertion at FF, which made hold
buffers 17% of the top's cell area in run T3. At the top, the repair after
global routing pads only the ends that miss the hold margin. Left to its
own choice, it also padded ends that met the margin, with 1,295 buffers
(2.8% of the top's cell area) in run J14.

7.2 Structure
-------------

Each level's clock port drives a tree that the tree builder balances
within 30 ps, from LVT buffers, BUFx4f to BUFx24 in the partitions and
BUFx12f to BUFx24 at the top. The LVT cells cut the insertion delay by
about a quarter against the RVT cells that the builder picked by itself.
At the top, BUFx4f to BUFx8 cells drove long hops with edges of 60 to
75 ps, whose routed delay came out 3 to 5 ps longer a stage than the
builder's model, 15 to 19 ps in all at the latest capture registers of
run J14. Stages of strong buffers with short edges add under 1 ps. Nets
of the tree that reach no register are routed on the level's two highest
layers (M5 and M6 in the partitions, M6 and M7 at the top), which have a
third of M2's resistance per micron. The leaf nets stay with the router.

The register files' clock pins are taken off the clock net while the tree
is built, so that the builder does not give them a tree of their own. Each
pin then gets its own buffer, placed beside the driver of the nearest leaf
and fed from that driver's input net, so that it sees the same part of the
tree as its neighbouring flops. The buffer's size is chosen from BUFx4f to
BUFx16f to bring the pin nearest the flops' mean arrival.

At the top, the partitions' clock pins are also taken off the tree. The
root buffer beside the core_clk pin drives the top's register tree and a
branch to each partition pin, whose long wires are repeated by BUFx16f
cells at most 70 um apart. The partitions' insertion delay is read from
their slow views. The top's register tree is then delayed at its root by
BUFx4f stages until it matches the latest partition's registers, and each
earlier partition gets BUFx4f stages before its pin, to within 6 ps.

Before global routing, a hook of the top gives every clock load more than
100 um from its driver a BUFx16f repeater halfway, since the tree builder
can leave a hop across the die whose edge the routes take over the 80 ps
limit. It then delays the early leaves of the register tree, since the
builder balances on its own wire model and leaves up to 26 ps of skew by
it. The global route stage times the tree on the platform's clock wire
model, which put the late leaves within 1 ps of their routed arrivals in
run J1. Each
leaf net with a register more than 8 ps before the latest one gets a
buffer in front of its loads, of the cell from BUFx16f to BUFx4f that lifts
its earliest register most without taking any of its registers past the
latest or slowing its worst edge, in two passes (release 1.3 record,
section 2).

The clock figures before and after these changes are given in the
following table, from the targets script on the flat timing run of each,
at SS and midway between the derates. The steps between are described in
the record of runs T4 to T8.

======  ==========================  ==========================  =================
Level   Skew, T3 / T8 (ps)          Mean insertion, T3 / T8     Hold buffers,
                                    (ps)                        T3 / T8
======  ==========================  ==========================  =================
engine  34.6 / 18.7                 254.8 / 208.3               4.8% / 2.4%
merge   38.8 / 17.8                 275.3 / 223.4               4.4% / 2.1%
top     68.6 / 24.2                 535.1 / 389.5               17.1% / 5.5%
======  ==========================  ==========================  =================

Runs R11 and T3 give the partitions' and the top's figures before, and
runs R13 and T8 after. Hold buffers are given as a share of each level's
standard-cell area.

8. Checks
=========

``flow/checks/check_layout.py`` holds the placed DEF of a level, its
``floorplan.mk`` and its flow configuration to the floorplan. It fails on
missing inputs. The targets are given in the following table.

==============  ==============================================================
Check           Target
==============  ==============================================================
utilization     engine 53 to 60%, merge 51 to 58% at placement
macros          every macro N or FN, and fixed
keep-outs       no cell inside a macro's halo, and a soft blockage on every
                fakeregfile's pin side
channels        top only, every channel within its width, die at most 2.5:1
pin sides       every signal port on its group's edge and span, south pins in
                pin_order.csv order, no pin above the level's top layer
scan chains     4 chains of own flops per level, each scan_in reaching an SI
                pin through any repair buffers, plus 4 per partition at the top.
                Chain c runs from scan_in[c] to scan_out[c] on the clock that
                SCAN_CHAINS gives its port and ends on no flop that
                SCAN_NOT_LAST names. At the top, scan_in[4p+k] and
                scan_out[4p+k] join scan_in[k] and scan_out[k] of partition p
                (engines in name order, then the merge).
pin registers   top only, every south port's register within 12 um of its pin
routing layers  MAX_ROUTING_LAYER M6 in the partitions and M7 at the top,
                no signal wire above it
==============  ==============================================================

``flow/checks/test_check_layout.py`` runs the checker on the cases in
``tests/cases/floorplan_*``. The good case passes and each of the seven bad
cases fails on its own check. The cases are engine layouts, so the top's
chain map and pin registers were tried by hand on copies of the placed top's
DEF, with two scan outputs of the top's chains swapped, with two partition
scan inputs swapped and with two partition scan outputs swapped, and on the
layout placed without the pin registers. Each failed on its own check.

9. Runs
=======

9.1 Partitions
--------------

Both partitions were placed on their real netlists with their flow
configurations and this floorplan, through detailed placement. The results
are given in the following table.

=====================  ======================================  ==============================
Item                   Engine                                  Merge
=====================  ======================================  ==============================
utilization            57.4% (band 53 to 60%)                  56.9% (band 51 to 58%)
macros                 4, N and FN, fixed, 2 x 2 block         5, N and FN, fixed, one row
keep-outs              clear, 4 hold-buffer blockages          clear, 5 hold-buffer blockages
pin sides              644 pins on their edges                 1,679 pins on their edges
scan chains            4, stitched after global placement      4, stitched after global
                                                               placement
routing layers         M6                                      M6
=====================  ======================================  ==============================

The routed partitions of run K7 are shown in the two figures below, drawn by
``make pictures`` from their routed DEFs. Colour gives the standard-cell
density in 4 um squares, without fillers and taps, and the register files
count as full. The halos and pin-side strips of the register files show as
sparse columns beside them. The routed top is shown in the README.

.. figure:: images/engine_routed.png
   :width: 300

   The routed engine, run K7 (commit 02e8c81), 73.872 x 139.860 um, with
   its four run tables in a 2 x 2 block below the north edge.

.. figure:: images/merge_routed.png
   :width: 640

   The routed merge, run K7 (commit 02e8c81), 241.488 x 39.150 um, with its
   five register files along the north edge and its run control registers
   along the south edge.

9.2 Top
-------

The top was placed on its real netlist with the partitions as their placed
abstracts (slow and fast views), with scan flops, clock gates, 5% OCV and
30 ps of setup uncertainty, and judged at placement with ideal clocks.

With the stock placement, timing-driven global placement put the pin
registers between their pins and the partitions. The registers of 1,084 of
the 1,363 south ports stood more than 12 um from their pins, the farthest
310 um. A capture input then spent up to 470 ps of the 520 ps left after
its input delay and uncertainty on wire before its register, which was the
worst path.

.. code-block:: text

   u_capture0.cap_prim[90]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  941.88  919.63   22.25 (MET)
   u_capture3.cap_inst[33]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)  914.79  887.38   27.40 (MET)
   cap0_ready (output)                   420.00  370.50   49.50 (MET)

The same placement ran the wires from the pins to these registers along the
south channel, so its busiest cut carried 550 wires against a capacity of
489, and 390 of them were such pin wires. Before the capture registers took
data every cycle and the scan ports left the func setup checks, this
placement read -149.3 ps, on scan_out[0] from u_engine0.

Moving the registers to their pins after global placement moved the long
wire to the register to partition side. The buffers that placement had built
for the old positions were removed and the resizer buffered the new wires
for slew alone, with chains of BUFx2 at about 85 ps each. That gave 27.3 ps
with 466 wires across the south cut. Placing the inverters of the rising bits
in the mid channel as well relieved the south channel (422 wires), but the
resizer then buffered the climb over each engine from the vertical channels,
and the slack fell to -18.3 ps. Fixing the cells before global placement, as
section 5 describes, lets timing-driven placement buffer the real wires and
gives the results below.

The figures before and after are given in the following table. Slack is
setup at SS and hold at FF unless named otherwise.

===============================  ===================  ===================
Item                             Stock placement      Pin registers fixed
===============================  ===================  ===================
setup WNS, SS                    22.3 ps              62.1 ps
setup TNS, SS                    0                    0
hold WNS, SS                     0.0 ps               22.5 ps
setup WNS, FF                    221.1 ps             323.3 ps
hold WNS, FF                     -3.4 ps              7.9 ps
worst pin to register            22.3 ps              372.5 ps
worst register to pin            49.5 ps              207.5 ps
worst into a partition           124.8 ps             62.1 ps
worst scan hop (SI), func        388.0 ps             524.3 ps
pin to register, largest         310 um               4.8 um
south cut (capacity 489)         550                  368
mid cut (capacity 484)           220                  395
scan wiring, flop to flop        20,814 um            13,002 um
standard cells                   17,146               16,978
utilization                      73%                  73%
===============================  ===================  ===================

The busiest south cut now carries 306 wires of capture lanes 0 and 1. The
busiest mid cut carries 256 of lanes 2 and 3 and 111 that the partitions
drive, as the channels were planned.

The worst paths now run from a capture register near the east end of the
south edge to the far west engine, the length that the byte interleave
gives. The climb over the engine is still buffered from the vertical
channels, which is most of the 484 ps before the mid channel inverter.

.. code-block:: text

   u_engine0/cap_prim[117] (sbt_engine)  861.53  799.45   62.08 (MET)
   u_engine3/cap_draw[40] (sbt_engine)   872.87  804.75   68.12 (MET)
   u_engine0/cap_prim[112] (sbt_engine)  836.31  759.01   77.30 (MET)
   u_counters.counters[287]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  928.91  841.17   87.74 (MET)

The top's own chains hold 874, 874, 875 (core_clk) and 654 (hclk) flops, with
a mean hop of 4.0 um. Their first hops come from the scan ports in the north
east and reach 490 um, and the partitions' scan pins are wired to the same
ports across the die. The scan ports are out of the func setup checks and are
timed at 100 MHz in shift, so these hops were left as they are.
``check_layout.py`` passes on the top.

The following were not run or not checked: the clock tree and the clock
spine of the south channel, global and detailed routing, the cut counts on a
route guide, flat timing across the hierarchy, the top's power grid by the
sign-off command's grid and IR checks, and placement density per bin.
