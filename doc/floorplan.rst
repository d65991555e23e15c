.. ===========================================================================
.. floorplan.rst : outlines, macros, pins and power grid of every level
.. ===========================================================================

=====================================
Partington-SBT floorplan
=====================================

1. Outlines
===========

Every outline is derived from the level's synthesized netlist by
``flow/floorplan/floorplan.py``. Cell area counts every flop at the size of
its scan twin (SDFHx1), because all flops are swapped after the floorplan.
Utilization is the cell area plus the macro area over the core area, which is
also how it is measured at placement. The core sits 1.08 um (four rows) inside
the die on every level.

The engine's width is chosen so that the die, with four engines in a row and
the merge above them, comes out at 1.6:1. The merge is one macro row high
(33.6 um plus a halo and eight rows), and its width follows from its area.
The top is built around the partitions: 12 um channels south, between the
rows and north, and 10 um between the engines and at the die's sides.

The outlines of the current netlists are given in the following table. The
merge and top rows rest on the estimate of 19,000 merge cells at
0.16 um2 in the implementation plan (section 1), because the merge netlist
was not yet synthesized, and are estimates.

=======  =======  =======  ===========  ===========  ===========  ================  ===========
Level    Cells    Flops    Cell area    Macro area   Utilization  Core (um)         Die (um)
=======  =======  =======  ===========  ===========  ===========  ================  ===========
engine   18,208   7,588    3,918 um2    1,124 um2    53.8 %       69.984 x 133.92   72.144 x 136.080
merge    19,000   (est.)   3,040 um2    1,217 um2    51.9 %       221.616 x 36.99   223.776 x 39.150
top      own      (est.)   n/a          partitions   n/a          336.528 x 208.71  338.688 x 210.870
=======  =======  =======  ===========  ===========  ===========  ================  ===========

The die is 1.61:1 with its long side south, within the 2.5:1 limit. The
engine has fewer cells than the estimated 24,000 but more flops, and its
outline comes out close to the 70 x 131 um of the implementation plan
(section 8).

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
mid (engine row to merge)        11.952      lanes 2 and 3, run buses
north                            11.784      AHB pin registers
between engines                  9.960       wires and repair buffers
die sides                        10.032      wires
north-west corner                56.3 wide   register slave and crossings
north-east corner                56.4 wide   reset, status and interrupt
===============================  ==========  ================================

The channels between engines hold rows 7.8 um long, so they carry a soft
placement blockage. The top's logic is placed in the south, mid and north
channels and the corners, and the vertical channels stay open for wires and
for the buffers that repair adds.

Capture lanes 0 and 1 run along the south channel to each engine's south
edge. Lanes 2 and 3 rise on M7 over the engine row and run along the mid
channel to the engines' north edges. The wires across the busiest vertical
cut of each channel are given in the following table, estimated from the pin
order and the partition pin positions. Capacity counts M2 (six usable tracks
a row), M4 and M6 over the channel's height at 70%.

=======  ============  ==============  ========
Channel  Busiest cut   Wires           Capacity
=======  ============  ==============  ========
south    x = 210.0 um  337             488
mid      x = 225.0 um  320             490
=======  ============  ==============  ========

The count includes the capture control bits and cap_ready. Control from the
corners adds about 30 to each cut. ``flow/checks/cut_counts.py`` takes the
same count from the top's placed DEF, or from its route guide once global
routing has run.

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
run          N     346   req_*, run_*, run_done_*, at the east end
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

5. Power grid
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
M6     0.288       0.096         4.32        all, partition supply pins
M7     0.544       0.256         4.32        top
M8     1.600       2.400         8.00        top
M9     1.600       2.400         8.00        top
=====  ==========  ============  ==========  ====================================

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
``build/top/floorplan/power_sources.toml`` as a ``[power]`` table for the
sign-off configuration, and the bump centres to ``bumps.csv``.

6. Checks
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
                pin through any repair buffers, plus 4 per partition at the top
routing layers  MAX_ROUTING_LAYER M6 in the partitions and M7 at the top,
                no signal wire above it
==============  ==============================================================

``flow/checks/test_check_layout.py`` runs the checker on the cases in
``tests/cases/floorplan_*``. The good case passes and each of the seven bad
cases fails on its own check.

7. Runs
=======

The engine was placed with its flow configuration and this floorplan,
through detailed placement. The results are given in the following table.

=====================  ===========================================
Item                   Result
=====================  ===========================================
utilization            57.3% after scan swap and repair (band 53 to 60%)
macros                 4, N and FN, fixed, run tables in the 2 x 2 block
keep-outs              clear, 4 hold-buffer blockages
pin sides              644 pins on their edges
scan chains            4, stitched after global placement
routing layers         M6
=====================  ===========================================

The merge and top floorplans were run only on stand-in netlists with the
real ports and macros, through placement. Their scripts placed every pin and
macro and built the top's grid with M6 to M7 and M8 to M9 vias at the given
cut pitches. The following are not yet checked: the merge and top outlines
on their real netlists, cut counts at the top's global route, the power grid
by the sign-off command's grid and IR checks, and placement density per bin.
