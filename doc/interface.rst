.. ===========================================================================
.. interface.rst : ports, protocols and registers of the tracker
.. ===========================================================================

=====================================
Partington-SBT interface
=====================================

1. Overview
===========

The tracker sits beside the four geometry engines of one graphics cluster.
It takes the draw, instance and primitive ID of every primitive captured by
an engine, keeps them as runs of consecutive primitive IDs, and returns them
to the raster in the distributor's batch order. Software sees an AHB-Lite
register slave on the fabric clock.

All ports of the top level (``sbt_top``) are listed below. Directions are
seen from the tracker. Wide buses sit on the south edge, and AHB, clocks,
resets and scan on the north edge.

2. Top-level ports
==================

2.1 Clocks, resets and scan
---------------------------

The clocks and resets are listed in the following table.

==============  =====  =====  ===================================================
Port            Dir    Width  Description
==============  =====  =====  ===================================================
core_clk        in     1      Core clock, 1.0 GHz (func), 100 MHz (shift)
hclk            in     1      AHB-Lite fabric clock, 400 MHz, asynchronous to core_clk
core_rst_n      in     1      Core reset, active low, synchronized at the top
ahb_resetn      in     1      AHB reset, active low, released on an hclk edge
scan_en         in     1      Scan shift enable
test_mode       in     1      Scan test mode, bypasses the core reset synchronizer
scan_in         in     24     Scan chain inputs
scan_out        out    24     Scan chain outputs
==============  =====  =====  ===================================================

Scan chain ``c`` runs from ``scan_in[c]`` to ``scan_out[c]``. Chains 0 to 15
belong to the engines (engine ``e`` on ``4e`` to ``4e+3``), 16 to 19 to the
merge, 20 to 22 to the top on ``core_clk``, and 23 to the top on ``hclk``.

2.2 Capture inputs
------------------

Each engine ``e`` (0 to 3) has one capture port. Every signal is sampled on
``core_clk``.

==================  =====  =====  ===============================================
Port                Dir    Width  Description
==================  =====  =====  ===============================================
cap{e}_valid        in     1      Beat valid
cap{e}_ready        out    1      Beat accepted when valid and ready are both high
cap{e}_mask         in     4      Lanes that carry a primitive
cap{e}_tag          in     8      Batch tag
cap{e}_last         in     1      Last beat of the batch
cap{e}_draw         in     64     Draw ID, lane n in bits [16n+15:16n]
cap{e}_inst         in     64     Instance ID, lane n in bits [16n+15:16n]
cap{e}_prim         in     128    Primitive ID, lane n in bits [32n+31:32n]
==================  =====  =====  ===============================================

The south pins follow the pin order table (flow/pin_order.csv) from west
to east. Byte ``k`` of a capture bus is byte ``k div 4`` of lane
``k mod 4``, and byte ``k`` of cap0, cap1, cap2 and cap3 stand side by side,
so every lane spans the whole edge.

2.3 Order, alignment and raster
-------------------------------

The order input names the batches in the distributor's order, the
alignment input asks for IDs, and the raster output returns them.

==================  =====  =====  ===============================================
Port                Dir    Width  Description
==================  =====  =====  ===============================================
ord_valid           in     1      Header valid
ord_ready           out    1      Header accepted when valid and ready are high
ord_engine          in     2      Engine of the next batch
ord_tag             in     8      Tag of the next batch
aln_valid           in     1      Alignment beat valid
aln_ready           out    1      Alignment beat accepted when valid and ready are high
aln_mask            in     4      Raster lanes to fill
ras_valid           out    1      Raster beat valid, one cycle
ras_mask            out    4      Lanes filled, equal to the alignment beat's mask
ras_draw            out    64     Draw ID, lane n in bits [16n+15:16n]
ras_inst            out    64     Instance ID, lane n in bits [16n+15:16n]
ras_prim            out    128    Primitive ID, lane n in bits [32n+31:32n]
==================  =====  =====  ===============================================

2.4 AHB-Lite slave
------------------

The register slave follows AMBA 3 AHB-Lite on ``hclk``.

