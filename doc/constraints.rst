.. ===========================================================================
.. constraints.rst : clocks, port budgets and exceptions by level
.. ===========================================================================

=====================================
Partington-SBT timing constraints
=====================================

1. Clocks and modes
===================

The top is timed in three modes and each partition in two. The functional
mode (``func``) is the main mode and the one that the flow reads. The scan
shift mode (``shift``) and the scan capture mode (``capture``) are read at
sign-off. Each level has one file per mode in ``constraints/``, and every
mode file of a level sources the level's shared file, as the following
table shows.

=======  ================  =================  ==================  ============
Level    func              shift              capture             Shared
=======  ================  =================  ==================  ============
top      top_func.sdc      top_shift.sdc      top_capture.sdc     top.sdc
engine   engine_func.sdc   engine_shift.sdc   (none)              engine.sdc
merge    merge_func.sdc    merge_shift.sdc    (none)              merge.sdc
=======  ================  =================  ==================  ============

The clocks are listed in the following table. The two clocks are
asynchronous to each other in every mode. The partitions have ``core_clk``
only.

=========  =======  ========  =======  ====================================================
Clock      func     shift     capture  Domain
=========  =======  ========  =======  ====================================================
core_clk   1000 ps  10000 ps  1000 ps  engines, merge, top datapath, core side of crossings
hclk       2500 ps  10000 ps  2500 ps  AHB-Lite slave, register file, hclk side of crossings
=========  =======  ========  =======  ====================================================

The mode is set by case analysis on two ports, as the following table
shows. Both ports are held at every level.

==========  ====  =====  =======  ==================================================
Port        func  shift  capture  Effect
==========  ====  =====  =======  ==================================================
scan_en     0     1      0        Selects the scan input of every flop and opens
                                  every clock gate
test_mode   0     1      1        Selects the core reset synchronizer bypass
                                  (top only)
==========  ====  =====  =======  ==================================================

Each mode times the paths listed in the following table.

=======  ==========================================================================
Mode     Paths timed
=======  ==========================================================================
func     Every functional path at the functional clocks. The crossings are bounded
         and ``core_rst_n`` reaches only the synchronizer's first stage (section 5).
shift    The scan chains from ``scan_in`` through every scan input to ``scan_out``,
         at 100 MHz. No functional flop input is checked, so ``core_rst_n``
         reaches no timed endpoint.
capture  The paths of func, and ``core_rst_n`` through the bypass to the reset
         pipeline registers of ``u_reset`` (``core_reset_n``, ``engine_rst_n``,
         ``merge_rst_n`` and ``enable_pipe``) and to the synchronizer's first
         stage, for setup and hold.
=======  ==========================================================================

The partitions have no capture mode. Nothing inside a partition reads
``test_mode``, and its ``rst_n`` comes from a top register in every mode, so
with ``scan_en`` low a partition is timed exactly as in func.

2. Timing environment
=====================

The same environment applies to every level and mode. It is listed in the
following table. Units are those of the kit (ps and fF).

==============================  ===================================================
Item                            Value
==============================  ===================================================
Setup uncertainty               30 ps
Hold uncertainty                10 ps
Maximum transition, data        110 ps
Maximum transition, clock       80 ps (``-clock_path``)
Derate, cells and nets          0.95 early, 1.05 late
Derate, register-file macros    0.90 early, 1.10 late (cell delay)
Input driver                    BUFx2_ASAP7_75t_R on every input, clocks included
Output load                     5 fF on every output
Minimum port delay              0 on every port
==============================  ===================================================

The specification's limits allow 5 ps of hold uncertainty and 160 ps of
data transition. Each sign-off configuration tightens the first with a
clock entry of 10 ps, and sign-off reads the 110 ps from the SDC.

The register files (fakeregfile_128x64 and fakeregfile_64x64) have a
typical view only, so their cell delays take twice the derate of the
standard cells. The derate is set in the partition files, because the top
sees the register files only inside the partition views.

