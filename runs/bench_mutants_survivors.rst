.. ===========================================================================
.. bench_mutants_survivors.rst : runs B2 and B3, answers to survivors
.. ===========================================================================

=============================================
Run B2: tests for the surviving mutants
=============================================

The mutant run after B1 left four survivors. Two of them were answered with
new checks in the testbench (commit 086730f), and the run then caught 28 of
30 mutants and all 20 control mutants.

========  ================================================  ==========================================
Survivor  Mutant                                            Answer
========  ================================================  ==========================================
0         Engine fold: ``through[2]`` stuck at 1, an extra  Caught by long_grant, which now counts RUNS
          run boundary at the length limit                  exactly behind full prefetch buffers
7         Engine 0, descriptor entry 6: the tag register's  Not observable: the register is always
          clock gate does not open in reset                 written before it is read
11        Register file: one bit of the last error sample   Caught by core_reset, which releases the
          has the wrong reset value                         reset at each clock phase with a drop
                                                            before the first snapshot
24        Configuration send: the last sample of the core   Not observable within the interface: the
          reset level inverted                              set is sent again while unchanged
========  ================================================  ==========================================

Survivor 24 lengthens a lone configuration write from at most 7 to at most
13 hclk cycles of ``STATUS.CONFIG_BUSY``. The interface allows 20, so no
check of the specification can tell it apart. Both remaining survivors are
listed as weaknesses in the testbench's cover, not as misses.

Open-batch check
================

The runs_of_one run now also streams one open batch of 2,048 primitives in
runs of one into engine 2, with the header paired with the first beat, a
full beat every cycle and a full alignment mask asked every cycle. Its
raster rate is taken from ID 256 to ID 1,792 of the batch and is cut at the
batch's last beat, so it counts only IDs delivered while the batch is still
being captured. The run prints it as ``open_batch_rate`` and fails below
3.95.

The following table gives the figure on the RTL before and after the run
reader and prefetcher were changed to stream open batches.

=========================  ==========  ==========
Figure                     Before      After
=========================  ==========  ==========
open_batch_rate            2.275       4.000
Open-batch window          545 cycles  384 cycles
IDs in the window          1,240       1,536
=========================  ==========  ==========

Before the change the window ended at the batch's last beat, 1,496 IDs into
the batch, because the run table had filled and held capture back.

The mutant draws were repeated on the changed RTL with the new check, and on
the earlier RTL with the earlier testbench, with the results in the
following table.

======  ================  ================  ==========================================
Level   Earlier RTL       Changed RTL       Survivors on the changed RTL
======  ================  ================  ==========================================
top     28/30, 20/20      28/30, 20/20      7 and 24, as above
engine  26/30, 15/20      26/30, 16/20      4, 11, 24 and 29; control 91, 95, 98, 102
merge   29/30, 18/20      29/30, 18/20      9; control 93 and 108
======  ================  ================  ==========================================

Every survivor on the changed RTL is a mutant that also survived on the
earlier RTL, drawn under a new number where the changed files moved the
draw (engine 23 is now 24, merge control 107 is now 108). The earlier
engine control survivor 99, in the run reader's written-run limit, is no
longer drawn. No new survivor needed a test or an answer.

Run B3: survivors after the response tag was removed
=====================================================

The mutant draws were repeated at every level on commit 5b64c86, which took
``run_tag`` off the engine and merge ports, with
``signoff run signoff/NAME.toml --only lock,design,bench,mutants -j 4``.
The draw did not move, and the results are listed in the following table.

======  ==========  ==========  =====================================
Level   All         Control     Survivors
======  ==========  ==========  =====================================
top     28/30       20/20       7 and 24
engine  26/30       16/20       4, 11, 24 and 29; control 91, 95, 98
                                and 102
merge   29/30       18/20       9; control 93 and 108
======  ==========  ==========  =====================================

The survivors are those of run B2. The report gives them as follows, at the
engine level for instance::

  note: survivor 11 (all): rtl/engine/sbt_engine_descriptors.sv:164: 'limit > LIMIT_W'(ENTRIES)' stuck at 0 ...
  note: survivor 98 (control): rtl/engine/sbt_engine_descriptors.sv:233: u_descriptors.notice_send stuck at 1 ...

The check proved none of them equivalent, so every one was answered by
hand. Each mutant was also written into a scratch copy
of the RTL, and the twelve runs were repeated with every top output
(raster beat, the three readies and the AHB outputs) recorded in every
cycle. Eleven of the thirteen survivors gave the same record as the unchanged
RTL in every run, which the following table marks as identical.