==================  =====  =====  ===============================================
Port                Dir    Width  Description
==================  =====  =====  ===============================================
ahb_sel             in     1      Slave select (HSEL)
ahb_addr            in     12     Byte address (HADDR)
ahb_trans           in     2      Transfer type (HTRANS)
ahb_write           in     1      Write (HWRITE)
ahb_size            in     3      Transfer size (HSIZE)
ahb_wdata           in     32     Write data (HWDATA)
ahb_ready           in     1      Bus ready (HREADY)
ahb_readyout        out    1      Slave ready (HREADYOUT)
ahb_resp            out    1      Response, 1 for ERROR (HRESP)
ahb_rdata           out    32     Read data (HRDATA)
ahb_irq             out    1      Interrupt, active high, level
==================  =====  =====  ===============================================

3. Capture, order and raster protocol
=====================================

3.1 Capture
-----------

A beat is transferred on a rising ``core_clk`` edge where ``cap{e}_valid``
and ``cap{e}_ready`` are both high. It carries the lanes set in
``cap{e}_mask``, taken in ascending lane order. Lanes whose mask bit is clear
are ignored. The distributor never sends a zero mask, and a beat with a zero
mask is accepted and discarded, together with its ``cap{e}_last``.

A batch is the sequence of beats up to and including the beat with
``cap{e}_last`` set. Every beat of a batch carries the same tag. The
distributor issues the tags of each engine in sequence, modulo 256. The first
primitive of a batch gives its base. A batch spans at most 65,536 primitive
IDs from its base. A primitive ID outside that window sets the engine's
``WINDOW`` error bit, and section 3.4 gives the IDs that the raster then
receives.

The engine takes no beat from its capture FIFO while more than 507 of its
run table's 512 entries are written or reserved, and no first beat of a
batch while it holds as many batches as the in-flight limit allows. In
either case it still accepts beats into the capture FIFO, at most 12, and
holds them there. ``cap{e}_ready`` is low while the capture FIFO has no room
for the beats in flight, and while the core is in reset.

3.2 Order
---------

A header (``ord_engine``, ``ord_tag``) names the next batch in the
distributor's order. The header of a batch reaches the order input no later
than its first beat reaches the capture input, both counted as transfers,
so a beat may be offered before its header while ``cap{e}_ready`` is low.
While the header at the head waits for its batch, the order input takes
at least 251 headers, that header included, before ``ord_ready`` falls. The
distributor can therefore send headers well ahead of their batches.

3.3 Alignment and raster
------------------------

Each accepted alignment beat is answered by exactly one raster beat, in
order. The raster beat has ``ras_mask`` equal to ``aln_mask``, and its set
lanes, taken in ascending order, carry the next IDs of the stream. Lanes
whose mask bit is clear carry zero. An alignment beat with a zero mask is
answered by a raster beat with a zero mask, which consumes no ID. A raster
beat waits until all of its IDs are available. The raster has no ready, since
it asks only for IDs that it can hold.

The stream is the concatenation, in header order, of the primitives of each
header's batch, in the order in which they were captured. One raster beat may
carry IDs from several batches.

3.4 Tag checks and window errors
--------------------------------

Tags are compared in each engine's sequence: tag ``a`` is newer than tag
``b`` when ``(a - b) mod 256`` lies between 1 and 127. At a distance of
exactly 128 the header counts as the older, and it is dropped.

For each engine, the merge keeps the tag ``l`` of the last header that it
took for a batch, whether that header took its batch or waited for it. After
a core reset it keeps none, and the table's first row does not apply. When the
next header names engine ``e`` with tag ``t``, and the oldest batch not yet
delivered in engine ``e`` has tag ``o``, the first row that applies in the
following table gives the outcome.

==================  ==================================================================
Case                Outcome
==================  ==================================================================
t not newer than l  The header can never meet its batch. It is dropped at once,
                    ``HEADER_DROPS`` counts it, and the ``HEADER_DROP`` error bit is
                    set. Later headers do not wait for it.
o equals t          The batch is delivered.
o older than t      The batch has no header. It is dropped, the engine's ``DROPS``
                    counter counts it, and its ``BATCH_DROP`` error bit is set. The
                    header is then compared with the engine's next batch.
o newer than t      The header has no batch. It is dropped, ``HEADER_DROPS`` counts it,
                    and the ``HEADER_DROP`` error bit is set.
