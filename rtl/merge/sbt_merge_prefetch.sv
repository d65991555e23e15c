// ============================================================================
// sbt_merge_prefetch.sv : header walk, tag check and run requests
// ============================================================================
module sbt_merge_prefetch
  import sbt_pkg::*;
(
  input  logic                            core_clk,
  input  logic                            rst_n,

  input  logic                            header_valid,
  input  logic [1:0]                      header_engine,
  input  logic [TAG_W-1:0]                header_tag,
  output logic                            header_pop,

  input  logic [ENGINES-1:0]              notice_valid,
  input  logic [ENGINES*TAG_W-1:0]        notice_tag,
  input  logic [ENGINES*RUN_COUNT_W-1:0]  notice_count,
  output logic [ENGINES-1:0]              notice_pop,

  input  logic [ENGINES-1:0]              beat_valid,
  input  logic [ENGINES*3-1:0]            beat_count,
  input  logic [ENGINES-1:0]              beat_last,
  input  logic [ENGINES-1:0]              beat_end,
  input  logic [ENGINES-1:0]              beat_drop,

  input  logic [2:0]                      runs_freed,
  input  logic [2:0]                      batches_freed,

  output logic [ENGINES-1:0]              req_valid,
  output logic [ENGINES*TAG_W-1:0]        req_tag,
  output logic [ENGINES*GRANT_W-1:0]      req_grant,
  output logic [ENGINES*2-1:0]            req_phase,
  output logic [ENGINES-1:0]              req_follow,
  output logic [ENGINES*2-1:0]            req_room,
  output logic [ENGINES-1:0]              req_join,
  output logic                            sts_header_drop
);

  // Cycles from the request decision to the first beat in the run input
  // register: the request register, then the engine's fixed response time.
  localparam int LANDING_DELAY = ENGINE_RESPONSE_CYCLES + 1;
  localparam int SPACE_W       = 9;
  localparam int SLOT_W        = 6;
  localparam int BOOK_W        = 7;
  localparam int REQUEST_W     = $clog2(MAX_REQUESTS + 2);
  localparam int POINTER_W     = $clog2(MAX_REQUESTS);

  // Requests of one open batch kept outstanding. Two cover the request loop
  // for runs of one, and every grant more holds buffer space that the next
  // batches could prefetch into.
  localparam int OPEN_REQUESTS = 2;
  localparam int OPEN_W        = $clog2(OPEN_REQUESTS + 1);

  function automatic logic newer(input logic [TAG_W-1:0] a, input logic [TAG_W-1:0] b);
    logic [TAG_W-1:0] difference;
    difference = a - b;
    newer = (difference != '0) && !difference[TAG_W-1];
  endfunction

  // ==========================================================================
  // Tag check (stage A)
  // ==========================================================================

  logic [TAG_W-1:0]   delivered_tag [ENGINES];
  logic [ENGINES-1:0] delivered_valid;
  logic [ENGINES-1:0] stale;
  logic [ENGINES-1:0] skipped;

  // A notice for a batch that was already requested open, or dropped by its
  // engine behind a later header, carries no news. It is popped on its own.
  for (genvar e = 0; e < ENGINES; e++) begin : g_stale
    assign stale[e] = notice_valid[e] && delivered_valid[e]
                      && !newer(notice_tag[e*TAG_W +: TAG_W], delivered_tag[e]);
  end

  logic                   head_notice_valid;
  logic [TAG_W-1:0]       head_notice_tag;
  logic [RUN_COUNT_W-1:0] head_notice_count;
  logic [TAG_W-1:0]       tag_difference;
  logic                   notice_equal;
  logic                   notice_older;
  logic                   notice_newer;

  // Notice fields by engine, so the head is chosen by an array index
  logic [TAG_W-1:0]       notice_tag_of   [ENGINES];
  logic [RUN_COUNT_W-1:0] notice_count_of [ENGINES];

  for (genvar e = 0; e < ENGINES; e++) begin : g_notice_fields
    assign notice_tag_of[e]   = notice_tag[e*TAG_W +: TAG_W];
    assign notice_count_of[e] = notice_count[e*RUN_COUNT_W +: RUN_COUNT_W];
  end

  assign head_notice_valid = notice_valid[header_engine];
  assign head_notice_tag   = notice_tag_of[header_engine];
  assign head_notice_count = notice_count_of[header_engine];
  assign tag_difference    = header_tag - head_notice_tag;
  assign notice_equal      = head_notice_valid && (tag_difference == '0);
  assign notice_older      = head_notice_valid && (tag_difference != '0) && !tag_difference[TAG_W-1];
  assign notice_newer      = head_notice_valid && tag_difference[TAG_W-1];

  logic batch_accept;
  logic beat_header_drop;
  logic check_go;
  logic start_batch;
  logic drop_header;
  logic skip_notice;
  logic header_stale;

  // A header that is not newer than the last one started on its engine can
  // never meet a batch, since the engine has passed its tag. It is dropped
  // here, because a request for it would wait for the engine's next batch
  // and hold up every later header.
  assign header_stale = delivered_valid[header_engine] && !newer(header_tag, delivered_tag[header_engine]);

  assign check_go    = header_valid && !stale[header_engine];
  assign start_batch = check_go && batch_accept && (!head_notice_valid && !header_stale || notice_equal);
  assign skip_notice = check_go && notice_older;
  assign drop_header = check_go && (notice_newer || header_stale) && !beat_header_drop;
  assign header_pop  = start_batch || drop_header;

  for (genvar e = 0; e < ENGINES; e++) begin : g_notice_pop
    assign notice_pop[e] = stale[e]
                           || ((start_batch && notice_equal || skip_notice) && header_engine == 2'(e));
  end

  // A skipped notice leaves a batch that the engine drops before it serves
  // the next batch started on it, so that batch's timing is unknown.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      delivered_valid <= '0;
      skipped         <= '0;
    end else begin
      if (start_batch) begin
        delivered_valid[header_engine] <= 1'b1;
        skipped[header_engine]         <= 1'b0;
      end
      if (skip_notice) begin
        skipped[header_engine] <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (start_batch) begin
      delivered_tag[header_engine] <= header_tag;
    end
  end

  // ==========================================================================
  // Batch register (stage B)
  // ==========================================================================

  logic                   batch_active;
  logic [1:0]             batch_engine;
  logic [TAG_W-1:0]       batch_tag;
  logic                   batch_open;
  logic                   batch_timed;
  logic                   batch_first;
  logic                   batch_probe;
  logic [REQUEST_W-1:0]   batch_older;
  logic [OPEN_W-1:0]      batch_grants;
  logic [RUN_COUNT_W-1:0] batch_remaining;
  logic [SLOT_W-1:0]      batch_want;
  logic                   batch_small;
  logic [4:1]             batch_under;
  logic [4:1]             batch_short;
  logic                   batch_settled;

  // Outstanding requests per engine, and how many of them have unknown timing
  logic [REQUEST_W-1:0]   outstanding [ENGINES];
  logic [REQUEST_W-1:0]   untimed     [ENGINES];
  logic [BOOK_W-1:0]      reserved;
  logic [1:0]             last_engine;
  logic                   last_shared;
  logic                   last_first;
  logic                   last_multi;
  logic [2:0]             last_tail;
  logic [1:0]             book_phase;
  logic [SPACE_W-1:0]     space;
  logic [SPACE_W-1:0]     space_kept;
  logic [SPACE_W-1:0]     space_granted;
  logic [SLOT_W-1:0]      space_returned;
  logic [2:0]             bases_returned;
  logic [4:0]             base_space;

  function automatic logic [SLOT_W-1:0] grant_for(input logic [RUN_COUNT_W-1:0] runs);
    grant_for = (runs > RUN_COUNT_W'(MAX_GRANT)) ? SLOT_W'(MAX_GRANT) : SLOT_W'(runs);
  endfunction

  // A closed batch of at most MAX_GRANT runs is granted whole, and bit k
  // of under is set when it has fewer than k runs
  function automatic logic small_for(input logic [RUN_COUNT_W-1:0] runs);
    small_for = runs <= RUN_COUNT_W'(MAX_GRANT);
  endfunction

  function automatic logic [4:1] under_for(input logic [RUN_COUNT_W-1:0] runs);
    for (int k = 1; k <= 4; k++) begin
      under_for[k] = runs < RUN_COUNT_W'(k);
    end
  endfunction

  // Bit k is set when a grant of MAX_GRANT - 4 + k runs would leave one to
  // three runs of a batch too long to be granted whole
  function automatic logic [4:1] short_for(input logic [RUN_COUNT_W-1:0] runs);
    for (int k = 1; k <= 4; k++) begin
      short_for[k] = runs > RUN_COUNT_W'(MAX_GRANT - 4 + k) && runs < RUN_COUNT_W'(MAX_GRANT + k);
    end
  endfunction

  // A request stops counting in the cycle its end beat is in the run input
  // register, one cycle before the counters show it.
  logic [REQUEST_W-1:0]   current [ENGINES];

  for (genvar e = 0; e < ENGINES; e++) begin : g_current
    assign current[e] = outstanding[e] - REQUEST_W'(beat_end[e]);
  end

  // Issue conditions
  logic                   engine_free;
  logic                   unsettled;
  logic                   follow;
  logic                   timed;
  logic                   others_idle;
  logic                   share_fits;
  logic                   share;
  logic                   join_request;
  logic [2:0]             share_room;
  logic [2:0]             room;
  logic                   slot_free;
  logic                   issue;
  logic                   batch_done;
  logic [RUN_COUNT_W-1:0] left_after;

  // The buffer position of the next run is known while every outstanding
  // request is timed. A request behind an untimed one on the same engine
  // follows the engine's own position.
  always_comb begin
    others_idle = 1'b1;
    unsettled   = 1'b0;
    for (int e = 0; e < ENGINES; e++) begin
      unsettled = unsettled || (untimed[e] != '0);
      if (2'(e) != batch_engine) begin
        others_idle = others_idle && (current[e] == '0);
      end
    end
  end

  assign engine_free = current[batch_engine] != REQUEST_W'(MAX_REQUESTS);
  assign follow      = untimed[batch_engine] != '0;
  assign timed       = batch_timed && !unsettled;

  // A timed request lands after every beat already booked, either because
  // those end in time or because they belong to the same engine, which
  // serves its requests in order. Its first beat can also share the cycle
  // of the last booked beat and fill the buffers' four positions, when that
  // beat holds fewer than four runs, is alone in its cycle and starts no
  // batch, and the new request has the runs to fill the room. Another
  // engine's beat shares the cycle. On the same engine the new request
  // joins that beat, which must not be its request's first, and must have
  // runs beyond the room, so that the joined beat ends one request only.
  // A request that can join waits for the cycle in which it lands with
  // that beat. Any other request needs the landing alone.
  assign share_room = 3'd4 - last_tail;
  assign share_fits = (last_tail != 3'd4) && !last_shared && !last_first
                      && ((last_engine != batch_engine) ? !(batch_small && batch_under[share_room])
                                                        : last_multi && !(batch_small && batch_under[share_room + 3'd1]));
  assign share      = (reserved == BOOK_W'(LANDING_DELAY + 1)) && share_fits;
  assign join_request = share && (last_engine == batch_engine);
  assign room       = (timed && share) ? share_room : 3'd4;
  assign slot_free  = timed ? (reserved <= BOOK_W'(LANDING_DELAY) || share
                               || (last_engine == batch_engine && !share_fits))
                            : others_idle && (follow || !unsettled);

  assign space_kept    = space + SPACE_W'(space_returned);

  assign issue = batch_active && batch_settled && !batch_probe && engine_free && slot_free
                 && (!batch_open || batch_grants != OPEN_W'(OPEN_REQUESTS))
                 && (space >= SPACE_W'(batch_want))
                 && (!batch_first || base_space != 5'd0);

  // A closed batch's grant that leaves part of the batch ends with a full
  // beat (MAX_GRANT - 4 runs and the first beat's room), so the same
  // engine's next grant wastes no buffer position. Where that would leave
  // one to three runs, the grant is four runs shorter. The rest then takes
  // two beats, and the same engine's next batch can join the last one,
  // which a request of one beat does not allow. Only timed requests are
  // booked, and they are all for closed batches.
  logic [SLOT_W-1:0] closed_want;
  logic [SLOT_W-1:0] want;
  logic [SLOT_W-1:0] beyond;
  logic [5:0]        beats;
  logic [2:0]        tail;
  logic              short_rest;

  assign short_rest  = (timed && share) ? batch_short[share_room] : batch_short[4];
  assign closed_want = batch_small ? batch_want
                       : SLOT_W'(MAX_GRANT - 4) + SLOT_W'(room) - (short_rest ? SLOT_W'(4) : SLOT_W'(0));
  assign want        = batch_open ? batch_want : closed_want;
  assign left_after  = batch_remaining - RUN_COUNT_W'(closed_want);
  assign batch_done  = issue && !batch_open && batch_small;

  // Beats of the grant, and runs in its last one
  assign beyond = closed_want - SLOT_W'(room);
  assign beats  = (closed_want <= SLOT_W'(room)) ? 6'd1 : 6'd1 + 6'((beyond + SLOT_W'(3)) >> 2);
  assign tail   = (closed_want <= SLOT_W'(room)) ? closed_want[2:0] : 3'({1'b0, 2'(beyond - SLOT_W'(1))} + 3'd1);

  assign space_granted = space_kept - SPACE_W'(want);

  // Beats of an open batch follow the end beats still due from earlier
  // requests to its engine
  logic own_beat;
  logic own_end;
  logic probe_empty;
  logic batch_stop;

  assign own_beat    = batch_active && batch_open && beat_valid[batch_engine] && (batch_older == '0);
  assign own_end     = own_beat && beat_end[batch_engine];
  assign batch_stop  = own_end && (beat_last[batch_engine] || beat_drop[batch_engine] || batch_probe);

  // No beat carries a whole grant, so a first beat that ends its request
  // without the batch's last run is empty. Its header has no batch.
  assign probe_empty = own_end && batch_probe && !beat_last[batch_engine] && !beat_drop[batch_engine];

  assign batch_accept = !batch_active || batch_done || batch_stop;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      batch_active <= 1'b0;
      batch_probe  <= 1'b0;
      batch_grants <= '0;
    end else if (start_batch) begin
      batch_active <= 1'b1;
      batch_probe  <= 1'b0;
      batch_grants <= '0;
    end else if (batch_done || batch_stop) begin
      batch_active <= 1'b0;
      batch_probe  <= 1'b0;
      batch_grants <= '0;
    end else begin
      // Further grants wait for the first beat, so that a header without
      // a batch costs one drop beat
      if (issue && batch_open && batch_first) begin
        batch_probe <= 1'b1;
      end else if (own_beat) begin
        batch_probe <= 1'b0;
      end
      batch_grants <= batch_grants + OPEN_W'(issue && batch_open) - OPEN_W'(own_end);
    end
  end

  // After a grant that leaves part of a closed batch, the next grant's size
  // is found from the registered remainder in the following cycle. The long
  // batch's later grants are booked behind seven or eight beats, so the
  // wait costs no landing cycle.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      batch_settled <= 1'b1;
    end else begin
      batch_settled <= start_batch || !(issue && !batch_open);
    end
  end

  always_ff @(posedge core_clk) begin
    if (start_batch) begin
      batch_engine    <= header_engine;
      batch_tag       <= header_tag;
      batch_open      <= !head_notice_valid;
      batch_timed     <= notice_equal && !skipped[header_engine];
      batch_first     <= 1'b1;
      batch_remaining <= head_notice_count;
      batch_want      <= head_notice_valid ? grant_for(head_notice_count) : SLOT_W'(MAX_GRANT);
      batch_small     <= small_for(head_notice_count);
      batch_under     <= under_for(head_notice_count);
      batch_short     <= short_for(head_notice_count);
    end else begin
      if (issue) begin
        batch_first <= 1'b0;
      end
      if (issue && !batch_open) begin
        batch_remaining <= left_after;
      end else if (!batch_open) begin
        batch_want  <= grant_for(batch_remaining);
        batch_small <= small_for(batch_remaining);
        batch_under <= under_for(batch_remaining);
        batch_short <= short_for(batch_remaining);
      end
    end
  end

  // Requests to the new batch's engine still outstanding when it starts,
  // counting one issued in the same cycle
  always_ff @(posedge core_clk) begin
    if (start_batch) begin
      batch_older <= current[header_engine] + REQUEST_W'(issue && batch_engine == header_engine);
    end else if (beat_end[batch_engine] && batch_older != '0) begin
      batch_older <= batch_older - REQUEST_W'(1);
    end
  end

  // ==========================================================================
  // Request registers
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      req_valid <= '0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        req_valid[e] <= issue && (batch_engine == 2'(e));
      end
    end
  end

  // Constant slice offsets. A part-select at a variable offset came back from
  // the mutation front end as an 8-bit mask shift, which the simulator then
  // evaluated at the wrong width.
  always_ff @(posedge core_clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (issue && batch_engine == 2'(e)) begin
        req_join[e]                     <= timed && join_request;
        req_tag[e*TAG_W +: TAG_W]       <= batch_tag;
        req_grant[e*GRANT_W +: GRANT_W] <= GRANT_W'(want);
        req_phase[e*2 +: 2]             <= book_phase;
        req_follow[e]                   <= follow;
        req_room[e*2 +: 2]              <= 2'(room - 3'd1);
      end
    end
  end

  // ==========================================================================
  // Outstanding requests
  // ==========================================================================

  // Grants of each engine's outstanding requests, oldest first
  logic [SLOT_W-1:0]    grant_queue [ENGINES][MAX_REQUESTS];
  logic [POINTER_W-1:0] grant_read  [ENGINES];
  logic [POINTER_W-1:0] grant_write [ENGINES];

  // Beats of untimed requests have the landing alone, so at most one engine
  // sends one in a cycle. Only they can leave part of a grant unused.
  logic [ENGINES-1:0] untimed_beat;
  logic [SLOT_W-1:0]  received;
  logic [SLOT_W-1:0]  untimed_total;
  logic               untimed_end;
  logic [SLOT_W-1:0]  unused_grant;

  for (genvar e = 0; e < ENGINES; e++) begin : g_untimed
    assign untimed_beat[e] = beat_valid[e] && (outstanding[e] == untimed[e]);
  end

  always_comb begin
    untimed_total = received;
    untimed_end   = 1'b0;
    unused_grant  = '0;
    for (int e = 0; e < ENGINES; e++) begin
      if (untimed_beat[e]) begin
        untimed_total = received + SLOT_W'(beat_count[e*3 +: 3]);
      end
    end
    for (int e = 0; e < ENGINES; e++) begin
      if (untimed_beat[e] && beat_end[e]) begin
        untimed_end  = 1'b1;
        unused_grant = grant_queue[e][grant_read[e]] - untimed_total;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      received <= '0;
      for (int e = 0; e < ENGINES; e++) begin
        outstanding[e] <= '0;
        untimed[e]     <= '0;
        grant_read[e]  <= '0;
        grant_write[e] <= '0;
      end
    end else begin
      if (|untimed_beat) begin
        received <= untimed_end ? '0 : untimed_total;
      end
      for (int e = 0; e < ENGINES; e++) begin
        // Timed requests precede untimed ones, so the oldest is untimed only
        // when all of them are
        logic issued;
        issued = issue && batch_engine == 2'(e);
        outstanding[e] <= outstanding[e] + REQUEST_W'(issued) - REQUEST_W'(beat_end[e]);
        untimed[e]     <= untimed[e] + REQUEST_W'(issued && !timed)
                          - REQUEST_W'(beat_end[e] && untimed_beat[e]);
        if (issued) begin
          grant_write[e] <= grant_write[e] + POINTER_W'(1);
        end
        if (beat_end[e]) begin
          grant_read[e] <= grant_read[e] + POINTER_W'(1);
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (issue) begin
      grant_queue[batch_engine][grant_write[batch_engine]] <= want;
    end
  end

  // ==========================================================================
  // Landing reservation
  // ==========================================================================

  // reserved is the first landing cycle, counted from this one, that no
  // booked beat holds, and last_tail the runs of the last booked beat.
  // book_phase is the buffer position after every booked run, moved on by
  // an untimed request's runs once it ends.
  logic [BOOK_W-1:0] booked_from;

  always_comb begin
    if (share || reserved <= BOOK_W'(LANDING_DELAY)) begin
      booked_from = BOOK_W'(LANDING_DELAY);
    end else begin
      booked_from = reserved;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      reserved    <= '0;
      last_engine <= '0;
      last_shared <= 1'b0;
      last_first  <= 1'b0;
      last_multi  <= 1'b0;
      last_tail   <= 3'd4;
      book_phase  <= '0;
    end else begin
      if (issue && timed) begin
        reserved    <= booked_from + BOOK_W'(beats) - BOOK_W'(1);
        last_engine <= batch_engine;
        last_shared <= share && beats == 6'd1;
        last_first  <= batch_first && beats == 6'd1;
        last_multi  <= beats != 6'd1;
        last_tail   <= tail;
        book_phase  <= book_phase + want[1:0];
      end else begin
        if (reserved != '0) begin
          reserved <= reserved - BOOK_W'(1);
        end
        if (untimed_end) begin
          book_phase <= book_phase + untimed_total[1:0];
        end
      end
    end
  end

  // ==========================================================================
  // Buffer and base queue space
  // ==========================================================================

  // Returned space is registered before it is counted, which only delays it
  logic [SLOT_W-1:0] grant_returned;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      grant_returned <= '0;
      space_returned <= '0;
      bases_returned <= '0;
      space          <= SPACE_W'(PREFETCH_RUNS);
      base_space     <= 5'(BASE_QUEUE);
    end else begin
      grant_returned <= unused_grant;
      space_returned <= grant_returned + SLOT_W'(runs_freed);
      bases_returned <= batches_freed + 3'((|beat_drop) || probe_empty);
      space          <= issue ? space_granted : space_kept;
      base_space     <= base_space + 5'(bases_returned) - 5'(issue && batch_first);
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  // A header dropped by its engine is reported a cycle late, and holds off
  // a drop in stage A for that cycle, so that each pulse counts one header
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      beat_header_drop <= 1'b0;
      sts_header_drop  <= 1'b0;
    end else begin
      beat_header_drop <= (|beat_drop) || probe_empty;
      sts_header_drop  <= drop_header || beat_header_drop;
    end
  end

endmodule
