.. ===========================================================================
.. design_review.rst : review findings on the plan and their cover
.. ===========================================================================

======================================
Partington-SBT design review
======================================

1. Review of the plan
=====================

The plan was reviewed against the requirements before design work began.
Each fault was shown by a concrete case, and the plan was then changed to
carry the fix. No target was relaxed. A fault that showed up more than once
is listed once.

The faults found and their cover are listed in the following table. Bench
runs are named as in the Partington-SBT specification, section 9, and no
bench run in this table passes at commit 086730f (run B2 of the runs
table). Flow checks that have not been run are marked so.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``cap_ready`` falls three to five beats after the last free descriptor
       or run entry is taken. Beats already in the top and partition registers
       then overwrite descriptors and runs that have not been sent.
     - high
     - A register FIFO as deep as the ready round trip sits in front of the
       descriptors and run table, and ``cap_ready`` is registered from its
       free space.
     - bench run stalled_raster, every ID checked (passes)
   * - R2
     - A last beat with IDs 8, 10, 12 and 14 after an open run {6} closes five
       runs, one more than the four write slots and bank ports.
     - high
     - A carry register holds the fifth run for the next cycle. The average
       stays at four runs a beat or less, so one carry register is enough.
     - bench run stalled_raster with batches of 8 and runs of 1, capture_rate
       at least 3.95 (passes); reference model case model_carry (passes)
   * - R3
     - A batch that starts with 64 consecutive IDs writes its first run only at
       beat 17. Its first IDs reach the raster about 29 cycles after the header
       enters the merge, and 47 cycles for 128 IDs.
     - high
     - A run also closes at the end of its batch's first beat and at 16
       primitives. The latency budget counts this case at 12 cycles.
     - bench run latency, first_id_latency at most 20 (passes); reference
       model cases model_close_first_beat and model_close_length (pass)
   * - R4
     - Small landing FIFOs behind a seven-cycle credit loop give about one ID a
       cycle for a batch of runs of 1.
     - high
     - The landing FIFOs are removed. The prefetcher requests each batch
       against the 256-run buffers, and a closed batch's run count lets the
       next request follow it without a gap.
     - bench run runs_of_one, raster_rate at least 3.95 (passes)
   * - R5
     - The 64-bit buffer word holds the whole run entry, which leaves no room
       for the length code, batch boundary or base index.
     - medium
     - Sideband flops beside the buffers hold a length code, a first-run flag
       and a batch index for each slot, with a 16-entry base queue.
     - bench run workload, raster beats that span two batches (passes);
       reference model case model_span (passes)
   * - R6
     - A core reset in mid-traffic followed by the rest of an aborted batch
       leaves a tag that never matches a header, and the merge deadlocks.
     - high
     - Tags run in sequence per engine. On a mismatch the older of header and
       batch is dropped and counted, with a sticky error and an interrupt. The
       core reset is asserted with the distributor's and the raster's.
     - bench runs core_reset and tag_mismatch (passes); reference model
       cases model_drop_batch and model_drop_header (pass); protocol model
       check (passes)
   * - R7
     - With ``ahb_resetn`` through a two-stage synchronizer, the master's first
       write after reset is sampled while the slave is still in reset and is
       lost with an OKAY response.
     - high
     - ``ahb_resetn`` is used directly as the hclk domain's synchronous reset
       and is timed as an AHB input. Only ``core_rst_n`` is synchronized.
     - bench run ahb_reset, write and read-back in the first cycle after the
       reset (passes)
   * - R8
     - A clock-gated register with synchronous reset is not clocked during an
       AHB reset and keeps its old value. The core also keeps values that the
       register file no longer shows.
     - high
     - Every clock gate's enable includes its domain's reset. After an AHB
       reset the register file sends its reset values to the core once.
     - bench run ahb_reset, every register and the core's copy checked (passes)
   * - R9
     - 124 of the 130 mW is drawn over the engine row at about 2.8 W/mm2. The
       top's share of 1.5% is exceeded (about 2.2% with bumps 50 um apart),
       while the partitions use about 0.2% of their 0.5%.
     - medium
     - The 2% limit is split as 0.4% in each partition and 1.6% at the top,
       with bumps at most 40 um apart over the engines.
     - signoff ir at each level with the bumps as power.sources (not run yet)
   * - R10
     - Raster bits beyond the merge's span add about 240 wires to the mid
       channel, which then carries about 365 at its busiest cut.
     - medium
     - The order, alignment and raster group is placed at the middle of the
       south edge, under the merge.
     - top cut counts from the placed pins: south 337 of about 488, mid 320
       of about 490 (global route not run yet)
   * - R11
     - With 36 descriptors per engine, 144 batches can be in flight, but the
       order queue holds 128 headers.
     - medium
     - Two headers are packed into each word (256 headers), and ``ord_ready``
       is registered from the free space.
     - bench run order_fill (passes); regression synthesis at
       DESCRIPTORS 24 and 36 (run S1), bench at 24 (passes)