no batch yet        A header whose tag is newer than ``l`` waits for engine ``e``'s next
                    batch. Later headers wait too, but a later header that the merge
                    already knows has no batch (its engine holds a newer closed batch,
                    or the first row applies) may be dropped and counted meanwhile.
==================  ==================================================================

These outcomes hold while the tags of engine ``e`` in flight lie within 127
of each other, counting ``l``, the batch delivered last, the headers queued
and the batches held. Outside that range an outcome can depend on timing.

Each error bit that is set raises its interrupt status bit. Traffic
continues in every case.

When a run starts at a primitive ID ``p`` outside its batch's window
(``(p - base) mod 2^32`` of 65,536 or more), ``p`` is kept as
``base + ((p - base) mod 65536)``. The raster receives the correct low 16
bits of each ID of that run, at most 16 IDs, and their upper bits are
undefined. Every other ID is exact, also in a run that continues across the
window's edge.

3.5 Latency and throughput
--------------------------

Without contention, a batch whose header and first beat reach the pins in
the same cycle gives its first IDs at the raster pins at most 20 cycles after
the header enters the merge (two cycles after it reaches the pins). Each
engine accepts four primitives per cycle, and the raster receives four IDs
per cycle, for batches of four or more primitives and runs of any length.
The raster rate holds also for a batch that is still being captured while
the merge reads it (an open batch), as long as its engine receives four
primitives per cycle. The captured IDs of an open batch reach the raster
pins at most 20 cycles later than the raster could take them, also while
the batch's capture pauses.

4. Register map
===============

4.1 Access rules
----------------

Registers are 32 bits wide at word addresses. Only word transfers
(``ahb_size`` of 2) at aligned addresses are supported. Any other size, a
misaligned address or an unmapped address gets an ERROR response, as does an
access to a core-side register while ``STATUS.CORE_READY`` is 0. An ERROR
response takes two cycles, with ``ahb_readyout`` low in the first and high in
the second, and ``ahb_resp`` high in both. Every other transfer completes
with no wait state and an OKAY response. Writes to read-only registers are
ignored with an OKAY response. Bits outside a register's fields read as 0,
and writes to them are ignored. A read directly after a write to the same
register returns the written value. IDLE and BUSY transfers get OKAY and no
access.

4.2 Registers
-------------

The registers are listed in the following table. Side tells where a value
is held: hclk-side registers live in the AHB domain, and core-side
registers are sampled from the core domain.

=======  ============  ======  =====  ===========  ===============================================
Offset   Name          Access  Side   Reset        Description
=======  ============  ======  =====  ===========  ===============================================
0x000    VERSION       RO      hclk   0x53420100   Design version
0x004    CONTROL       RW      hclk   0x00000001   [0] COUNT_EN, [1] COUNT_CLEAR
0x008    LIMIT         RW      hclk   DESCRIPTORS  [5:0] in-flight limit per engine
0x00C    IRQ_ENABLE    RW      hclk   0x00000000   Interrupt enables, layout of ERROR
0x010    IRQ_STATUS    W1C     hclk   0x00000000   Interrupt status, layout of ERROR
0x014    STATUS        RO      hclk   0x00000000   [0] CORE_READY, [1] CONFIG_BUSY
0x018    ERROR         RO      core   0x00000000   [3:0] WINDOW, [7:4] BATCH_DROP, [8] HEADER_DROP
0x100    PRIMS0        RO      core   0            Primitives captured by engine 0
0x104    RUNS0         RO      core   0            Runs written by engine 0
0x108    BATCHES0      RO      core   0            Batches closed by engine 0
0x10C    DROPS0        RO      core   0            Batches dropped by engine 0
0x110    PRIMS1 ...    RO      core   0            Engine 1, same layout to 0x11C
0x120    PRIMS2 ...    RO      core   0            Engine 2, same layout to 0x12C
0x130    PRIMS3 ...    RO      core   0            Engine 3, same layout to 0x13C
0x140    RASTER_IDS    RO      core   0            IDs delivered to the raster
0x144    HEADER_DROPS  RO      core   0            Headers dropped
=======  ============  ======  =====  ===========  ===============================================

``ERROR`` bit ``e`` of ``WINDOW`` and of ``BATCH_DROP`` belongs to engine
``e``. The bits are sticky and are cleared only by a core reset.

