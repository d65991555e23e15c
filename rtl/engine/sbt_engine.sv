// ============================================================================
// sbt_engine.sv : engine partition, capture stream to run tables
// ============================================================================
module sbt_engine
  import sbt_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [3:0]            scan_in,
  output logic [3:0]            scan_out,

  input  logic                  cap_valid,
  output logic                  cap_ready,
  input  logic [3:0]            cap_mask,
  input  logic [TAG_W-1:0]      cap_tag,
  input  logic                  cap_last,
  input  logic [63:0]           cap_draw,
  input  logic [63:0]           cap_inst,
  input  logic [127:0]          cap_prim,

  input  logic                  req_valid,
  input  logic [TAG_W-1:0]      req_tag,
  input  logic [GRANT_W-1:0]    req_grant,
  input  logic [1:0]            req_phase,
  input  logic                  req_follow,
  input  logic [1:0]            req_room,
  input  logic                  req_join,
  input  logic                  req_credit,

  output logic                  run_valid,
  output logic [2:0]            run_count,
  output logic [3:0]            run_slots,
  output logic [255:0]          run_data,
  output logic [PRIM_W-1:0]     run_base,
  output logic                  run_first,
  output logic [3:0]            run_next,
  output logic                  run_last,
  output logic                  run_end,
  output logic                  run_drop,
  output logic                  run_done_valid,
  output logic [TAG_W-1:0]      run_done_tag,
  output logic [RUN_COUNT_W-1:0] run_done_count,

  input  logic [LIMIT_W-1:0]    cfg_limit,
  output logic [2:0]            sts_prims,
  output logic [2:0]            sts_runs,
  output logic                  sts_batch,
  output logic                  sts_window,
  output logic                  sts_drop
);

  localparam int INDEX_W = $clog2(DESCRIPTORS);
  localparam int BEAT_W  = 4 + TAG_W + 1 + 64 + 64 + 128;

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------
  logic                    cap_valid_q;
  logic [3:0]              cap_mask_q;
  logic [TAG_W-1:0]        cap_tag_q;
  logic                    cap_last_q;
  logic [63:0]             cap_draw_q;
  logic [63:0]             cap_inst_q;
  logic [127:0]            cap_prim_q;
  logic                    req_valid_q;
  logic [TAG_W-1:0]        req_tag_q;
  logic [GRANT_W-1:0]      req_grant_q;
  logic [1:0]              req_phase_q;
  logic                    req_follow_q;
  logic [1:0]              req_room_q;
  logic                    req_join_q;
  logic                    req_credit_q;
  logic [LIMIT_W-1:0]      cfg_limit_q;
  logic                    cap_clk;
  logic                    reset_n;

  // The reset is registered at its pin like every other input, so the tree
  // behind it gets a whole cycle.
  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
  end

  sbt_clock_gate u_cap_gate (
    .clk     (core_clk),
    .rst_n   (reset_n),
    .enable  (cap_valid),
    .scan_en (scan_en),
    .gclk    (cap_clk)
  );

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      cap_valid_q  <= 1'b0;
      req_valid_q  <= 1'b0;
      req_tag_q    <= '0;
      req_grant_q  <= '0;
      req_phase_q  <= '0;
      req_follow_q <= 1'b0;
      req_room_q   <= '0;
      req_join_q   <= 1'b0;
      req_credit_q <= 1'b0;
      cfg_limit_q  <= '0;
    end else begin
      cap_valid_q  <= cap_valid;
      req_valid_q  <= req_valid;
      req_tag_q    <= req_tag;
      req_grant_q  <= req_grant;
      req_phase_q  <= req_phase;
      req_follow_q <= req_follow;
      req_room_q   <= req_room;
      req_join_q   <= req_join;
      req_credit_q <= req_credit;
      cfg_limit_q  <= cfg_limit;
    end
  end

  always_ff @(posedge cap_clk) begin
    cap_mask_q <= cap_mask;
    cap_tag_q  <= cap_tag;
    cap_last_q <= cap_last;
    cap_draw_q <= cap_draw;
    cap_inst_q <= cap_inst;
    cap_prim_q <= cap_prim;
  end

  // --------------------------------------------------------------------------
  // E1 capture FIFO
  // --------------------------------------------------------------------------
  logic                    push_valid;
  logic [BEAT_W-1:0]       push_beat;
  logic                    head_valid;
  logic [BEAT_W-1:0]       head_beat;
  logic                    pop;
  logic [3:0]              head_mask;
  logic [TAG_W-1:0]        head_tag;
  logic                    head_last;
  logic [3:0][DRAW_W-1:0]  head_draw;
  logic [3:0][INST_W-1:0]  head_inst;
  logic [3:0][PRIM_W-1:0]  head_prim;

  // Beats with an empty mask carry nothing, and their last flag is dropped too
  assign push_valid = cap_valid_q & (cap_mask_q != '0);
  assign push_beat  = {cap_mask_q, cap_tag_q, cap_last_q, cap_draw_q, cap_inst_q, cap_prim_q};

  sbt_engine_capture_fifo #(
    .WIDTH (BEAT_W),
    .DEPTH (12),
    .SKID  (7)
  ) u_capture_fifo (
    .clk        (core_clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .push_valid (push_valid),
    .push_data  (push_beat),
    .pop        (pop),
    .head_valid (head_valid),
    .head_data  (head_beat),
    .ready      (cap_ready)
  );

  assign {head_mask, head_tag, head_last, head_draw, head_inst, head_prim} = head_beat;

  // --------------------------------------------------------------------------
  // Admission and lane packing
  // --------------------------------------------------------------------------
  logic                    open_ok;
  logic [INDEX_W-1:0]      tail_index;
  logic                    alloc_valid;
  logic [TAG_W-1:0]        alloc_tag;
  logic [2:0]              returned;
  logic [9:0]              freed;
  logic                    fold_valid;
  logic                    fold_first;
  logic                    fold_last;
  logic [2:0]              fold_count;
  logic [INDEX_W-1:0]      fold_batch;
  logic [3:0][DRAW_W-1:0]  fold_draw;
  logic [3:0][INST_W-1:0]  fold_inst;
  logic [3:0][PRIM_W-1:0]  fold_prim;
  logic [PRIM_W-1:0]       fold_base;

  sbt_engine_admit u_admit (
    .clk         (core_clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .head_valid  (head_valid),
    .head_mask   (head_mask),
    .head_tag    (head_tag),
    .head_last   (head_last),
    .head_draw   (head_draw),
    .head_inst   (head_inst),
    .head_prim   (head_prim),
    .pop         (pop),
    .open_ok     (open_ok),
    .tail_index  (tail_index),
    .alloc_valid (alloc_valid),
    .alloc_tag   (alloc_tag),
    .returned    (returned),
    .freed       (freed),
    .fold_valid  (fold_valid),
    .fold_first  (fold_first),
    .fold_last   (fold_last),
    .fold_count  (fold_count),
    .fold_batch  (fold_batch),
    .fold_draw   (fold_draw),
    .fold_inst   (fold_inst),
    .fold_prim   (fold_prim),
    .fold_base   (fold_base),
    .sts_prims   (sts_prims)
  );

  // --------------------------------------------------------------------------
  // E2 fold
  // --------------------------------------------------------------------------
  logic                    flush_valid;
  logic [INDEX_W-1:0]      flush_batch;
  logic                    base_valid;
  logic [INDEX_W-1:0]      base_index;
  logic [PRIM_W-1:0]       base_value;
  logic                    build_valid;
  logic                    build_first;
  logic                    build_last;
  logic [INDEX_W-1:0]      build_batch;
  logic [4:0]              build_close;
  logic [4:0][RUN_W-1:0]   build_entry;

  sbt_engine_fold u_fold (
    .clk         (core_clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .fold_valid  (fold_valid),
    .fold_first  (fold_first),
    .fold_last   (fold_last),
    .fold_count  (fold_count),
    .fold_batch  (fold_batch),
    .fold_draw   (fold_draw),
    .fold_inst   (fold_inst),
    .fold_prim   (fold_prim),
    .fold_base   (fold_base),
    .flush_valid (flush_valid),
    .flush_batch (flush_batch),
    .base_valid  (base_valid),
    .base_index  (base_index),
    .base_value  (base_value),
    .build_valid (build_valid),
    .build_first (build_first),
    .build_last  (build_last),
    .build_batch (build_batch),
    .build_close (build_close),
    .build_entry (build_entry),
    .returned    (returned),
    .sts_window  (sts_window)
  );

  // --------------------------------------------------------------------------
  // E3 run build and E4 run write
  // --------------------------------------------------------------------------
  logic                               finish_valid;
  logic [INDEX_W-1:0]                 finish_index;
  logic [RUN_COUNT_W-1:0]             finish_count;
  logic [8:0]                         finish_end;
  logic [RUN_BANKS-1:0]               write_enable;
  logic [RUN_BANKS-1:0][6:0]          write_address;
  logic [RUN_BANKS-1:0][RUN_W-1:0]    write_data;
  logic [1:0]                         close_valid;
  logic [1:0][INDEX_W-1:0]            close_index;
  logic [8:0]                         written_ptr;

  sbt_engine_run_build u_run_build (
    .clk           (core_clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .build_valid   (build_valid),
    .build_first   (build_first),
    .build_last    (build_last),
    .build_batch   (build_batch),
    .build_close   (build_close),
    .build_entry   (build_entry),
    .finish_valid  (finish_valid),
    .finish_index  (finish_index),
    .finish_count  (finish_count),
    .finish_end    (finish_end),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .close_valid   (close_valid),
    .close_index   (close_index),
    .written_ptr   (written_ptr),
    .sts_runs      (sts_runs),
    .sts_batch     (sts_batch)
  );

  logic                               read_enable;
  logic [RUN_BANKS-1:0][6:0]          read_address;
  logic                               capture;
  logic [RUN_BANKS-1:0][RUN_W-1:0]    read_data;

  sbt_engine_run_table u_run_table (
    .clk           (core_clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .capture       (capture),
    .read_data     (read_data)
  );

  // --------------------------------------------------------------------------
  // E5 descriptors
  // --------------------------------------------------------------------------
  logic                    head_free;
  logic                    batch_valid;
  logic [INDEX_W-1:0]      batch_index;
  logic [INDEX_W-1:0]      batch_next;
  logic [TAG_W-1:0]        batch_tag;
  logic [INDEX_W-1:0]      lookup_index;
  logic [PRIM_W-1:0]       lookup_base;
  logic                    batch_closed;
  logic [8:0]              batch_end;

  sbt_engine_descriptors u_descriptors (
    .clk            (core_clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .limit          (cfg_limit_q),
    .alloc_valid    (alloc_valid),
    .alloc_tag      (alloc_tag),
    .tail_index     (tail_index),
    .open_ok        (open_ok),
    .base_valid     (base_valid),
    .base_index     (base_index),
    .base_value     (base_value),
    .finish_valid   (finish_valid),
    .finish_index   (finish_index),
    .finish_count   (finish_count),
    .finish_end     (finish_end),
    .close_valid    (close_valid),
    .close_index    (close_index),
    .head_free      (head_free),
    .head_valid     (batch_valid),
    .head_index     (batch_index),
    .next_index     (batch_next),
    .head_tag       (batch_tag),
    .lookup_index   (lookup_index),
    .lookup_base    (lookup_base),
    .head_closed    (batch_closed),
    .head_end       (batch_end),
    .credit         (req_credit_q),
    .run_done_valid (run_done_valid),
    .run_done_tag   (run_done_tag),
    .run_done_count (run_done_count)
  );

  // --------------------------------------------------------------------------
  // E6 run reader
  // --------------------------------------------------------------------------
  logic [RUN_BANKS-1:0][RUN_W-1:0]    run_entries;

  sbt_engine_run_reader u_run_reader (
    .clk          (core_clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .req_valid    (req_valid_q),
    .req_tag      (req_tag_q),
    .req_grant    (req_grant_q),
    .req_phase    (req_phase_q),
    .req_follow   (req_follow_q),
    .req_room     (req_room_q),
    .req_join     (req_join_q),
    .head_valid   (batch_valid),
    .head_index   (batch_index),
    .next_index   (batch_next),
    .head_tag     (batch_tag),
    .head_closed  (batch_closed),
    .head_end     (batch_end),
    .head_free    (head_free),
    .base_index   (lookup_index),
    .base_value   (lookup_base),
    .written_ptr  (written_ptr),
    .read_enable  (read_enable),
    .read_address (read_address),
    .capture      (capture),
    .read_data    (read_data),
    .freed        (freed),
    .flush_valid  (flush_valid),
    .flush_batch  (flush_batch),
    .run_valid    (run_valid),
    .run_count    (run_count),
    .run_slots    (run_slots),
    .run_data     (run_entries),
    .run_base     (run_base),
    .run_first    (run_first),
    .run_next     (run_next),
    .run_last     (run_last),
    .run_end      (run_end),
    .run_drop     (run_drop),
    .sts_drop     (sts_drop)
  );

  assign run_data = run_entries;

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------
  // Chains are stitched after placement, which replaces these ties
  logic unused_scan;

  assign scan_out    = '0;
  assign unused_scan = test_mode | (|scan_in);

endmodule
