.. ===========================================================================
.. specification.rst : tracker specification and implementation plan
.. ===========================================================================

===================================
Partington-SBT specification
===================================

1. Design
=========

The sideband tracker records the draw ID, instance ID and primitive ID of
every primitive that enters the four geometry engines of one graphics
cluster, and hands them back to the raster in the distributor's batch
order. The GPU carries two trackers, one per cluster. The design is built in
ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as three levels, listed in the
following table.

=======  ============  ===================  ============  ===============================
Level    Module        Instances            Cells (plan)  Memories
=======  ============  ===================  ============  ===============================
engine   sbt_engine    u_engine0 to 3       24,000 each   4 run tables, 128x64
merge    sbt_merge     u_merge              19,000        1 order queue, 128x64;
                                                          4 prefetch buffers, 64x64
top      sbt_top                            10,000 own    none
=======  ============  ===================  ============  ===============================

The two partitions are hardened once each, and the engine is placed four
times. The 21 memories are the kit's two-port register files
(fakeregfile_128x64 and fakeregfile_64x64) behind wrappers. Ports, protocols
and registers are specified in the interface document (Partington-SBT
interface, sections 2 to 8). The floorplan is derived in the floorplan
document, and the port budgets in the constraints document.

2. Operation
============

A geometry engine hands the tracker four primitives a cycle, with a lane
mask and a batch tag. The engine partition folds consecutive primitive IDs
of equal draw and instance into runs, and writes each run as one 64-bit
entry {draw, instance, offset, length} into its four run-table banks. A batch
descriptor in flops keeps the batch's tag, base primitive ID, first run and
run count.

The merge partition reads the distributor's batch headers from its order
queue, and for each header asks the named engine for the batch's runs. The
runs are written in header order into four prefetch buffers, run ``s`` to
buffer ``s mod 4`` in row ``s div 4``. The expander takes as many IDs as the raster's
alignment mask has set lanes, rebuilds each primitive ID as base plus
offset plus position, and places the IDs in the mask's lanes.

The top holds the AHB-Lite register slave on the fabric clock, the
crossings between the two clocks, the counters, and the registers that
retime every south bus next to its pin.

3. Units and pipeline
=====================

3.1 Engine
----------

The engine's stages are listed in the following table.

=====  ===============  =======================================================================
Stage  Unit             Work
=====  ===============  =======================================================================
E1     capture FIFO     Register FIFO as deep as the ready round trip plus the drain. cap_ready
                        is registered from its free space. Lanes 0 and 1 enter on the south
                        edge and lanes 2 and 3 on the north edge.
E2     fold             Each lane is compared with the one before it, and lane 0 with the
                        last lane of the previous beat.
E3     run build        Closed runs are compacted into four write slots, with a carry
                        register for a fifth. Offsets are taken from the batch base.
E4     run write        Run ``r`` goes to bank ``r mod 4`` at address ``(r div 4) mod 128``.
E5     descriptors      DESCRIPTORS entries in flops, a circular queue.
E6     run reader       Serves the merge's requests in order, up to four runs a beat, and
                        sends a notice for every closed batch. Keeps the tag of the batch
                        completed last, and answers a request for it with an empty beat.
=====  ===============  =======================================================================

A run closes when its IDs stop being consecutive, at the end of its batch,
at the end of its batch's first beat, at 16 primitives, and when the merge
waits for it. Primitive IDs are consecutive modulo 2^32, so 0 follows
0xFFFFFFFF. The first two rules follow the data. The end of the first
beat and the 16-primitive limit bound the latency of a batch's first IDs and
keep long batches streaming. The last rule closes a run that the merge is
waiting for, once every earlier run of its batch has been sent, so that no
captured ID waits for later beats.

A beat can close five runs: the run left open by the previous beat, three
inside it, and the last at ``cap_last``. The carry register holds the fifth
for the next cycle. The beat after such a beat opens a new batch, so it has
no open run to close and the carry never holds more than one run.

The run table holds 512 runs per engine. Entries and descriptors are freed
once sent to the merge, so a long batch streams through the table.