``IRQ_STATUS`` bit ``b`` is set when ``ERROR`` bit ``b`` is seen to rise
from one sample to the next. After a core reset, the first sample is
compared with zero. Writing 1 clears a bit. ``ahb_irq`` is registered. It
is high one ``hclk`` cycle after any bit is set in both ``IRQ_STATUS`` and
``IRQ_ENABLE``, and low one cycle after no such bit remains.

Counters are 32 bits and wrap. They count while ``CONTROL.COUNT_EN`` is 1
and are held at zero while ``CONTROL.COUNT_CLEAR`` is 1. Each counter counts
at the point given in the following table.

============  ======================================================================
Counter       Counts
============  ======================================================================
PRIMS         The primitives of a beat, when the engine takes the beat from its
              capture FIFO
RUNS          Run entries, as they are written to the run table
BATCHES       A batch, together with the runs of its last beat
DROPS         A batch, when the engine starts to drop it
RASTER_IDS    IDs, as the merge sends them to the raster
HEADER_DROPS  A header, when it is dropped
============  ======================================================================

A beat held in the capture FIFO is therefore not yet counted in ``PRIMS``,
and its runs not in ``RUNS``. Because the flush of section 7.2 depends
on timing, ``RUNS`` lies between the count that the other closing rules give
and ``PRIMS``. Where no flush can occur, because the merge is not waiting
for the batch, ``RUNS`` equals the count that the other rules give.

``LIMIT`` values above DESCRIPTORS act as DESCRIPTORS. With 0, no new batch
opens and capture stops at the next batch boundary.

4.3 Crossings
-------------

``CONTROL`` and ``LIMIT`` form the configuration set. It is held in the hclk
domain and sent to the core by a request and acknowledge handshake after
each write that changes it. ``STATUS.CONFIG_BUSY`` is 1 from such a write
until the core has taken the set, at most 20 hclk cycles later or, for a
write that meets a core reset, at most 20 hclk cycles after the release.
The held data is loaded only while request and acknowledge are both low,
and it is not cleared by the AHB reset, so the core never samples it while
it changes.

The set that is sent again after either reset does not set
``STATUS.CONFIG_BUSY``.

Core-side registers are read from a snapshot that the core takes on request
and the hclk domain copies on acknowledge. Snapshots repeat without pause,
so a value read is at most 20 hclk cycles old. Section 4.4 gives the
snapshot crossing in detail.

4.4 Status snapshot
-------------------

``ERROR`` and the 18 counters cross to the hclk domain as one snapshot of
585 bits. The core side (``sbt_top_snapshot_take``) holds the snapshot
registers, and the hclk side (``sbt_top_snapshot_copy``) holds the copy that
the register file reads. Neither set has a reset. The request and the
acknowledge each pass a two-stage synchronizer, and the data paths between
the two sets are bounded to 1 ns without a hold check. The handshake runs
in the steps listed in the following table.

====  ========  ==========================================================================
Step  Domain    Action
====  ========  ==========================================================================
1     hclk      The request rises when the request and the synchronized acknowledge are
                both low and the core is running (section 5).
2     core_clk  The request is seen 2 to 3 cycles later. In the first cycle in which it is
                high and the acknowledge is low, the snapshot clock gate opens, and at the
                next edge the snapshot registers load ``ERROR`` and the counters while the
                acknowledge rises.
3     hclk      The acknowledge is seen 2 to 3 cycles later. For the one cycle in which it
                and the request are both high, the copy clock gate opens, and at the next
                edge the copy loads the snapshot while the request falls. ``copied`` is
                high in the following cycle.
4     core_clk  The request is seen low 2 to 3 cycles later, and the acknowledge falls.
5     hclk      The acknowledge is seen low 2 to 3 cycles later, and step 1 follows at
                the next edge.
====  ========  ==========================================================================

The snapshot registers load only in step 2, once for each rise of the
request, and every bit is taken at the same ``core_clk`` edge from
registers of that domain, so a snapshot is consistent. The copy loads in
step 3, at the third ``hclk`` edge or later after the acknowledge rose. The
snapshot has then been stable for more than two ``hclk`` cycles (5 ns),
which covers the 1 ns bound. It stays stable after the copy edge until the
falling request has crossed to the core and back again (steps 4, 5, 1 and
2), which takes at least 8 ns and makes a hold check unnecessary. One round
takes about 9 to 12 ``hclk`` cycles, so a copy is at most about 15
``hclk`` cycles old when it is replaced.