Port delays count from the mean clock arrival at the registers. Before the
clock tree is built, the delays are given against the ideal clock. Once
``::clock_tree_built`` is set, each port delay takes as its reference pin
the register whose clock arrival is nearest the mean at every corner. The
flow must source the mode file again after clock tree synthesis with that
variable set. The file can be sourced only once with the variable set,
because a delay with a reference pin cannot be replaced in the timer.

3. Top-level port budgets
=========================

The top-level budgets are the specification's and are not derived here.
They are listed in the following table, as the delay outside the tracker.
The minimum delay is 0 on every port.

================  ===================================================  ========  ========  ========
Group             Ports                                                Clock     Input     Output
================  ===================================================  ========  ========  ========
Capture           cap{e}_valid, _mask, _tag, _last, _draw, _inst,      core_clk  450 ps    550 ps
                  _prim, cap{e}_ready
Order             ord_valid, ord_engine, ord_tag, ord_ready            core_clk  400 ps    550 ps
Alignment         aln_valid, aln_mask, aln_ready                       core_clk  500 ps    550 ps
Raster            ras_valid, ras_mask, ras_draw, ras_inst, ras_prim    core_clk            550 ps
AHB-Lite          ahb_resetn and every ahb_* port                      hclk      1100 ps   1100 ps
Scan              scan_in[22:0], scan_out[22:0]                        core_clk  400 ps    550 ps
Scan              scan_in[23], scan_out[23]                            hclk      400 ps    550 ps
Core reset,       core_rst_n                                           core_clk  400 ps
capture
Every port,       all of the above, and core_rst_n                     as above  5000 ps   5000 ps
shift
================  ===================================================  ========  ========  ========

Func and capture share every budget except that of ``core_rst_n``. The
specification's limits give budgets for func and shift only, so the top's
sign-off configuration holds capture to the func figures, with the 400 ps
of the other north inputs for ``core_rst_n``.

``core_rst_n`` is synchronized at the top and may change in any phase of
``core_clk``. It must stay low for at least four rising ``core_clk`` edges
with ``core_clk`` running, because the two-stage synchronizer samples it as
data and the reset acts at the third edge after the fall. In capture the
tester drives it as a synchronous input through the bypass.

``ahb_resetn`` is released on an ``hclk`` edge and is used as a synchronous
reset, so it is timed as an AHB input and is not a crossing.

4. Partition port budgets
=========================

4.1 Derivation
--------------

Every partition port is registered next to its pin, inside the partition.
A path that crosses a partition boundary therefore has exactly one part
inside each partition it touches and one part in the top. In func, such a
path has the period less the setup uncertainty, 1000 - 30 = 970 ps. The top
keeps at least 650 ps of it for its clock-to-output, its channel wiring and
its repeaters.

A port wired to a top register (capture, order, alignment, raster, reset,
configuration and status) leaves the partition 970 - 650 = 320 ps. Its port
delay is 650 ps both ways.

The run, notice and request buses go from a register in one partition to a
register in the other, with no register in the top. The two partitions
share 320 ps. At SS, a scan flop and the inverter behind its inverted
output take about 130 ps into 5 fF on the launching side, and the
capturing side needs an input buffer, about 30 ps of setup and room for
hold buffers. The launching side keeps 170 ps and the capturing side
150 ps, so the output delay is 970 - 170 = 800 ps and the input delay
970 - 150 = 820 ps. The top keeps 970 - 170 - 150 = 650 ps.

Hold on these buses is split the same way. The launching side must hold
its outputs for 30 ps after the mean clock arrival (an output delay of
-30 ps for hold), and the capturing side takes 30 ps as its minimum
input delay. With a minimum input delay of 0, the capturing side of the
first routed engine missed hold by 34.6 ps on its 16 request registers,
and the 130 ps that it then had left no room for the buffers (run R2).
Of each 30 ps window, the 10 ps hold uncertainty and about 5 ps of early
derate on the port's own path leave 15 ps for the distance of a port
register from the mean clock arrival. The clock tree targets of the
floorplan document, section 7.1, are set for that.

Shift applies the same rule to 10000 - 30 = 9970 ps, with at least 6500 ps
for the top. A port wired to a top register gets 6500 ps. The buses between
partitions keep 1970 ps on the output side and 1470 ps on the input side,
which gives delays of 8000 ps and 8500 ps and leaves the top 6530 ps.