2. Review of the engine and merge protocol
==========================================

The run protocol between the engines and the merge was later changed, and
the changed plan was reviewed in the same way. Each case below is a fix that
the design now carries, as specified in the Partington-SBT interface,
sections 4.3 and 7.

The cases of this second review are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Short closed batches cannot sustain four IDs a cycle when each request
       waits for the previous batch's first response. Batches of 16 in two
       runs give about 2.3 IDs a cycle.
     - high
     - The engine sends a closed-batch notice (tag, run count) to the merge,
       so requests for successive batches are issued without waiting.
     - bench run short_batches (passes); protocol model check of buffer
       ownership (passes)
   * - S2
     - The run request has no size, so a batch of 400 runs overruns the
       prefetch buffers, or surplus requests fetch runs of another batch.
     - high
     - A request carries a tag and a grant of at most 32 runs, and it ends
       with the grant or with the last-run flag.
     - bench run long_grant (passes); protocol model check of buffer
       space and run order (passes)
   * - S3
     - Captured IDs can wait in an open run for up to 16 beats. That breaks
       the 20-cycle latency and hangs when capture waits for the raster.
     - high
     - The open run is closed once the merge is waiting for it and every
       earlier run of the batch has been sent.
     - bench run latency (passes); protocol model check with the
       distributor stopped (passes)
   * - S4
     - An AHB reset during a configuration transfer can change the held set
       while the core samples it, so a LIMIT change from 31 to 32 can be read
       as 0 or 63.
     - high
     - The held data is kept out of the AHB reset and loaded only while
       request and acknowledge are both low. The old handshake finishes before
       the reset values are sent.
     - bench run ahb_reset for the outcome (passes); crossings check of
       sign-off for the structure (not run yet). Metastability itself is not
       simulated.

3. Faults found after the freeze
================================

The following faults were found by reading the RTL against the interface
document after the RTL freeze. Each fix is an RTL change after the freeze,
and each row names the check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A core reset opens the snapshot clock gate, as the fix of R8 asks of
       every gate, and clears the acknowledge while the hclk request is still
       high. A copy acknowledged before the reset can then be made while the
       snapshot registers reload, within the 1 ns bound of the crossing.
     - medium
     - The snapshot registers have no reset value, so their gate leaves the
       reset out, and a snapshot is taken only outside a core reset.
     - the interface document, section 4.4 (written argument); bench run
       core_reset and the four-state reset simulation (pass)
   * - F2
     - Every engine drives ``run_tag``, and the merge reads none of it, since
       each engine serves requests in order and reports a tag mismatch with
       ``run_drop`` and ``run_end``.
     - low
     - The port is removed from both partitions.
     - bench runs tag_mismatch and workload (pass)

4. Review of revision C
=======================

The plan of revision C (specification, section 10) was reviewed against the
requirements by a reader who had no part in it, with the released RTL and
the patch. The faults shown are listed in the following table. The cases
worked without a fault were the use of the narrowed read data cycle by
cycle, beats with an empty mask, stalled beats, core and AHB resets in
mid-traffic, scan shift and capture, the power arithmetic and the
equivalence of the gates with their enables.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The merge's read enables are built from ``fire`` and the lane to bank
       mapping, three to five gate levels after the ``lane_bank`` cone, and
       drive the enables of four gates at the far run buffers. Their setup is
       checked against the gates' clock, which arrives before the macro pins.
     - high
     - Kept, with the path measured: the gate enables meet setup at SS by
       13.5 ps or more in the router's timing, and the merge passes
       sign-off at +11.4 ps. An enable built from registers alone would read
       on stalled beats too.
     - ``runs/revc_paths.rst`` section 3; merge sign-off of run G4
   * - C2
     - Every register file input sees its clock later by the gate's delay,
       so hold at the macro pins at FF falls by about 15 to 25 ps, with no
       budget in the plan.
     - medium
     - The gate and its driver are sized to the pin's revision B arrival
       from RVT, LVT and SLVT gates up to the double-drive ICGx8DC, which
       leaves the pins 1 to 20 ps late at SS (21 to 40 ps with RVT and LVT
       gates up to x5 in run G2), and hold is repaired with buffers. The
       engine's repair margin at FF is 6 ps, after run G1 missed by 2.3 ps
       at 0 ps.
     - engine and merge sign-off of run G4; hold buffers 2.6% and 2.1% of
       cell area
   * - C3
     - The duties of section 10.3 disagree: engine writes give 0.40 runs a
       cycle across 16 banks, and run buffer writes 0.59.
     - low
     - The duties are stated as those of the power check's workload, in
       which an engine's power is its first instance's. The measured power
       is within 0.1 mW of the expected figure at both partitions.
     - power check of runs G2 and G4
   * - C4
     - The testbench and the equivalence with the patched RTL do not show
       that the narrowed reads serve every lane for patterns that the
       testbench never makes.
     - low
     - A k-induction proof on the patched pointer: each bank is read exactly
       when a lane of the next cycle takes it. A lane left out and an
       enable read on every valid beat each fail it.
     - ``make read-enable-proof`` and ``make read-enable-proof-cases``
   * - C5
     - Section 4 gives every clock gate a reset term, which the register file
       gates lack, and a sentence of section 10.3 was garbled.
     - low
     - Both corrected.
     - the specification, sections 4 and 10.3