==============  ==============================================  ==========  ============================================
Survivor        Mutant                                          Outputs     Reason
==============  ==============================================  ==========  ============================================
top 7           Descriptor entry 6: the tag gate does not open  identical   The tag register has no reset. It is read
                in reset                                                    through the head register only while the
                                                                            head is valid, and the entry's allocation
                                                                            writes it first, with a bypass into the
                                                                            head register in the same cycle.
top 24          Configuration send: ``alive_previous``          timing      See below.
                inverted
engine 4        Fold: reset value of ``build_batch`` 4          identical   ``build_batch`` is read only beside
                instead of 0                                                ``build_valid``, and the stage that raises
                                                                            ``build_valid`` also writes it.
engine 11       Descriptors: the clamp of ``limit`` to          identical   The top clamps LIMIT to DESCRIPTORS before
                DESCRIPTORS is lost                                         ``cfg_limit``, so the engine's own clamp
                                                                            never sees a larger value.
engine 24       Run build: bit 16 of the batch run count        identical   The count leaves the engine only in the
                stuck at 0                                                  closed-batch notice. A batch of 65,536 runs
                                                                            or more cannot close before the merge has
                                                                            asked for it, because the run table holds
                                                                            512 runs, and the merge discards the notice
                                                                            of a batch that it has already asked for.
engine 29       Run build: reset value of bank 2's write        identical   ``write_enable`` is low in that cycle, and
                address 16 instead of 0                                     the address is loaded again in the next.
                                                                            Only an idle RAM pin changes.
engine 91       Admission: the fold stage's gate does not open  identical   Its four registers are read only beside
                in reset                                                    ``fold_valid``, which has its own reset, and
                                                                            every admitted beat writes them.
engine 95, 102  Descriptor entries 24 and 22: the finish gate   identical   Count and end are read only for a closed
                does not open in reset                                      entry, and the close of an entry comes with
                                                                            or after its finish write.
engine 98       Descriptors: notice tag and count loaded in     identical   Only the notice outputs change while
                every cycle                                                 ``run_done_valid`` is low, and the merge
                                                                            reads them only with it.
merge 9         Order queue: the word write enable stuck at 1   identical   The extra writes go to ``word_write``, a
                                                                            free word. ``ord_ready`` falls at 250
                                                                            headers and at most four more arrive, so
                                                                            at most 127 words are stored and that word
                                                                            is never one still to be read.
merge 93        Order queue: the empty bypass lost              timing      See below.
merge 108       Prefetcher: every engine's ``req_tag`` and      identical   Only request fields change while
                ``req_grant`` loaded on any issue                           ``req_valid`` is low, and the engine reads
                                                                            them only with it.
==============  ==============================================  ==========  ============================================

Two survivors change only the timing of outputs, within the bounds that
the interface states, so no check written from the documents can tell them
apart from the design.

Top 24 makes the hclk side send the unchanged configuration set again and
again while the core runs. A write that changes the set then waits for the
resend in flight, so ``STATUS.CONFIG_BUSY`` lasts up to 13 hclk cycles
instead of 7. The interface allows 20. The records differed in the
ahb_reset, core_reset and random_stalls runs, which are the runs that
write the configuration set while traffic flows.

Merge 93 sends a header that reaches an empty order queue through the
pending half word, two cycles later than the bypass. The first IDs of the
batch leave at the same cycle, because the engine's request waits for the
first run in any case (14 cycles in the latency run with and without the
mutant). The request also reaches the engine two cycles later, so the open
run behind the first one is flushed later, and the batch's second raster
beat comes two cycles later. The interface bounds only the first IDs and
the rate, so this stays a survivor. A bound on the IDs that follow the
first beat would be needed to test it.

Drop beat and the completed tag
===============================

The tag_mismatch run now also covers section 7.2 of the interface
document, which makes the engine forget its completed tag when it sends a
drop beat. On engine 1 and then on engine 3, batch A is delivered, a header
older than A follows (one tag older, and then 128 tags older than the next
batch B), then a repeated header for A, then B, with batches of the other
engines between them. B stays open for 40 or more beats, so the merge has
no notice for it and must ask the engine. The stale header gets a drop
beat, so the engine forgets A, and the repeated header then gets a second
drop beat instead of the empty beat for A. Both headers are dropped and B
is delivered whole. The run checks every ID and reads HEADER_DROPS.

An empty beat would also drop the repeated header, so the top's outputs do
not show which beat the engine sent. The project's own bench runs
therefore bind a check into every engine that follows its requests and end
beats in order and fails on an empty beat whose request tag is not the
completed tag. With the forget at a drop beat taken out of the run reader
in a scratch copy, all twelve runs still passed on the top's outputs, and
the check failed tag_mismatch::

  %Error: sbt_tb_response_check.sv:45: Assertion failed in sbt_tb.dut.u_engine1.u_response_check:
    ... answered tag 14 with an empty beat, but its completed tag is forgotten, last 14