The scan ports of a partition are wired to top pins without a register.
They take the top's pin budget plus room for the top's wiring: 650 ps in
func (against 400 ps and 550 ps at the pins) and 6500 ps in shift (against
5000 ps at the pins).

4.2 Budgets
-----------

The resulting partition budgets are listed in the following table, as the
delay outside the partition. The minimum delay is 0 on every port
except the run, notice and request buses (section 4.1). The
sign-off configurations of the partitions hold the same figures, and flat
timing of the whole tracker must confirm them.

=======  ========================================  ===========  ==========  ===========
Level    Ports                                     Direction    func        shift
=======  ========================================  ===========  ==========  ===========
engine   cap_valid, cap_mask, cap_tag, cap_last,   in           650 ps      6500 ps
         cap_draw, cap_inst, cap_prim, rst_n,
         cfg_limit
engine   cap_ready, sts_*                          out          650 ps      6500 ps
engine   req_*                                     in           820 ps      8500 ps
engine   run_* (run_done_* included)               out          800 ps      8000 ps
merge    ord_valid, ord_engine, ord_tag,           in           650 ps      6500 ps
         aln_valid, aln_mask, rst_n
merge    ord_ready, aln_ready, ras_*, sts_*        out          650 ps      6500 ps
merge    run_* (run_done_* included)               in           820 ps      8500 ps
merge    req_*                                     out          800 ps      8000 ps
both     scan_in                                   in           650 ps      6500 ps
both     scan_out                                  out          650 ps      6500 ps
=======  ========================================  ===========  ==========  ===========

The budgets split the cycle as the following table shows for func. Each
row adds up to 970 ps.

=================================  ===============  ========  ===============
Path                               Launching side   Top       Capturing side
=================================  ===============  ========  ===============
Top register to partition          (top)            650 ps    320 ps
Partition to top register          320 ps           650 ps    (top)
Engine run bus to merge            170 ps           650 ps    150 ps
Merge request bus to engine        170 ps           650 ps    150 ps
=================================  ===============  ========  ===============

5. Exceptions
=============

Every exception stands in the top files. The partitions have one clock and
no exception besides case analysis. The exceptions are listed in the
following table. A bound is a set_max_delay with ``-ignore_clock_latency``.

==================================  =============  ==============================================
Exception                           Modes          Reason
==================================  =============  ==============================================
Bound of 1000 ps, hclk to core_clk  all            The configuration set crosses as a request and
                                                   acknowledge handshake of held registers. One
                                                   core cycle is well inside the synchronizer
                                                   latency.
No hold check, hclk to core_clk     all            The held data is stable when it is sampled.
Bound of 1000 ps, core_clk to hclk  all            Snapshots and acknowledges return the same
                                                   way.
No hold check, core_clk to hclk     all            The snapshot is stable when it is copied.
Bound of 1000 ps from core_rst_n    func           The pin changes in any phase and reaches only
                                                   the synchronizer's first stage.
No hold check from core_rst_n       func           The synchronizer resolves a change in any
                                                   phase.
Case analysis on scan_en and        all            They set the mode (section 1).
test_mode
No setup check from scan_in and     func, capture  With scan_en held low every scan flop takes D,
to scan_out                                        so scan_in is never captured and scan_out is
                                                   not observed until the next shift. Hold stays
                                                   checked, and shift times the same paths.
==================================  =============  ==============================================

The bound of 1000 ps is the longest that the top's limits allow. The only
paths inside one clock that are excepted are the scan port paths in func
and capture. That scan_in reaches no register there is proved by the
equivalence checks, which compare the scan-stitched netlists with the RTL
with scan_en held at 0. No other path inside one clock is false or
multicycle, and no clock group is declared.

``core_rst_n`` also has an input delay of 0 in func, which only anchors the
port for the timer, so that the synchronizer's first stage is not reported
as an unconstrained endpoint. Capture has no exception of its own. There
``core_rst_n`` takes the input delays of section 3 in place of the func
bound and hold exception, so the bypass path and the synchronizer's first
stage are timed for setup and hold. Both paths are real in capture, so the
flow must meet hold on them (section 7).