The effect of each reset alone on the crossing is given in the following
table.

=============  ==========================================================================
Reset          Effect on the snapshot crossing
=============  ==========================================================================
ahb_resetn     The handshake is not reset and keeps running. The copy clock gate is open
               during the reset, so the copy loads the snapshot at every ``hclk`` edge
               without the handshake and can catch it while it changes. Such a value is
               never read, because ``copied`` and ``STATUS.CORE_READY`` are held at 0,
               core-side accesses get ERROR, and the interrupt logic loads its sample
               only on ``copied``. After the release, ``STATUS.CORE_READY`` rises in the
               cycle after the first copy of step 3, which replaces the value loaded
               during the reset. That first copy only sets the interrupt baseline.
core_rst_n     The partitions' reset and the port enable fall at the third ``core_clk``
               edge after ``core_rst_n`` falls (c0). The acknowledge is cleared at the
               next edge. The snapshot registers never load during the reset, because
               the reset closes their clock gate, so they keep the last snapshot. The
               hclk domain sees the reset 2 to 3 ``hclk`` cycles after c0. At the next
               edge it holds the request low, clears its error sample and lowers
               ``STATUS.CORE_READY``. After the release the request rises once the
               acknowledge is seen low, and ``STATUS.CORE_READY`` rises after the first
               copy, which holds a snapshot taken after the release.
=============  ==========================================================================

A copy whose acknowledge rose before the reset can still take place in the
2 to 3 ``hclk`` cycles between c0 and the moment that the hclk domain sees
the reset. It copies the snapshot taken before the reset, which no longer
changes, so the 1 ns bound holds as in normal operation. ``STATUS.CORE_READY``
is still 1 for one or two more ``hclk`` cycles, and a core-side read in them
returns that snapshot with an OKAY response. A core-side access whose
address phase is at the fifth ``hclk`` edge after c0 or later gets ERROR,
and the copy is replaced before ``STATUS.CORE_READY`` rises again.

5. Resets
=========

Both resets are active low. Registers use synchronous reset. ``core_rst_n``
passes a two-stage synchronizer at the top, which ``test_mode`` bypasses, so
it can fall and rise at any phase of ``core_clk``. It must stay low for at
least four rising ``core_clk`` edges while ``core_clk`` runs. A shorter
pulse can leave the ready outputs high while the partitions are reset, and
the transfers taken then are lost. ``ahb_resetn`` is used directly as the
hclk domain's synchronous reset.

The following table gives the effect of each reset alone.

=============  ==============================================================================
Reset          Effect
=============  ==============================================================================
core_rst_n     Clears the engines, the merge, the counters and ``ERROR``, and aborts every
               batch in flight. It is asserted together with the distributor's and the
               raster's resets, so no beat of an aborted batch arrives afterwards. While the
               core is in reset, ``cap{e}_ready``, ``ord_ready`` and ``aln_ready`` are low
               and ``ras_valid`` is low. hclk-side registers keep their values and are sent
               to the core again after the release. ``STATUS.CORE_READY`` is 0 from the
               reset until the first snapshot after the release, and core-side accesses get
               ERROR meanwhile. It rises at most 20 hclk cycles after the later release of
               the two resets.
ahb_resetn     Restores the hclk-side registers to their reset values and sends the
               configuration set to the core once, after any transfer in progress has
               finished, so both copies agree. Traffic keeps flowing, and counters keep
               counting. ``STATUS.CORE_READY`` is 0 until the first snapshot after the
               release, and rises at most 20 hclk cycles after the later release of the two
               resets. Errors already set in ``ERROR`` then raise no interrupt.
=============  ==============================================================================

The core reset passes the synchronizer and one pipeline register, so
``cap{e}_ready``, ``ord_ready`` and ``aln_ready`` are low from the fourth
``core_clk`` edge after ``core_rst_n`` falls, and rise no earlier than six
``core_clk`` cycles after it rises.

The pipelined ``rst_n`` reaches the engines and the merge in the same
cycle. It clears every request, run beat, notice and credit in flight, and
the engines restart with eight notice credits.