3.2 Merge
---------

The merge's stages are listed in the following table.

=====  ===============  =======================================================================
Stage  Unit             Work
=====  ===============  =======================================================================
M1     order queue      fakeregfile_128x64 as a FIFO of 10-bit headers, two to a word (256
                        headers), with a bypass when empty.
M2     prefetcher       Walks the headers ahead of the expander and issues requests with a
                        tag and a grant of at most 32 runs against free buffer space.
M3     tag check        Drops a header or a batch that has no partner, with the last tag
                        taken for each engine, the notice queues and the engine's drop or
                        empty beat.
M4     expander         Takes popcount(aln_mask) IDs from the run pointer, which advances
                        over at most four runs in one cycle.
M5     rebuild          Primitive ID = base + offset + position.
M6     align            Places the IDs in the mask's lanes, lowest lane first.
=====  ===============  =======================================================================

Every closed batch is announced to the merge by a notice with its tag and run
count. A request for a notified batch has a known response time, so the
merge issues the next batch's request to arrive just after the current
batch's last runs.

Run ``s`` of the merge's order goes to buffer ``s`` mod 4, at row ``s``
div 4. Each request names the buffer of its first run (its sequence number
modulo 4), and an engine's beat carries its runs at their buffer positions,
wrapping from buffer 3 to buffer 0. Two beats from different engines are
written in one cycle when together they fill the four buffers: the last
beat of one batch, alone in its cycle, starting no batch and holding fewer
than four runs, and the first beat of the next batch, which its request
caps at the buffers left. A request to the engine of that last beat joins
it instead, and the engine fills the beat to four runs with the request's
first runs (interface, section 7.2). This needs a beat that is not its
request's first and a batch with more runs than the room, and the
prefetcher holds such a request back until it lands with the beat. So at
most one batch enters the base queue in a cycle. A closed batch's grant
that leaves part of the batch ends with a beat of four runs, so that the
same engine's next grant leaves no buffer empty. Where the part left would
be one to three runs, the grant is four runs shorter. The rest then takes
two beats, and the same engine's next batch can join the last one, which
a request of a single beat would not allow.

A request for an open batch has an unknown length. It is issued only while
no other engine has a request outstanding, and the next request to another
engine waits for its end beat, after which the buffer position is known
again. Further requests for an open batch start where the engine's previous
beat ended.

An open batch starts with a single request, which either finds the batch or
gets a drop beat. After its first beat has arrived, the prefetcher keeps two
requests of 32 runs outstanding for the batch (OPEN_REQUESTS). The request
loop from issue to the first beat back at the merge is about seven cycles,
and a grant of 32 runs of one lasts eight cycles at the engine, so the
second request is always queued at the engine before the first ends. More
requests would only hold buffer space that the next batches could fill.
When the batch's last run arrives, a request still outstanding for it
returns an empty beat, which frees its reserved space.

The prefetcher tells the beats of the open batch from those of earlier
requests to the same engine by counting the end beats still due when the
batch starts. Its issue condition adds only registered state to the
request and space counters: the probe flag (batch_probe) and the count of
the batch's own outstanding requests (batch_grants).

The prefetch buffer word holds the whole run entry, so the expander's
sideband sits in flops beside the buffers: a length code (1, 2, 3, or 4 and
more) and a first-run flag for each of the 256 slots, and a queue of 16
batch bases. The pointer advance is a four-way priority choice on the length
codes, which keeps the design's critical loop to one cycle.

3.3 Top
-------

The top's units are the AHB-Lite slave and register file on ``hclk``, the
configuration crossing (a held set sent by a four-phase handshake), the
snapshot crossing of every core-side register, the counters and error bits
in the core domain, the core reset synchronizer, and the south pin
registers.

4. Clocks, modes and resets
===========================

Two clocks enter on the north edge. They are asynchronous to each other, as
the following table shows.