The crossings are registered with sign-off as listed in the following
table. The register names are those of the flattened netlist.

=============  ===================================================  =============
Scheme         Source registers or ports                            Modes
=============  ===================================================  =============
reset          core_rst_n                                           func
other          core_rst_n, driven by the tester through the bypass  capture
other          scan_in, to the partitions' scan inputs              func, capture
synchroniser   u_config_send.config_request                         all
synchroniser   u_snapshot_copy.snapshot_request                     all
synchroniser   u_config_take.config_ack                             all
synchroniser   u_snapshot_take.snapshot_ack                         all
synchroniser   u_reset.enable_pipe[3]                               all
qualified      u_config_send.config_data                            all
qualified      u_snapshot_take.snapshot                             all
=============  ===================================================  =============

No entry covers ``core_rst_n`` in shift, where it reaches no functional
input of a flop.

6. Scan chains
==============

Chains are numbered by their scan port index. Chains 0 to 15 are the
engines' (four each, engine ``e`` on bits 4e to 4e+3), 16 to 19 the
merge's, 20 to 22 the top's on ``core_clk``, and 23 the top's on ``hclk``.
The top's stitching must hand out its free ports in that order, because the
clock of each scan port is fixed in the constraints.

7. Use in the flow
==================

The flow reads the func file of each level. Synthesis reads it with
``/opt/signoff`` as an extra folder, because the files source the port
budget procedures from there. The partition views are written from copies of
the files without ``set_driving_cell``, so that the clock port's driver is
not counted into every arc of the views.

The shift and capture files are read only at sign-off and, at the top, by
the repair on the routed database. Scan ports are added to the netlist at
stitching, so the scan budgets match paths only after that step. The flow's
repair after the clock tree lifts the hold exception on ``core_rst_n``, so
hold into the synchronizer's first stage is repaired there. The path from
``core_rst_n`` through the bypass to the reset pipeline registers is timed
in capture alone, and it runs across the die to the partitions' reset
registers. The routed top is therefore repaired with the capture file, in
one session of one corner each: hold at FF, then setup and the limits at
SS. The func file follows in a last session at SS.

8. Sign-off configurations
==========================

The sign-off configurations name the mode files of section 1 and add the
items in the following table to the specification's limits.

=================  ====================  ======================  ==============
Configuration      Modes                 Hold uncertainty entry  Power goal
=================  ====================  ======================  ==============
engine.toml        func, shift           core_clk, 10 ps         17.0 mW
merge.toml         func, shift           core_clk, 10 ps         30.0 mW
top.toml           func, shift, capture  core_clk, hclk, 10 ps   105.0 mW
=================  ====================  ======================  ==============

The power goals follow from the register file clock gates, as the
specification derives in section 10.3. The top's configuration also holds
the capture budgets of section 3 and the crossings of section 5.

9. Checks
=========

The constraints of every level were run through the sign-off command's
early checks (sdc, constrained, exceptions) in every mode, on netlists
synthesized from the RTL with the func files. The netlists were not placed
and the scan chains were not stitched, so the scan budgets, the reference
pins and whether the scan port exceptions match a path were not judged. The
results are listed in the following table.

=======  ==========================  ======  ===========  ==========  ================
Level    Netlist                     sdc     constrained  exceptions  Timed endpoints
=======  ==========================  ======  ===========  ==========  ================
engine   19,998 cells                pass    pass         pass        17,696
merge    19,553 cells                pass    pass         pass        11,860
top      10,510 cells, partitions    pass    pass         pass        not reported
         without views
=======  ==========================  ======  ===========  ==========  ================

The partitions had no timing views when the top was checked, so paths into
and out of them were not judged there. Timed with ideal clocks in capture,
the top's netlist has eleven endpoints from ``core_rst_n`` at SS and FF,
which are the ten reset pipeline registers and the synchronizer's first
stage. Before any repair the first stage misses hold, which section 7
provides for.

Slack, the crossings check and the reference pins are judged only by a
full sign-off run on a routed layout, which has not been made yet.
