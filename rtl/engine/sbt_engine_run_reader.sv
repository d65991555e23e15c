// ============================================================================
// sbt_engine_run_reader.sv : merge requests, run reads and drops
// ============================================================================
module sbt_engine_run_reader
  import sbt_pkg::*;
#(
  parameter int INDEX_W = $clog2(DESCRIPTORS)
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // Request port registers
  input  logic                             req_valid,
  input  logic [TAG_W-1:0]                 req_tag,
  input  logic [GRANT_W-1:0]               req_grant,
  input  logic [1:0]                       req_phase,
  input  logic                             req_follow,
  input  logic [1:0]                       req_room,
  input  logic                             req_join,

  // Oldest batch
  input  logic                             head_valid,
  input  logic [INDEX_W-1:0]               head_index,
  input  logic [INDEX_W-1:0]               next_index,
  input  logic [TAG_W-1:0]                 head_tag,
  input  logic                             head_closed,
  input  logic [8:0]                       head_end,
  output logic                             head_free,
  output logic [INDEX_W-1:0]               base_index,
  input  logic [PRIM_W-1:0]                base_value,

  // Run table
  input  logic [8:0]                       written_ptr,
  output logic                             read_enable,
  output logic [RUN_BANKS-1:0][6:0]        read_address,
  output logic                             capture,
  input  logic [RUN_BANKS-1:0][RUN_W-1:0]  read_data,
  output logic [9:0]                       freed,

  // Open-run flush to the fold stage
  output logic                             flush_valid,
  output logic [INDEX_W-1:0]               flush_batch,

  // Response port registers
  output logic                             run_valid,
  output logic [2:0]                       run_count,
  output logic [3:0]                       run_slots,
  output logic [RUN_BANKS-1:0][RUN_W-1:0]  run_data,
  output logic [PRIM_W-1:0]                run_base,
  output logic                             run_first,
  output logic [3:0]                       run_next,
  output logic                             run_last,
  output logic                             run_end,
  output logic                             run_drop,

  output logic                             sts_drop
);

  // Request state
  logic                 queued_valid;
  logic [TAG_W-1:0]     queued_tag;
  logic [GRANT_W-1:0]   queued_grant;
  logic [1:0]           queued_phase;
  logic                 queued_follow;
  logic [1:0]           queued_room;
  logic                 queued_join;
  logic                 queue_push;
  logic                 queue_pop;
  logic                 pending_valid;
  logic [TAG_W-1:0]     pending_tag;
  logic [GRANT_W-1:0]   pending_grant;
  logic [1:0]           pending_phase;
  logic                 pending_follow;
  logic [1:0]           pending_room;
  logic                 pending_join;
  logic                 active;
  logic [TAG_W-1:0]     active_tag;
  logic [GRANT_W-1:0]   grant_left;
  logic [1:0]           phase;
  logic                 dropping;
  logic                 first_pending;
  logic [8:0]           read_ptr;
  logic                 done_valid;
  logic [TAG_W-1:0]     done_tag;

  // Decision
  logic                 request_valid;
  logic [TAG_W-1:0]     request_tag;
  logic [GRANT_W-1:0]   request_grant;
  logic [1:0]           beat_phase;
  logic [2:0]           room_cap;
  logic [3:0]           slots;
  logic [TAG_W-1:0]     tag_distance;
  logic                 match;
  logic                 head_older;
  logic                 head_newer;
  logic [8:0]           limit_ptr;
  logic                 closed_within;
  logic                 written_within;
  logic [2:0]           closed_cap;
  logic [2:0]           written_cap;
  logic                 closed_fits;
  logic                 grant_fits;
  logic [8:0]           available;
  logic [2:0]           available_cap;
  logic [2:0]           grant_cap;
  logic [2:0]           runs;
  logic                 beat;
  logic                 batch_done;
  logic                 request_end;
  logic                 join_beat;
  logic [2:0]           join_runs;
  logic [3:0]           next_slots;
  logic                 drop_beat;
  logic                 empty_beat;
  logic                 discard;
  logic                 flush;
  logic [8:0]           read_ptr_next;
  logic [LANES:0][8:0]  step_ptr;
  logic [LANES:0][RUN_BANKS-1:0][6:0] step_address;
  logic [RUN_BANKS-1:0][6:0] limit_address;
  logic [RUN_BANKS-1:0][6:0] read_address_next;

  // Response pipeline
  logic                 read_valid;
  logic [2:0]           read_count;
  logic [1:0]           read_rotate;
  logic [3:0]           read_slots;
  logic                 read_first;
  logic                 read_last;
  logic                 read_end;
  logic                 read_drop;
  logic [INDEX_W-1:0]   read_batch;
  logic [3:0]           read_next;
  logic                 data_valid;
  logic [2:0]           data_count;
  logic [1:0]           data_rotate;
  logic [3:0]           data_slots;
  logic                 data_first;
  logic [3:0]           data_next;
  logic                 data_last;
  logic                 data_end;
  logic                 data_drop;
  logic [PRIM_W-1:0]    data_base;
  logic [RUN_BANKS-1:0][RUN_W-1:0] rotated;
  logic                 output_clk;

  // --------------------------------------------------------------------------
  // Request queue
  // --------------------------------------------------------------------------
  // A request that finds the reader idle and the queue empty is served in
  // the cycle it leaves the port register, which the response timing needs.
  assign pending_valid = queued_valid | req_valid;
  assign pending_tag   = queued_valid ? queued_tag : req_tag;
  assign pending_grant = queued_valid ? queued_grant : req_grant;
  assign pending_phase  = queued_valid ? queued_phase : req_phase;
  assign pending_follow = queued_valid ? queued_follow : req_follow;
  assign pending_room   = queued_valid ? queued_room : req_room;
  assign pending_join   = queued_valid ? queued_join : req_join;
  assign queue_pop     = (~active | join_beat) & queued_valid;
  assign queue_push    = req_valid & (active | queued_valid) & ~(join_beat & ~queued_valid);

  sbt_engine_request_fifo #(
    .WIDTH (TAG_W + GRANT_W + 6),
    .DEPTH (MAX_REQUESTS)
  ) u_requests (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (queue_push),
    .push_data  ({req_tag, req_grant, req_phase, req_follow, req_room, req_join}),
    .pop        (queue_pop),
    .head_valid (queued_valid),
    .head_data  ({queued_tag, queued_grant, queued_phase, queued_follow, queued_room, queued_join})
  );

  // --------------------------------------------------------------------------
  // Tag check
  // --------------------------------------------------------------------------
  assign request_valid = active | pending_valid;
  assign request_tag   = active ? active_tag : pending_tag;
  assign request_grant = active ? grant_left : pending_grant;

  // Merge buffer positions
  // Run s of the merge's order goes to buffer s mod 4, and a beat carries
  // its runs at those positions. A request starts at the position it names,
  // or where the engine's last beat stopped. Its first beat carries at most
  // req_room + 1 runs, so that it can share a merge cycle with the last
  // beat of another engine.
  assign beat_phase = (active || pending_follow) ? phase : pending_phase;
  assign room_cap   = (active || pending_follow) ? 3'd4 : 3'(pending_room) + 3'd1;

  assign tag_distance = request_tag - head_tag;
  assign match        = request_valid & head_valid & (request_tag == head_tag);
  assign head_older   = request_valid & head_valid & (tag_distance != '0) & ~tag_distance[TAG_W-1];
  assign head_newer   = request_valid & head_valid & tag_distance[TAG_W-1];

  // The merge can still hold grants for the batch completed last, issued
  // while that batch was open. Each one is answered with an empty end beat.
  assign empty_beat   = request_valid & done_valid & (request_tag == done_tag);

  // --------------------------------------------------------------------------
  // Runs this beat
  // --------------------------------------------------------------------------
  // Runs left in the table are found by comparing the end pointers with the
  // next few read positions, which is much faster than a subtraction
  always_comb begin
    for (int step = 0; step <= LANES; step++) begin
      step_ptr[step] = read_ptr + 9'(step);
    end
    closed_cap     = 3'd4;
    written_cap    = 3'd4;
    closed_within  = 1'b0;
    written_within = 1'b0;
    for (int step = LANES; step >= 0; step--) begin
      if (head_end == step_ptr[step]) begin
        closed_cap    = 3'(step);
        closed_within = (step != 0);
      end
      if (written_ptr == step_ptr[step]) begin
        written_cap    = 3'(step);
        written_within = 1'b1;
      end
    end
  end

  assign limit_ptr     = head_closed ? head_end : written_ptr;
  assign available     = limit_ptr - read_ptr;
  assign available_cap = head_closed ? closed_cap : written_cap;
  assign grant_cap     = (request_grant > GRANT_W'(4)) ? 3'd4 : request_grant[2:0];

  always_comb begin
    runs = '0;
    if (match) begin
      runs = (available_cap < grant_cap) ? available_cap : grant_cap;
      if (room_cap < runs) begin
        runs = room_cap;
      end
    end
  end

  // The ends of the batch and of the grant are found beside runs, not from
  // it, to keep them off the pointer path
  assign closed_fits = closed_within & (closed_cap <= grant_cap) & (closed_cap <= room_cap);
  assign grant_fits  = (request_grant != '0) & (request_grant <= GRANT_W'(4)) &
                       (request_grant[2:0] <= available_cap) & (request_grant[2:0] <= room_cap);

  assign beat        = (runs != '0);
  assign batch_done  = match & head_closed & closed_fits;
  assign request_end = batch_done | (match & grant_fits);
  assign drop_beat   = head_newer & ~empty_beat;
  assign discard     = head_older & ~empty_beat;
  assign head_free   = batch_done | (discard & head_closed);

  // Joined beat
  // A request with req_join is for the batch after the one that the request
  // being served completes. When that request's last beat holds fewer than
  // four runs and not its batch's first, the joined request's first runs
  // fill the rest of the beat, read on from the same table pointer. The
  // merge sets req_join only when the next batch is closed and has more
  // runs than the beat's room, so the beat ends just the earlier request.
  assign join_beat  = active & batch_done & (closed_cap != 3'd4) & ~first_pending
                      & pending_valid & pending_join;
  assign join_runs  = 3'd4 - closed_cap;

  always_comb begin
    for (int position = 0; position < RUN_BANKS; position++) begin
      next_slots[position] = {1'b0, 2'(2'(position) - beat_phase)} >= closed_cap;
    end
  end

  // Every written run of an open batch has gone out, so its open run is closed
  assign flush = match & ~head_closed & written_within & (written_cap == runs) & ~request_end;

  // Bank addresses for every step size, picked once runs is known
  always_comb begin
    for (int step = 0; step <= LANES; step++) begin
      for (int bank = 0; bank < RUN_BANKS; bank++) begin
        step_address[step][bank] = step_ptr[step][8:2] + 7'(2'(bank) < step_ptr[step][1:0]);
      end
    end
    for (int bank = 0; bank < RUN_BANKS; bank++) begin
      limit_address[bank] = limit_ptr[8:2] + 7'(2'(bank) < limit_ptr[1:0]);
    end
  end

  assign read_ptr_next     = discard ? limit_ptr : join_beat ? step_ptr[LANES] : step_ptr[runs];
  assign read_address_next = discard ? limit_address : join_beat ? step_address[LANES] : step_address[runs];

  // Positions of this beat's runs
  always_comb begin
    for (int position = 0; position < RUN_BANKS; position++) begin
      slots[position] = {1'b0, 2'(2'(position) - beat_phase)} < runs;
    end
  end

  // --------------------------------------------------------------------------
  // Reader state
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active        <= 1'b0;
      active_tag    <= '0;
      grant_left    <= '0;
      phase         <= '0;
      dropping      <= 1'b0;
      first_pending <= 1'b1;
      done_valid    <= 1'b0;
      done_tag      <= '0;
      read_ptr      <= '0;
      read_address  <= '0;
      flush_valid   <= 1'b0;
      flush_batch   <= '0;
      freed         <= '0;
      sts_drop      <= 1'b0;
    end else begin
      active      <= join_beat | (request_valid & ~request_end & ~drop_beat & ~empty_beat);
      active_tag  <= join_beat ? pending_tag : request_tag;
      grant_left  <= join_beat ? pending_grant - GRANT_W'(join_runs) : request_grant - GRANT_W'(runs);
      if (request_valid & ~join_beat) begin
        phase <= beat_phase + 2'(runs);
      end
      dropping    <= discard & ~head_closed;
      read_ptr    <= read_ptr_next;
      flush_valid <= flush;
      flush_batch <= head_index;
      freed       <= discard ? 10'(available) : join_beat ? 10'(LANES) : 10'(runs);
      sts_drop    <= discard & ~dropping;
      if (head_free) begin
        first_pending <= ~join_beat;
      end else if (beat) begin
        first_pending <= 1'b0;
      end

      // Completed tag, forgotten at a batch or header drop
      if (batch_done) begin
        done_valid <= 1'b1;
        done_tag   <= head_tag;
      end else if (discard | drop_beat) begin
        done_valid <= 1'b0;
      end
      read_address <= read_address_next;
    end
  end

  // --------------------------------------------------------------------------
  // Response pipeline
  // --------------------------------------------------------------------------
  assign read_enable = active | pending_valid;
  assign capture     = read_valid;
  assign base_index  = read_batch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid  <= 1'b0;
      read_count  <= '0;
      read_rotate <= '0;
      read_slots  <= '0;
      read_first  <= 1'b0;
      read_last   <= 1'b0;
      read_end    <= 1'b0;
      read_drop   <= 1'b0;
      read_batch  <= '0;
      read_next   <= '0;
      data_valid  <= 1'b0;
      data_count  <= '0;
      data_rotate <= '0;
      data_slots  <= '0;
      data_first  <= 1'b0;
      data_next   <= '0;
      data_last   <= 1'b0;
      data_end    <= 1'b0;
      data_drop   <= 1'b0;
      data_base   <= '0;
    end else begin
      read_valid  <= beat | drop_beat | empty_beat;
      read_count  <= join_beat ? 3'd4 : runs;
      read_rotate <= read_ptr[1:0] - beat_phase;
      read_slots  <= join_beat ? 4'b1111 : slots;
      read_first  <= (beat & first_pending) | join_beat;
      read_next   <= join_beat ? next_slots : 4'b0000;
      read_last   <= batch_done;
      read_end    <= request_end | drop_beat | empty_beat;
      read_drop   <= drop_beat;
      read_batch  <= join_beat ? next_index : head_index;
      data_valid  <= read_valid;
      data_count  <= read_count;
      data_rotate <= read_rotate;
      data_slots  <= read_slots;
      data_first  <= read_first;
      data_next   <= read_next;
      data_last   <= read_last;
      data_end    <= read_end;
      data_drop   <= read_drop;
      data_base   <= base_value;
    end
  end

  always_comb begin
    for (int position = 0; position < RUN_BANKS; position++) begin
      rotated[position] = read_data[2'(data_rotate + 2'(position))];
    end
  end

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------
  sbt_clock_gate u_output_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (data_valid),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_valid <= 1'b0;
      run_count <= '0;
      run_slots <= '0;
      run_base  <= '0;
      run_first <= 1'b0;
      run_next  <= '0;
      run_last  <= 1'b0;
      run_end   <= 1'b0;
      run_drop  <= 1'b0;
    end else begin
      run_valid <= data_valid;
      run_count <= data_count;
      run_slots <= data_slots;
      run_base  <= data_base;
      run_first <= data_first;
      run_next  <= data_next;
      run_last  <= data_last;
      run_end   <= data_end;
      run_drop  <= data_drop;
    end
  end

  always_ff @(posedge output_clk) begin
    run_data <= rotated;
  end

endmodule