5. Faults found in release 1.1
==============================

The following faults were found in release 1.1 (commit e2cbc94) by inputs
written from the interface document and by reading the constraints against
the sign-off configurations. The second row was found by a reader who had
no part in the first fix of the first row after it. Each fix is a change
after the freeze, laid out in a new run from RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Closed batches of 5 to 33 primitives in runs of one, round robin over
       the engines, reach the raster at n / ceil(n / 4) IDs a cycle (2.500
       for n = 5), since a beat carries the runs of one request and the
       merge writes one engine's beat a cycle.
     - high
     - Run ``s`` goes to buffer ``s`` mod 4 and a beat wraps across the row
       end, and two engines' beats share a cycle when they fill the four
       buffers (specification, section 3.2).
     - bench run short_batches, which fails below 3.95 IDs a cycle and
       gives 4.000 for every size
   * - D2
     - The first fix of D1 cut every beat at a row end, so two consecutive
       batches from one engine left the rest of a row empty: a single
       engine's stream of batches of seven runs of one fell from 3.50 to
       about 3.2 IDs a cycle, and its landing register raised the first-ID
       latency from 14 to 15 cycles.
     - medium
     - Beats wrap freely, and the landing register is gone.
     - first_id_latency of bench run latency (14), and since release 1.3
       the single-engine rate of bench run short_batches (case F1)
   * - D3
     - A header older than the batch that its engine delivered last waits
       at the head of the order queue for a batch that never comes, and
       every later header waits behind it until a core reset.
     - high
     - The prefetcher drops a header not newer than the last tag started on
       its engine in the cycle it reaches the head (interface, section 3.4).
     - bench run tag_mismatch, four cases, three of which hang on release
       1.1's RTL
   * - D4
     - The path from ``core_rst_n`` through the test_mode bypass to the
       reset pipeline registers, which scan capture uses, is timed in no
       mode: func holds test_mode at 0, and shift checks no functional flop
       input.
     - medium
     - A capture mode at the top (constraints document, section 1), and a
       repair of the routed top in it.
     - top sign-off slack check in capture at SS and FF
   * - D5
     - The documents and the sign-off reasons call the core reset's
       assertion asynchronous, while the block samples it as data.
     - low
     - The reasons state the four rising core_clk edges that the pin must
       stay low.
     - the interface document, sections 2.1 and 5


6. Faults found in release 1.2
==============================

The following fault was found in release 1.2 (commit cabb39a) by inputs
written from the interface document. Its fix is a change after the
freeze, laid out in a new run from RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A closed batch that follows a batch of the same engine takes a
       landing cycle of its own, since an engine's beat carries the runs of
       one request and only beats of two engines share a cycle. Closed
       batches of 5, 7 and 9 primitives in runs of one, two at a time per
       engine, reach the raster at 3.350, 3.543 and 3.652 IDs a cycle, and
       one engine's backlog of batches of five drains at 3.520.
     - high
     - A request to the engine of the last booked beat joins that beat, and
       the engine fills it with the request's first runs (interface,
       section 7.2, and the specification, section 3.2).
     - bench run short_batches, two at a time and one engine alone, 4.000
       IDs a cycle for every size, failing below 3.95 on release 1.2's RTL

7. Faults found in release 1.3
==============================

The following fault was found in release 1.3 (commit a97a5c1) by inputs
written from the interface document, with streams long enough to spend the
runs that the prefetch buffers gather while the raster is held. Its fix is
a change after the freeze, laid out in a new run from RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A closed batch of more than 32 runs is granted in pieces that end
       in a full beat. Where the last piece is one to three runs, its
       request is a single beat, which the engine's next batch cannot join,
       so that beat lands alone. Batches of 33, 34 and 65 primitives in
       runs of one, two or three at a time per engine, reach the raster at
       3.807 to 3.939 IDs a cycle over the second half of a stream of
       60,000 IDs.
     - high
     - The grant before such a rest is four runs shorter, so the rest takes
       two beats and the next batch joins the last (specification, section
       3.2).
     - bench run split_batches, 4.000 IDs a cycle in all six streams,
       failing below 3.95 on release 1.3's RTL