In the first cycle after ``ahb_resetn`` is released, the slave accepts a
transfer: a write to an hclk-side register takes effect and a read returns
its value. A core-side access in that cycle gets ERROR. In the first cycle
after the core leaves reset, the ready outputs may still be low, and a beat
that is offered is accepted once they rise.

6. Partition ports
==================

Partition ports use the top's prefixes without the engine index. Every port
of a partition is registered next to its pin, inside the partition. While
``rst_n`` is low, a partition drives its ready outputs, ``ras_valid``,
``run_valid``, ``run_done_valid``, ``req_valid``, ``req_credit`` and its
``sts_*`` outputs low. A partition registers ``rst_n`` at its pin, so its
outputs reach their reset values one cycle after ``rst_n`` falls.

6.1 Engine partition
--------------------

The engine partition (``sbt_engine``) has the following ports.

==================  =====  =====  ===============================================
Port                Dir    Width  Description
==================  =====  =====  ===============================================
core_clk            in     1      Core clock
rst_n               in     1      Synchronized core reset, active low, synchronous
scan_en             in     1      Scan shift enable
test_mode           in     1      Scan test mode
scan_in             in     4      Scan chain inputs
scan_out            out    4      Scan chain outputs
cap_valid           in     1      Beat transferred at the pins
cap_ready           out    1      Room for beats
cap_mask            in     4      As at the top
cap_tag             in     8      As at the top
cap_last            in     1      As at the top
cap_draw            in     64     As at the top
cap_inst            in     64     As at the top
cap_prim            in     128    As at the top
req_valid           in     1      Request from the merge
req_tag             in     8      Tag of the batch asked for
req_grant           in     6      Runs granted, 1 to 32
req_phase           in     2      Buffer position of the request's first run
req_follow          in     1      Start where the previous beat ended, in place of req_phase and req_room
req_room            in     2      The first beat holds at most req_room + 1 runs
req_join            in     1      The first runs join the previous request's last beat
req_credit          in     1      The merge freed one closed-batch notice slot
run_valid           out    1      Run beat valid
run_count           out    3      Runs in the beat (0 on a drop or empty beat)
run_slots           out    4      Buffer positions that the beat's runs fill
run_data            out    256    Run of position i in bits [64i+63:64i]: {draw, instance, offset, length}
run_base            out    32     Base primitive ID of the batch served
run_first           out    1      The beat holds the batch's first run
run_next            out    4      Positions of the next request's runs in a joined beat, else 0
run_last            out    1      The beat holds the batch's last run
run_end             out    1      Last beat of this request, or an empty beat
run_drop            out    1      The request's tag is older than the engine's oldest batch
run_done_valid      out    1      A batch has closed and all its runs are written
run_done_tag        out    8      Its tag
run_done_count      out    17     Its run count
cfg_limit           in     6      In-flight limit
sts_prims           out    3      Primitives taken this cycle, 0 to 4
sts_runs            out    3      Runs written this cycle, 0 to 4
sts_batch           out    1      A batch closed this cycle
sts_window          out    1      A window error this cycle
sts_drop            out    1      A batch was dropped this cycle
==================  =====  =====  ===============================================

``cap_valid`` is high only for beats transferred at the top's pins. Because
``cap_ready`` passes a register at the top and each beat passes two, the
engine accepts every beat that arrives up to five cycles after it lowers
``cap_ready``.

6.2 Merge partition
-------------------

The merge partition (``sbt_merge``) has the following ports. Buses to and
from the engines are packed by engine: engine ``e`` owns the ``e``-th slice.