Capture FIFO room
=================

Section 6.1 of the interface document gives the engine five cycles of
beats after it lowers ``cap_ready``. With the threshold of five beats, the
capture FIFO then holds at most 10 of its 12 entries. A second bound check
counts each FIFO's pushes and pops and fails above 10. The bound is
reached in six runs (workload, runs_of_one, stalled_raster, core_reset,
ahb_reset and order_fill) and never passed. With the bound set to 9 in a
scratch copy, those six runs failed::

  %Error: sbt_tb_capture_check.sv:38: Assertion failed in sbt_tb.dut.u_engine0.u_capture_fifo.u_room_check:
    capture FIFO ... holds 10 of 12 beats, at most 9 expected

The sign-off bench must not reach inside the design, since it also runs on
netlists, so both bound checks are compiled only by the project's own
bench targets, in both simulators. They count for neither the sign-off mutants nor its
coverage. The four-state runs had not been judged on their exit status,
and an ``$error`` there printed a line that the judge did not read, so a
failing check passed. The judge now also fails a run that exits non-zero
or prints such a line.

Run after the changes
=====================

The same command was run at every level on the changed testbench, with the
results in the following table. The draws and survivors did not change,
and the twelve runs of the top took 3.04 s of simulation against 2.84 s
before.

======  ==========  ==========  ==========================
Level   All         Control     Survivors
======  ==========  ==========  ==========================
top     28/30       20/20       7 and 24
engine  26/30       16/20       4, 11, 24, 29, 91, 95, 98,
                                102
merge   29/30       18/20       9, 93 and 108
======  ==========  ==========  ==========================

Every run passed in both simulators through ``make bench`` and its
four-state counterpart, with capture_rate, raster_rate and open_batch_rate
at 4.000 and first_id_latency at 14.

Survivors after the buffer position change
==========================================

The mutant draws after the register file clock gates (commit f46e106), the
drop of stale headers (commit 0636af5) and the buffer positions of the
wrapping beats (commit 0fc921d) left five survivors in the merge and one in
the engine that the record above does not answer. Engine survivors 4, 11,
24, 91 and 98 and top survivors 7 and 24 are those of run B3. Engine
control survivors 95 and 103 are the finish gates of descriptor entries 24
and 22, drawn in run B3 as 95 and 102. None of the files of these survivors
has changed since run B3. The report gives the new survivors as follows,
for instance::

  survivor 3 (all): rtl/merge/sbt_merge_landing.sv:100: bit 1 of a constant inverted in '2'(b) == write_end', ...
  survivor 27 (all): rtl/engine/sbt_engine_run_reader.sv:326: u_capture_fifo.g_entry[0].u_gate.rst_n stuck at 1 ...

Each new survivor was written into a scratch copy of the RTL and run
through ``make bench``, and so were engine 95 and 103 and top 7 and 24.
Those that no check of the top's outputs caught were run again with every
top output recorded in every cycle of the twelve runs, in both simulators,
and compared with the unchanged RTL. The results are listed in the
following table.

==============  ==============================================  ==========  ============================================
Survivor        Mutant                                          Outputs     Answer
==============  ==============================================  ==========  ============================================
merge 2         Prefetcher: bit 3 of ``untimed[e]`` stuck at 0  changed     Caught by stalled_raster, see below
                in the check of untimed requests
merge 3         Landing: an engine 2 beat of four runs marks    changed     Caught by short_batches, see below
                its last run at position 0 in place of 2
merge 9         Order queue: the macro's ``wen_in`` stuck at 1  identical   Outside scan shift the macro's write clock
                                                                            runs only in cycles in which its gate's
                                                                            enable, ``write_enable``, is high, and
                                                                            ``wen_in`` is read only then.
merge 12        Expander: bank 1 read for every beat that       idle data   Extra reads only. The raster data differed
                fires                                                       only while ``ras_valid`` was low, after
                                                                            core resets. The project's read check
                                                                            fails 11 of the 12 runs.
merge 95        Order queue: ``words == 8'd0`` inverted in the  timing      See below.
                bypass
engine 27       Run reader: ``data_slots`` loses its reset      identical   In reset it takes ``read_slots``, which
                                                                            is cleared in the first reset cycle. It
                                                                            reaches only ``run_slots``, which the
                                                                            merge reads only beside ``run_valid``.
engine 95, 103  Descriptor entries 24 and 22: the finish gate   identical   As engine 95 and 102 of run B3.
                does not open in reset