=========  =======  ========  =======  ========================================
Clock      func     shift     capture  Domain
=========  =======  ========  =======  ========================================
core_clk   1.0 ns   10 ns     1.0 ns   engines, merge, top datapath
hclk       2.5 ns   10 ns     2.5 ns   AHB-Lite slave and register file
=========  =======  ========  =======  ========================================

Capture uses the functional clocks with ``scan_en`` low and ``test_mode``
high, so ``core_rst_n`` reaches the reset pipeline through the
synchronizer's bypass. The capture mode times the top as func does, and
that path as well. Setup uncertainty is 30 ps and hold uncertainty 10 ps
in every mode, with 5% OCV, at SS and FF. Transition limits are 110 ps on
data and 80 ps on clock nets. The modes and their exceptions are given in
the constraints document.

Registers use synchronous reset, because the kit's scan flops have none.
``core_rst_n`` passes a two-stage synchronizer at the top and is pipelined to
the partitions, and ``test_mode`` bypasses the synchronizer for scan.
``ahb_resetn`` is released on an ``hclk`` edge, as AHB-Lite requires, so it
is used directly as the ``hclk`` domain's synchronous reset and timed as an
AHB input. Every clock gate of registers has its domain's reset in its
enable, so gated registers take their reset value. The register file gates
have none (section 10.1). The effect of each reset alone is given in
section 5 of the interface document.

5. Latency budget
=================

The latency from a batch header to its first IDs is budgeted below for the
worst ordinary case, in which the header and the batch's first beat reach
the pins together and the batch opens with a long run. The requirement
counts from the header entering the merge, which is cycle 2. The table is
the plan's budget. The figure measured by the testbench's latency run is
given in the README.

=======  ======================================  ====================================
Cycle    Header and IDs                          First beat
=======  ======================================  ====================================
1        south pin register                      south pin register
2        merge input register                    capture retiming register
3        order queue bypass                      engine input register
4        request register                        capture FIFO
5        engine input register                   fold
6        run reader waits for the run            run build, first run closed
7        run reader waits for the run            run write
8        run table read
9        engine output register
10       merge input register, buffer write
11-14    expander, rebuild, align, output
15       south pin register, raster pins
=======  ======================================  ====================================

That is 13 cycles from the merge input. The capture retiming register is
the one retiming stage that the floorplan needed (run T1 of the run
records, whose far capture bytes missed setup by 88.5 ps), and 7 cycles
remain for others.

6. Throughput
=============

Each engine takes four primitives a cycle. The capture FIFO keeps
``cap_ready`` high while the run table has room, and the run table takes
four runs a cycle. Runs of any length, one included, give four IDs a cycle
at the raster, since the four buffers are read in parallel. The merge
advances at most one batch a cycle, so batches of four or more primitives
sustain four IDs a cycle. Closed-batch notices let the merge issue a request
each cycle, and the next batch's first runs fill the rest of a batch's
last beat, in a beat of their own when they come from another engine and in
the same beat when they come from the same engine (section 3.2). So the
buffers take four runs a cycle, and closed batches in runs of one, short
or longer than a grant, sustain four IDs a cycle too, whichever engines
they come from. Two requests outstanding for an open batch keep its engine
streaming, so a batch still being captured also gives four IDs a cycle.

7. Sizing
=========

The descriptor count per engine (``sbt_pkg::DESCRIPTORS``) moves the size
most. It is allowed between 24 and 36, and the in-flight limit follows it.
It is set in the package, since a hardened block is instantiated without
parameter overrides.

The engine was synthesized at the slow corner and the real clock for three
values, with the results in the following table (cells without the four
run-table macros).

===========  ======  ======  ===========
DESCRIPTORS  Cells   Flops   Clock gates
===========  ======  ======  ===========
24           17,427  7,211   94
32           18,481  7,749   118
36           19,097  8,030   130
===========  ======  ======  ===========

Every value lies below the plan's estimate of 24,000 cells, so DESCRIPTORS
is set to 36, the value that comes nearest. The in-flight limit is then 36
batches per engine and 144 in all, fewer than the 251 headers that the
order input takes (interface, section 3.2).