==================  =====  =====  ===============================================
Port                Dir    Width  Description
==================  =====  =====  ===============================================
core_clk            in     1      Core clock
rst_n               in     1      Synchronized core reset, active low, synchronous
scan_en             in     1      Scan shift enable
test_mode           in     1      Scan test mode
scan_in             in     4      Scan chain inputs
scan_out            out    4      Scan chain outputs
ord_valid           in     1      Header transferred at the pins
ord_ready           out    1      Room for headers
ord_engine          in     2      As at the top
ord_tag             in     8      As at the top
aln_valid           in     1      Alignment beat transferred at the pins
aln_ready           out    1      Room for alignment beats
aln_mask            in     4      As at the top
ras_valid           out    1      As at the top
ras_mask            out    4      As at the top
ras_draw            out    64     As at the top
ras_inst            out    64     As at the top
ras_prim            out    128    As at the top
req_valid           out    4      Per engine
req_tag             out    32     Per engine, 8 bits each
req_grant           out    24     Per engine, 6 bits each
req_phase           out    8      Per engine, 2 bits each
req_follow          out    4      Per engine
req_room            out    8      Per engine, 2 bits each
req_join            out    4      Per engine
req_credit          out    4      Per engine
run_valid           in     4      Per engine
run_count           in     12     Per engine, 3 bits each
run_slots           in     16     Per engine, 4 bits each
run_data            in     1024   Per engine, 256 bits each
run_base            in     128    Per engine
run_first           in     4      Per engine
run_next            in     16     Per engine, 4 bits each
run_last            in     4      Per engine
run_end             in     4      Per engine
run_drop            in     4      Per engine
run_done_valid      in     4      Per engine
run_done_tag        in     32     Per engine
run_done_count      in     68     Per engine, 17 bits each
sts_ids             out    3      IDs delivered this cycle, 0 to 4
sts_header_drop     out    1      A header was dropped this cycle
==================  =====  =====  ===============================================

``ord_valid`` and ``aln_valid`` are high only for transfers at the top's
pins. The merge accepts every header and alignment beat that arrives up to
four cycles after it lowers the matching ready.

7. Engine and merge protocol
============================

7.1 Requests
------------

The merge asks an engine for runs with a request: a tag, a grant of 1 to
32 runs, the buffer position of its first run (``req_phase``, 0 to 3) and
the room of its first beat (``req_room``), or the follow flag
(``req_follow``) in place of both, and the join flag (``req_join``). A
grant of 0 is not allowed.
Requests carry no ready. The merge
keeps at most eight requests outstanding per engine, counting a request
from its issue until its end beat (``run_end``) reaches the merge. Several
of them can carry the same tag. The engine serves its requests in order.

7.2 Responses
-------------

For a request with tag ``t``, the engine first compares ``t`` with the tag
of the batch that it completed last, that is, whose last run it sent with
``run_last``. If they are equal, it sends one empty beat: ``run_end`` set,
``run_count`` of 0, and ``run_drop``, ``run_first`` and ``run_last`` clear.
The engine forgets the completed tag when it completes the next batch, when
it drops a batch, when it sends a drop beat, and at a core reset. An empty
beat keeps it, so every request for that tag gets an empty beat. Otherwise
the engine looks at its oldest batch not yet delivered, with tag ``o``.

- If ``o`` equals ``t``, it sends that batch's runs from the next unsent one,
  up to the grant in all, as described below. The request ends with the
  beat that uses the grant or that holds the batch's last run
  (``run_last``), and the batch is then freed.
- If ``o`` is older than ``t``, the batch is dropped: its runs are read and
  discarded, also those written later while it is still open, and it is
  freed once closed. The request is then served against the next batch.
- If ``o`` is newer than ``t``, the engine sends one drop beat, with
  ``run_drop`` and ``run_end`` set and ``run_count`` of 0.
- With no batch, the request waits.

The runs of a beat go to consecutive positions of the merge's four
prefetch buffers, modulo 4: a beat that starts at position ``p`` with ``n``
runs (1 to 4) fills positions ``p`` to ``p + n - 1`` modulo 4, carries the
run of position ``i`` in ``run_data`` slot ``i`` and sets bit ``i`` of
``run_slots``. A request's first beat starts at ``req_phase`` and holds at
most ``req_room + 1`` runs, or, with ``req_follow`` set, starts at the
position where the engine's previous beat ended and holds at most four.
Each further beat starts where the one before it ended and holds at most
four runs. The merge sets ``req_follow`` only on requests of open batches.

A request with ``req_join`` set joins the last beat of the request before
it. When that beat holds fewer than four runs and not its batch's first
run, the engine fills it to four runs with the first runs of the joined
request, read from the batch that follows in the engine's order. A joined
beat carries ``run_last`` and ``run_end`` of the earlier request,
``run_first`` and ``run_base`` of the later one, and sets bit ``i`` of
``run_next`` for each position ``i`` that holds a run of the later request.
Every other beat has ``run_next`` of 0, and otherwise ``req_join`` has no
effect. The merge sets ``req_join`` only on a request with known timing
(section 7.4) whose batch directly follows, on the same engine, the batch
of the request before it, and which has more runs than the beat's room, so
a joined beat ends exactly one request. The engine relies on this and does
not compare the joined request's tag.