top 7           Engine 0, descriptor entry 6: the tag gate      identical   As in run B3.
                does not open in reset
top 24          Configuration send: ``alive_previous``          timing      As in run B3. The records differed in
                inverted                                                    random_stalls, core_reset and ahb_reset,
                                                                            and in the four-state simulator in
                                                                            random_stalls and ahb_reset.
==============  ==============================================  ==========  ============================================

Merge 2 reads eight untimed requests on one engine as none. The prefetcher
then books the engine's next request as timed behind untimed ones. Its
count of untimed runs assumes that timed requests come first, so from there
the count goes wrong. In the earlier stalled_raster run the mutant made 42
such requests to engine 0, but for batches of eight runs, which leave the
buffer position where it was, so the outputs did not change. The run now
also sends 40 batches of nine runs of one, all but one to engine 0 and that
one to engine 1, and holds capture back until the first eight headers have
gone in. Engine 0's untimed requests then fill its request queue, and
engine 1's batch must wait until they have all ended. With the mutant the
IDs of engine 0's batch with tag 172 came out wrong::

  BENCH FAIL cycle 1305: raster beat 447 lane 0 (stream ID 1784, engine 0 tag 172): draw e3d5 inst 1f9f prim fdd57df1, expected 43d5 1e16 b9d45deb

The sign-off command draws the mutant in one engine's term of the check,
and its run on the testbench above (run H5) still listed merge 2 as a
survivor. The run now repeats the 40 batches for each engine in turn, the
lone batch going to the next engine. With the mutant in each engine's term
alone, the run failed for every engine, for engine 3 with::

  BENCH FAIL cycle 1866: raster beat 717 lane 0 (stream ID 2864, engine 3 tag 73): draw ffff inst cf6f prim fdf7f804, expected e9e7 4f0b fd63f6dc

Merge 3 drops the last-run flag of an engine 2 beat of four runs that holds
a batch's last run and ends at position 2, and adds one at position 2 to
such a beat that ends at position 0. These flags free the base queue
entries, one for each of the 16 batches that the prefetch buffers hold, so
each lost flag keeps an entry taken. The earlier runs had such beats in
both ways (19 ending at position 2 and 22 at position 0 in tag_mismatch)
and never ran out of entries. The short_batches run now ends with four
rounds of 80 batches of four runs of one, round robin over the engines,
each round behind a batch of one run that moves the end position on by one.
Every engine then ends 20 batches at each position. With the mutant the
prefetcher ran out of base queue entries and the run stopped::

  BENCH FAIL cycle 17199: traffic did not drain in 3000 cycles: beats left 22 22 22 25, headers 9, IDs 1044, ...

Both new checks use the top's ports only. Each fails its mutant in both
simulators, also with the testbench files alone as the sign-off bench
compiles them (checked in the two-state simulator), and both mutants had
passed all twelve runs of the earlier testbench.

Merge 95 lets the bypass act only while words are stored. A stored word
with an empty output queue and no read pending does not arise, because a
word is stored only while the pending half cannot go to the output queue,
and a read starts as soon as the output queue has room for two headers. A
scratch check of that case, in every cycle of the twelve runs in the
two-state simulator, never fired. The mutant therefore only loses the empty
bypass, like merge 93 of run B3. In the latency run first_id_latency stayed
at 14, and the later IDs of a batch came two cycles later. A scratch count
over every ID of the run's twelve latency batches, from its beat at the
pins less two cycles as first_id_latency counts, gave at most 15 cycles on
the RTL and 17 with the mutant, within the 20 cycles of section 3.5 of the
interface document, so it stays a survivor.

The following table gives the bench before and after the two checks, the
cycles as the sum of the cycle counts that the runs print.

==============================  ==========  ==========
Figure                          Before      After
==============================  ==========  ==========
Core cycles of the twelve runs  69,087      70,198
capture_rate                    4.000       4.000
raster_rate                     4.000       4.000
open_batch_rate                 4.000       4.000
first_id_latency                14          14
==============================  ==========  ==========

Every run passed in both simulators through ``make bench`` and its
four-state counterpart. The sign-off command's mutant check on the changed
testbench (run H6) caught 26, 28 and 28 of 30 mutants at the engine, the
merge and the top, with the survivors of the following table.

======  ==========  ==========  ================================
Level   All         Control     Survivors
======  ==========  ==========  ================================
top     28/30       20/20       7 and 24
engine  26/30       16/20       4, 11, 24, 27, 91, 95, 98, 103
merge   28/30       19/20       9, 12 and 95
======  ==========  ==========  ================================