8. Scan and clock gating
========================

Every flop is scan-replaced after floorplanning and stitched by location
after a first global placement: four chains in each partition and four at
the top (three on ``core_clk``, one on ``hclk``), 24 in all. The kit's scan
flop has only an inverted output, so chains invert. No chain ends on a
synchronizer's first stage. Clock gates are ICGx1_ASAP7_75t_R behind a
wrapper, with ``scan_en`` on the test enable, on descriptor entries, wide
pipeline registers and the register file. Shift is timed at 100 MHz with
5 ns port budgets.

9. Verification
===============

The Python reference model (model/sbt_model.py) follows sections 2 and 3
and the interface document. The merge and engine protocol of the interface
(section 7) is model-checked in Murphi with two engines, two descriptors,
tags modulo 8 and up to two requests outstanding for one open batch. With
three batches and headers in all and every check (run ownership, data,
order, deadlock), it explores 195,605 states without an error. With four,
only the safety checks finish within five minutes (2,479,877 states, no
error). The model leaves out four runs a beat, tag wrap-around at 256, the
order and base queues, the expander and the AHB reset. It checks when the
engine keeps and forgets its completed tag (interface, section 7.2) at the
partition ports. Within the tag window the top's pins show the same outcome
whether or not the engine forgets the tag after a drop beat, so the
testbench cannot check that rule. Its decisions and
the cases that it passes to the testbench are listed in
model/protocol/README.rst. Like the interface (section 3.4), the reference
model drops a header at once when its tag is not newer than the last tag
taken for its engine, also while that engine has no batch.

The RTL was frozen at commit 90de79d. After the freeze, an RTL change needs
a reason from a report, a review or a failing test. Six changes followed:
the capture retiming stage of section 5 (commit 65da9ae), for the setup
misses of the top's run T1, the register file clock gates of section 10
(commit f46e106), for power, the drop of a header older than its engine's
last taken tag (commit 0636af5), which hung the tracker, and three changes
of section 3.2 for the raster rate of closed batches in runs of one: the
buffer positions (commit 0fc921d), the joined beat (commit 1e1451b) for
consecutive batches of one engine, and the shorter grant (commit c431784)
before a rest of one to three runs, for batches longer than a grant. The self-checking
top-level testbench is written from the specification. Its thirteen runs
are listed in the following table.

================  ========================================================================
Run               Purpose
================  ========================================================================
workload          Sustained mixed workload, capture_rate and raster_rate
runs_of_one       One engine streaming runs of one primitive, closed batches and a
                  long open batch
stalled_raster    One-beat batches of runs of one against a stalled raster, and
                  untimed requests that fill each engine's request queue in turn
random_stalls     Random masks and valid gaps on every interface
short_batches     Closed batches of 16 and of 4 primitives at the full raster rate,
                  closed batches of 4 to 9, 16, 17 and 33 primitives in runs of one,
                  round robin over the engines, and of 5, 6, 7, 9 and 33 two at a
                  time per engine, and one engine's full backlog of batches of 5,
                  each at 3.95 IDs a cycle or more, and batches of four runs that
                  end at every buffer position
split_batches     Closed batches of 33, 34 and 65 primitives in runs of one, two and
                  three at a time per engine, about 60,000 IDs a stream, each at 3.95
                  IDs a cycle or more over the second half of the stream
long_grant        A 400-run batch against a stalled raster, RUNS exact behind full
                  prefetch buffers, grants that fill an engine's request queue,
                  and an open batch behind them
tag_mismatch      A batch without a header and a header without a batch, and
                  headers not newer than their engine's last taken tag, each after
                  a core reset
window_error      Primitive IDs outside the batch window
core_reset        Core reset alone in mid-traffic, first access after it, and a
                  release at each clock phase with a batch drop before the first
                  snapshot
ahb_reset         AHB reset alone in mid-traffic, also during a configuration
                  transfer, and LIMIT written above DESCRIPTORS