Run beats carry no tag. The merge matches every beat with its request by
order alone, because the engine serves its requests in order and reports the
outcome of its tag comparison with ``run_drop`` and ``run_end``.

A beat of an open batch carries the runs that have been written. When the
engine has sent every written run of the batch asked for, its request is
not yet ended, and the batch still has an open run, that run is closed at
the next cycle, with or without a new beat, so that captured IDs never wait
for the run length rules.

7.3 Closed-batch notices
------------------------

When a batch has closed and all its runs are written, the engine sends a
notice (``run_done_*``) with its tag and run count, in batch order. The
merge holds up to eight notices per engine. A batch that is dropped also
gets a notice, in batch order, and its descriptor is reused only after its
notice has been sent. The merge discards a notice whose tag is not newer
than the last tag that it asked that engine for, since that batch is
already being served by requests of unknown timing. Every notice that the
merge pops or discards returns a credit, and the merge sends at most one
``req_credit`` pulse a cycle per engine, counting the credits it owes. The engine starts with eight
credits after reset, spends one on each notice, and gets one back with each
``req_credit`` pulse.

7.4 Response timing
-------------------

A header has known timing when the oldest notice held for its engine
carries its tag and no older notice had to be discarded for it. A request
for such a batch is served without a gap. If ``req_valid`` is high at the
engine's port in cycle ``n``, and the engine's earlier requests end by cycle
``n + 3``, its first beat is at the engine's port in cycle ``n + 4``.
Otherwise its first beat follows the earlier request's end beat in the next
cycle, and its further beats follow one a cycle. Every beat of such a
request fills its row to the end, except the last. The merge uses this
timing to issue the request for the next batch before the current batch's
runs have arrived, and to let the first beat of one engine share a cycle
and a buffer row with the last beat of another. A joined request whose
``req_valid`` is at the port in cycle ``n`` while the engine's previous
request sends its last beat in cycle ``n + 4`` has its first runs in that
beat.
A request whose timing is not known in advance (an open batch, a drop, or a
batch without a notice) is issued only when no other engine has a request
outstanding. The next request to another engine waits for its end beat and
for the end beats of every request issued behind it to the same engine.

For an open batch, the merge first issues a single request. Once the first
beat of that request has arrived, it can keep further requests for the
batch outstanding, so that the engine streams the batch without a gap. The
batch ends at the beat with ``run_last``, and the requests for it still
outstanding are then answered with empty beats. The merge returns the
buffer space reserved for an empty beat's grant. An empty beat is neither a
batch drop nor a header drop. A header whose tag is not newer than the last
tag taken for its engine gets no request (section 3.4), and any other
header without a batch is answered by at most one drop beat.

8. Meeting requests
===================

The following table gives the outcome wherever two requests can meet on one
address or resource.

==============================================  ======================================================
Case                                            Outcome
==============================================  ======================================================
AHB write to CONTROL or LIMIT while the core    The core keeps the previous set until the handshake
takes the previous set                          finishes, then the new set is sent.
AHB reset during a configuration transfer       The held data is kept, the old handshake finishes,
                                                then the reset values are sent.
Core reset during a configuration transfer      The core takes the held set again after the release.
Core reset during a snapshot                    The hclk domain keeps its last copy, or takes the
                                                snapshot acknowledged before the reset (section 4.4),
                                                and core-side accesses get ERROR until a new
                                                snapshot arrives.
AHB read of a counter while it counts           The read returns the last snapshot.
Write of 1 to an IRQ_STATUS bit in the cycle    The bit stays set (the new event wins).
it is set again
Capture into a full table or at the limit       Section 3.1.
Header before its batch                         The header waits in the order queue, and the
                                                tracker waits for the batch.
Tag mismatch                                    Section 3.4.
Request for the batch that its engine           One empty beat answers it (section 7.2).
completed last
Alignment beat while no IDs are available       The raster beat waits. Later alignment beats queue
                                                behind it up to the ready limit.
Reset in mid-traffic                            Section 5.
First cycle after each reset                    Section 5.
==============================================  ======================================================
