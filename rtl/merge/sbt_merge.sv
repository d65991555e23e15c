// ============================================================================
// sbt_merge.sv : merge partition
// ============================================================================
module sbt_merge
  import sbt_pkg::*;
(
  input  logic                                core_clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                                test_mode,
  input  logic [3:0]                          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]                          scan_out,

  input  logic                                ord_valid,
  output logic                                ord_ready,
  input  logic [1:0]                          ord_engine,
  input  logic [TAG_W-1:0]                    ord_tag,

  input  logic                                aln_valid,
  output logic                                aln_ready,
  input  logic [LANES-1:0]                    aln_mask,

  output logic                                ras_valid,
  output logic [LANES-1:0]                    ras_mask,
  output logic [LANES*DRAW_W-1:0]             ras_draw,
  output logic [LANES*INST_W-1:0]             ras_inst,
  output logic [LANES*PRIM_W-1:0]             ras_prim,

  output logic [ENGINES-1:0]                  req_valid,
  output logic [ENGINES*TAG_W-1:0]            req_tag,
  output logic [ENGINES*GRANT_W-1:0]          req_grant,
  output logic [ENGINES*2-1:0]                req_phase,
  output logic [ENGINES-1:0]                  req_follow,
  output logic [ENGINES*2-1:0]                req_room,
  output logic [ENGINES-1:0]                  req_join,
  output logic [ENGINES-1:0]                  req_credit,

  input  logic [ENGINES-1:0]                  run_valid,
  input  logic [ENGINES*3-1:0]                run_count,
  input  logic [ENGINES*4-1:0]                run_slots,
  input  logic [ENGINES*LANES*RUN_W-1:0]      run_data,
  input  logic [ENGINES*PRIM_W-1:0]           run_base,
  input  logic [ENGINES-1:0]                  run_first,
  input  logic [ENGINES*4-1:0]                run_next,
  input  logic [ENGINES-1:0]                  run_last,
  input  logic [ENGINES-1:0]                  run_end,
  input  logic [ENGINES-1:0]                  run_drop,
  input  logic [ENGINES-1:0]                  run_done_valid,
  input  logic [ENGINES*TAG_W-1:0]            run_done_tag,
  input  logic [ENGINES*RUN_COUNT_W-1:0]      run_done_count,

  output logic [2:0]                          sts_ids,
  output logic                                sts_header_drop
);

  // ==========================================================================
  // Reset and scan
  // ==========================================================================

  // rst_n arrives late in the cycle from the top, so it is registered once
  // here before it fans out to every control register and clock gate.
  logic reset_n;

  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
  end

  // Chains are stitched after placement
  assign scan_out = 4'd0;

  // ==========================================================================
  // Order queue (M1)
  // ==========================================================================

  logic             header_valid;
  logic [1:0]       header_engine;
  logic [TAG_W-1:0] header_tag;
  logic             header_pop;

  sbt_merge_order_queue u_order (
    .core_clk    (core_clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .ord_valid   (ord_valid),
    .ord_engine  (ord_engine),
    .ord_tag     (ord_tag),
    .ord_ready   (ord_ready),
    .head_valid  (header_valid),
    .head_engine (header_engine),
    .head_tag    (header_tag),
    .head_pop    (header_pop)
  );

  // ==========================================================================
  // Closed-batch notices
  // ==========================================================================

  logic [ENGINES-1:0]             notice_valid;
  logic [ENGINES*TAG_W-1:0]       notice_tag;
  logic [ENGINES*RUN_COUNT_W-1:0] notice_count;
  logic [ENGINES-1:0]             notice_pop;

  for (genvar e = 0; e < ENGINES; e++) begin : g_notice
    sbt_merge_notice_queue u_notice (
      .core_clk   (core_clk),
      .rst_n      (reset_n),
      .scan_en    (scan_en),
      .done_valid (run_done_valid[e]),
      .done_tag   (run_done_tag[e*TAG_W +: TAG_W]),
      .done_count (run_done_count[e*RUN_COUNT_W +: RUN_COUNT_W]),
      .head_valid (notice_valid[e]),
      .head_tag   (notice_tag[e*TAG_W +: TAG_W]),
      .head_count (notice_count[e*RUN_COUNT_W +: RUN_COUNT_W]),
      .pop        (notice_pop[e]),
      .credit     (req_credit[e])
    );
  end

  // ==========================================================================
  // Prefetcher and tag check (M2, M3)
  // ==========================================================================

  logic [ENGINES-1:0]   beat_valid;
  logic [ENGINES*3-1:0] beat_count;
  logic [ENGINES-1:0]   beat_last;
  logic [ENGINES-1:0]   beat_end;
  logic [ENGINES-1:0]   beat_drop;
  logic [2:0] runs_freed;
  logic [2:0] batches_freed;

  sbt_merge_prefetch u_prefetch (
    .core_clk        (core_clk),
    .rst_n           (reset_n),
    .header_valid    (header_valid),
    .header_engine   (header_engine),
    .header_tag      (header_tag),
    .header_pop      (header_pop),
    .notice_valid    (notice_valid),
    .notice_tag      (notice_tag),
    .notice_count    (notice_count),
    .notice_pop      (notice_pop),
    .beat_valid      (beat_valid),
    .beat_count      (beat_count),
    .beat_last       (beat_last),
    .beat_end        (beat_end),
    .beat_drop       (beat_drop),
    .runs_freed      (runs_freed),
    .batches_freed   (batches_freed),
    .req_valid       (req_valid),
    .req_tag         (req_tag),
    .req_grant       (req_grant),
    .req_phase       (req_phase),
    .req_follow      (req_follow),
    .req_room        (req_room),
    .req_join        (req_join),
    .sts_header_drop (sts_header_drop)
  );

  // ==========================================================================
  // Run landing
  // ==========================================================================

  logic [PREFETCH_BANKS-1:0]       write_enable;
  logic [PREFETCH_BANKS*6-1:0]     write_address;
  logic [PREFETCH_BANKS*RUN_W-1:0] write_data;
  logic [PREFETCH_BANKS*4-1:0]     write_length;
  logic [PREFETCH_BANKS-1:0]       write_last;
  logic [2:0]                      write_count;
  logic [LANES*4-1:0]              arriving_length;
  logic [LANES-1:0]                arriving_last;
  logic                            base_push;
  logic [3:0]                      base_index;
  logic [PRIM_W-1:0]               base_value;

  sbt_merge_landing u_landing (
    .core_clk        (core_clk),
    .rst_n           (reset_n),
    .run_valid       (run_valid),
    .run_count       (run_count),
    .run_slots       (run_slots),
    .run_data        (run_data),
    .run_base        (run_base),
    .run_first       (run_first),
    .run_next        (run_next),
    .run_last        (run_last),
    .run_end         (run_end),
    .run_drop        (run_drop),
    .beat_valid      (beat_valid),
    .beat_count      (beat_count),
    .beat_last       (beat_last),
    .beat_end        (beat_end),
    .beat_drop       (beat_drop),
    .write_enable    (write_enable),
    .write_address   (write_address),
    .write_data      (write_data),
    .write_length    (write_length),
    .write_last      (write_last),
    .write_count     (write_count),
    .arriving_length (arriving_length),
    .arriving_last   (arriving_last),
    .base_push       (base_push),
    .base_index      (base_index),
    .base_value      (base_value)
  );

  // ==========================================================================
  // Prefetch buffers
  // ==========================================================================

  logic [PREFETCH_BANKS-1:0]       read_enable;
  logic [PREFETCH_BANKS*6-1:0]     read_address;
  logic [PREFETCH_BANKS*RUN_W-1:0] read_data;

  for (genvar b = 0; b < PREFETCH_BANKS; b++) begin : g_buffer
    sbt_regfile_64x64 u_buffer (
      .clk           (core_clk),
      .scan_en       (scan_en),
      .write_enable  (write_enable[b]),
      .write_address (write_address[b*6 +: 6]),
      .write_data    (write_data[b*RUN_W +: RUN_W]),
      .read_enable   (read_enable[b]),
      .read_address  (read_address[b*6 +: 6]),
      .read_data     (read_data[b*RUN_W +: RUN_W])
    );
  end

  // ==========================================================================
  // Expander (M4)
  // ==========================================================================

  logic             align_valid;
  logic [LANES-1:0] align_mask;
  logic [2:0]       align_count;
  logic             align_pop;

  sbt_merge_align_queue u_align (
    .core_clk   (core_clk),
    .rst_n      (reset_n),
    .aln_valid  (aln_valid),
    .aln_mask   (aln_mask),
    .aln_ready  (aln_ready),
    .head_valid (align_valid),
    .head_mask  (align_mask),
    .head_count (align_count),
    .head_pop   (align_pop)
  );

  logic                 lane_valid;
  logic [LANES-1:0]     lane_mask;
  logic [LANES*2-1:0]   lane_bank;
  logic [LANES*4-1:0]   lane_position;

  sbt_merge_pointer u_pointer (
    .core_clk        (core_clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .align_valid     (align_valid),
    .align_mask      (align_mask),
    .align_count     (align_count),
    .align_pop       (align_pop),
    .write_enable    (write_enable),
    .write_address   (write_address),
    .write_length    (write_length),
    .write_last      (write_last),
    .write_count     (write_count),
    .arriving_length (arriving_length),
    .arriving_last   (arriving_last),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .lane_valid      (lane_valid),
    .lane_mask       (lane_mask),
    .lane_bank       (lane_bank),
    .lane_position   (lane_position),
    .runs_freed      (runs_freed),
    .batches_freed   (batches_freed)
  );

  // ==========================================================================
  // Rebuild and align (M5, M6)
  // ==========================================================================

  sbt_merge_rebuild u_rebuild (
    .core_clk      (core_clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .lane_valid    (lane_valid),
    .lane_mask     (lane_mask),
    .lane_bank     (lane_bank),
    .lane_position (lane_position),
    .read_data     (read_data),
    .base_push     (base_push),
    .base_index    (base_index),
    .base_value    (base_value),
    .ras_valid     (ras_valid),
    .ras_mask      (ras_mask),
    .ras_draw      (ras_draw),
    .ras_inst      (ras_inst),
    .ras_prim      (ras_prim),
    .sts_ids       (sts_ids)
  );

endmodule