latency           Uncontended latency of a batch's first IDs, open-run flush
order_fill        Order queue filled with headers far ahead of their batches
================  ========================================================================

The figures and their goals are listed in the following table.

=================  ==========================================================  ========
Figure             Meaning                                                     Goal
=================  ==========================================================  ========
capture_rate       Lanes accepted per cycle per engine over a back-to-back     >= 3.95
                   burst of full beats into empty tables
raster_rate        IDs delivered per cycle over the workload's steady window   >= 3.95
first_id_latency   Largest cycles from a header at the merge input to its      <= 20
                   first IDs, latency run only
open_batch_rate    IDs delivered per cycle while one engine still captures a   >= 3.95
                   2,048-primitive batch of runs of one, runs_of_one run
=================  ==========================================================  ========

10. Register file clock gates
=============================

The register files' Liberty charges 1.345 pJ on every edge of ``rclk`` and
of ``wclk``, whatever the enables, so each clock pin draws 2.69 mW at
1.0 GHz and each macro 5.38 mW. Each port's clock is therefore gated with
the port's own enable, inside the register file wrappers.

10.1 Gates
----------

Each wrapper gains a ``scan_en`` input and two clock gates (the wrapper of
section 8), one on ``wclk`` enabled by ``write_enable`` and one on ``rclk``
enabled by ``read_enable``. The macros' own enables are kept, so a port
acts exactly as before in every cycle in which its clock runs. The gates
have no reset term, because the register files hold no reset state and a
cycle without a clock is a cycle without a write or read.

The gates behave in the test modes as follows.

=======================  ===========  ==============================================
Mode                     ``scan_en``  Register file clocks
=======================  ===========  ==============================================
Functional               0            Each port clocked only when its enable is high
Scan shift               1            Every port clocked in every shift cycle
Scan capture             0            Each port clocked when its enable, loaded from
                                      the chains, is high
=======================  ===========  ==============================================

10.2 Run buffer reads
---------------------

Read together, the four run buffers would be read in every cycle with a
valid alignment beat of at least one ID (92.9% of the sustained workload's
cycles). The read data is used in the next cycle alone, by the lanes of a
beat that fired, each from the bank that its ``lane_bank`` names. A read is
therefore needed only in bank ``b`` and only when the beat fires with a
lane set in ``align_mask`` whose next bank is ``b``:

.. code-block:: text

   read_enable[b] = rst_n & fire & OR over lanes l of (align_mask[l] & next_bank[l] == b)

A bank that is not read keeps its last read data, which no lane reads in
the next cycle. The testbench's bound check that every lane's bank was read
in the cycle before and that no bank is read unused, and a k-induction
proof of the same property on the pointer, cover the rule. In the sustained
workload each bank is then read in 34% of the cycles.

10.3 Expected power
-------------------

The expected figures follow from the duty cycles of the sustained workload
and the clock pin energy, with the rest of each level as without the gates
(run E6 of the run records). A macro's clock power is 2.69 mW times the sum
of its two ports' duty cycles, and the gates' own power is taken as under
2 uW each. The power check of run G4 gives 1.3 to 7.4 uW a gate, 0.05 mW in
all for the merge. The following table gives the figures at TT, and the
goals are those of the sign-off configurations.

==============  ==========  ========  ======  =========  ========  ========
Level           Ungated     Clock     Write   Read       Expected  Goal
                (mW)        pins      duty    duty       (mW)      (mW)
==============  ==========  ========  ======  =========  ========  ========
Engine          36.7        8         2.5%    3.3%       15.8      17
Merge           44.2        10        0.8%,   0.8%,      22.6      30
                                      14.7%   34%
Top, whole      197.1                                    91.9      105
==============  ==========  ========  ======  =========  ========  ========

In the merge the first duty is the order queue's and the second each run
buffer's. The duties are those of the sign-off power check's workload, in
which an engine's power is that of the first engine instance. An engine
saves 4 x 2.69 x (2 - 0.058) = 20.9 mW and the merge 21.6 mW, and the top
saves the sum of four engines and the merge.
