// ============================================================================
// sbt_top.sv : tracker top level with partitions, pins and registers
// ============================================================================
module sbt_top
  import sbt_pkg::*;
(
  // Clocks, resets and scan
  input  logic          core_clk,
  input  logic          hclk,
  input  logic          core_rst_n,
  input  logic          ahb_resetn,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [23:0]   scan_in,
  output logic [23:0]   scan_out,

  // Capture, engine 0
  input  logic          cap0_valid,
  output logic          cap0_ready,
  input  logic [3:0]    cap0_mask,
  input  logic [7:0]    cap0_tag,
  input  logic          cap0_last,
  input  logic [63:0]   cap0_draw,
  input  logic [63:0]   cap0_inst,
  input  logic [127:0]  cap0_prim,

  // Capture, engine 1
  input  logic          cap1_valid,
  output logic          cap1_ready,
  input  logic [3:0]    cap1_mask,
  input  logic [7:0]    cap1_tag,
  input  logic          cap1_last,
  input  logic [63:0]   cap1_draw,
  input  logic [63:0]   cap1_inst,
  input  logic [127:0]  cap1_prim,

  // Capture, engine 2
  input  logic          cap2_valid,
  output logic          cap2_ready,
  input  logic [3:0]    cap2_mask,
  input  logic [7:0]    cap2_tag,
  input  logic          cap2_last,
  input  logic [63:0]   cap2_draw,
  input  logic [63:0]   cap2_inst,
  input  logic [127:0]  cap2_prim,

  // Capture, engine 3
  input  logic          cap3_valid,
  output logic          cap3_ready,
  input  logic [3:0]    cap3_mask,
  input  logic [7:0]    cap3_tag,
  input  logic          cap3_last,
  input  logic [63:0]   cap3_draw,
  input  logic [63:0]   cap3_inst,
  input  logic [127:0]  cap3_prim,

  // Order, alignment and raster
  input  logic          ord_valid,
  output logic          ord_ready,
  input  logic [1:0]    ord_engine,
  input  logic [7:0]    ord_tag,
  input  logic          aln_valid,
  output logic          aln_ready,
  input  logic [3:0]    aln_mask,
  output logic          ras_valid,
  output logic [3:0]    ras_mask,
  output logic [63:0]   ras_draw,
  output logic [63:0]   ras_inst,
  output logic [127:0]  ras_prim,

  // AHB-Lite slave
  input  logic          ahb_sel,
  input  logic [11:0]   ahb_addr,
  input  logic [1:0]    ahb_trans,
  input  logic          ahb_write,
  input  logic [2:0]    ahb_size,
  input  logic [31:0]   ahb_wdata,
  input  logic          ahb_ready,
  output logic          ahb_readyout,
  output logic          ahb_resp,
  output logic [31:0]   ahb_rdata,
  output logic          ahb_irq
);

  localparam int COUNTERS   = 4 * ENGINES + 2;
  localparam int ERROR_W    = 2 * ENGINES + 1;
  localparam int SNAPSHOT_W = COUNTERS * COUNTER_W + ERROR_W;

  // ==========================================================================
  // Nets
  // ==========================================================================

  // Resets
  logic                                core_reset_n;
  logic                                port_enable;
  logic [ENGINES-1:0]                  engine_rst_n;
  logic                                merge_rst_n;

  // Engine capture inputs
  logic [ENGINES-1:0]                  engine_cap_valid;
  logic [ENGINES-1:0]                  engine_cap_ready;
  logic [ENGINES-1:0][LANES-1:0]       engine_cap_mask;
  logic [ENGINES-1:0][TAG_W-1:0]       engine_cap_tag;
  logic [ENGINES-1:0]                  engine_cap_last;
  logic [ENGINES-1:0][LANES*DRAW_W-1:0] engine_cap_draw;
  logic [ENGINES-1:0][LANES*INST_W-1:0] engine_cap_inst;
  logic [ENGINES-1:0][LANES*PRIM_W-1:0] engine_cap_prim;

  // Requests and runs between the merge and the engines
  logic [ENGINES-1:0]                  req_valid;
  logic [ENGINES*TAG_W-1:0]            req_tag;
  logic [ENGINES*GRANT_W-1:0]          req_grant;
  logic [ENGINES*2-1:0]                req_phase;
  logic [ENGINES-1:0]                  req_follow;
  logic [ENGINES*2-1:0]                req_room;
  logic [ENGINES-1:0]                  req_join;
  logic [ENGINES-1:0]                  req_credit;
  logic [ENGINES-1:0]                  run_valid;
  logic [ENGINES*3-1:0]                run_count;
  logic [ENGINES*4-1:0]                run_slots;
  logic [ENGINES*LANES*RUN_W-1:0]      run_data;
  logic [ENGINES*PRIM_W-1:0]           run_base;
  logic [ENGINES-1:0]                  run_first;
  logic [ENGINES*4-1:0]                run_next;
  logic [ENGINES-1:0]                  run_last;
  logic [ENGINES-1:0]                  run_end;
  logic [ENGINES-1:0]                  run_drop;
  logic [ENGINES-1:0]                  run_done_valid;
  logic [ENGINES*TAG_W-1:0]            run_done_tag;
  logic [ENGINES*RUN_COUNT_W-1:0]      run_done_count;

  // Engine configuration and status
  logic [ENGINES-1:0][LIMIT_W-1:0]     engine_limit;
  logic [ENGINES-1:0][2:0]             engine_sts_prims;
  logic [ENGINES-1:0][2:0]             engine_sts_runs;
  logic [ENGINES-1:0]                  engine_sts_batch;
  logic [ENGINES-1:0]                  engine_sts_window;
  logic [ENGINES-1:0]                  engine_sts_drop;

  // Merge ports
  logic                                merge_ord_valid;
  logic                                merge_ord_ready;
  logic [1:0]                          merge_ord_engine;
  logic [TAG_W-1:0]                    merge_ord_tag;
  logic                                merge_aln_valid;
  logic                                merge_aln_ready;
  logic [LANES-1:0]                    merge_aln_mask;
  logic                                merge_ras_valid;
  logic [LANES-1:0]                    merge_ras_mask;
  logic [LANES*DRAW_W-1:0]             merge_ras_draw;
  logic [LANES*INST_W-1:0]             merge_ras_inst;
  logic [LANES*PRIM_W-1:0]             merge_ras_prim;
  logic [2:0]                          merge_sts_ids;
  logic                                merge_sts_header_drop;

  // Core-side registers
  logic                                count_enable;
  logic                                count_clear;
  logic [COUNTERS-1:0][COUNTER_W-1:0]  counters;
  logic [ERROR_W-1:0]                  error;

  // Crossings
  logic                                config_request;
  logic [LIMIT_W+1:0]                  config_data;
  logic                                config_ack;
  logic                                snapshot_request;
  logic                                snapshot_ack;
  logic [SNAPSHOT_W-1:0]               snapshot;

  // hclk side
  logic                                core_alive;
  logic                                reg_write;
  logic                                reg_read;
  logic [4:0]                          reg_index;
  logic [1:0]                          control;
  logic [LIMIT_W-1:0]                  limit;
  logic                                config_change;
  logic                                config_busy;
  logic [SNAPSHOT_W-1:0]               status_copy;
  logic                                copied;
  logic                                core_ready;

  // ==========================================================================
  // Core reset
  // ==========================================================================

  sbt_top_reset u_reset (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .test_mode    (test_mode),
    .core_reset_n (core_reset_n),
    .port_enable  (port_enable),
    .engine_rst_n (engine_rst_n),
    .merge_rst_n  (merge_rst_n)
  );

  // ==========================================================================
  // South pin registers
  // ==========================================================================

  sbt_top_capture_port u_capture0 (
    .core_clk    (core_clk),
    .port_enable (port_enable),
    .pin_valid   (cap0_valid),
    .pin_ready   (cap0_ready),
    .pin_mask    (cap0_mask),
    .pin_tag     (cap0_tag),
    .pin_last    (cap0_last),
    .pin_draw    (cap0_draw),
    .pin_inst    (cap0_inst),
    .pin_prim    (cap0_prim),
    .cap_valid   (engine_cap_valid[0]),
    .cap_ready   (engine_cap_ready[0]),
    .cap_mask    (engine_cap_mask[0]),
    .cap_tag     (engine_cap_tag[0]),
    .cap_last    (engine_cap_last[0]),
    .cap_draw    (engine_cap_draw[0]),
    .cap_inst    (engine_cap_inst[0]),
    .cap_prim    (engine_cap_prim[0])
  );

  sbt_top_capture_port u_capture1 (
    .core_clk    (core_clk),
    .port_enable (port_enable),
    .pin_valid   (cap1_valid),
    .pin_ready   (cap1_ready),
    .pin_mask    (cap1_mask),
    .pin_tag     (cap1_tag),
    .pin_last    (cap1_last),
    .pin_draw    (cap1_draw),
    .pin_inst    (cap1_inst),
    .pin_prim    (cap1_prim),
    .cap_valid   (engine_cap_valid[1]),
    .cap_ready   (engine_cap_ready[1]),
    .cap_mask    (engine_cap_mask[1]),
    .cap_tag     (engine_cap_tag[1]),
    .cap_last    (engine_cap_last[1]),
    .cap_draw    (engine_cap_draw[1]),
    .cap_inst    (engine_cap_inst[1]),
    .cap_prim    (engine_cap_prim[1])
  );

  sbt_top_capture_port u_capture2 (
    .core_clk    (core_clk),
    .port_enable (port_enable),
    .pin_valid   (cap2_valid),
    .pin_ready   (cap2_ready),
    .pin_mask    (cap2_mask),
    .pin_tag     (cap2_tag),
    .pin_last    (cap2_last),
    .pin_draw    (cap2_draw),
    .pin_inst    (cap2_inst),
    .pin_prim    (cap2_prim),
    .cap_valid   (engine_cap_valid[2]),
    .cap_ready   (engine_cap_ready[2]),
    .cap_mask    (engine_cap_mask[2]),
    .cap_tag     (engine_cap_tag[2]),
    .cap_last    (engine_cap_last[2]),
    .cap_draw    (engine_cap_draw[2]),
    .cap_inst    (engine_cap_inst[2]),
    .cap_prim    (engine_cap_prim[2])
  );

  sbt_top_capture_port u_capture3 (
    .core_clk    (core_clk),
    .port_enable (port_enable),
    .pin_valid   (cap3_valid),
    .pin_ready   (cap3_ready),
    .pin_mask    (cap3_mask),
    .pin_tag     (cap3_tag),
    .pin_last    (cap3_last),
    .pin_draw    (cap3_draw),
    .pin_inst    (cap3_inst),
    .pin_prim    (cap3_prim),
    .cap_valid   (engine_cap_valid[3]),
    .cap_ready   (engine_cap_ready[3]),
    .cap_mask    (engine_cap_mask[3]),
    .cap_tag     (engine_cap_tag[3]),
    .cap_last    (engine_cap_last[3]),
    .cap_draw    (engine_cap_draw[3]),
    .cap_inst    (engine_cap_inst[3]),
    .cap_prim    (engine_cap_prim[3])
  );

  sbt_top_order_port u_order (
    .core_clk       (core_clk),
    .port_enable    (port_enable),
    .pin_ord_valid  (ord_valid),
    .pin_ord_ready  (ord_ready),
    .pin_ord_engine (ord_engine),
    .pin_ord_tag    (ord_tag),
    .pin_aln_valid  (aln_valid),
    .pin_aln_ready  (aln_ready),
    .pin_aln_mask   (aln_mask),
    .ord_valid      (merge_ord_valid),
    .ord_ready      (merge_ord_ready),
    .ord_engine     (merge_ord_engine),
    .ord_tag        (merge_ord_tag),
    .aln_valid      (merge_aln_valid),
    .aln_ready      (merge_aln_ready),
    .aln_mask       (merge_aln_mask)
  );

  sbt_top_raster_port u_raster (
    .core_clk    (core_clk),
    .port_enable (port_enable),
    .ras_valid   (merge_ras_valid),
    .ras_mask    (merge_ras_mask),
    .ras_draw    (merge_ras_draw),
    .ras_inst    (merge_ras_inst),
    .ras_prim    (merge_ras_prim),
    .pin_valid   (ras_valid),
    .pin_mask    (ras_mask),
    .pin_draw    (ras_draw),
    .pin_inst    (ras_inst),
    .pin_prim    (ras_prim)
  );

  // ==========================================================================
  // Engine partitions
  // ==========================================================================

  sbt_engine u_engine0 (
    .core_clk       (core_clk),
    .rst_n          (engine_rst_n[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0]),
    .cap_valid      (engine_cap_valid[0]),
    .cap_ready      (engine_cap_ready[0]),
    .cap_mask       (engine_cap_mask[0]),
    .cap_tag        (engine_cap_tag[0]),
    .cap_last       (engine_cap_last[0]),
    .cap_draw       (engine_cap_draw[0]),
    .cap_inst       (engine_cap_inst[0]),
    .cap_prim       (engine_cap_prim[0]),
    .req_valid      (req_valid[0]),
    .req_tag        (req_tag[0*TAG_W +: TAG_W]),
    .req_grant      (req_grant[0*GRANT_W +: GRANT_W]),
    .req_phase      (req_phase[0*2 +: 2]),
    .req_follow     (req_follow[0]),
    .req_room       (req_room[0*2 +: 2]),
    .req_join       (req_join[0]),
    .req_credit     (req_credit[0]),
    .run_valid      (run_valid[0]),
    .run_count      (run_count[0*3 +: 3]),
    .run_slots      (run_slots[0*4 +: 4]),
    .run_data       (run_data[0*LANES*RUN_W +: LANES*RUN_W]),
    .run_base       (run_base[0*PRIM_W +: PRIM_W]),
    .run_first      (run_first[0]),
    .run_next       (run_next[0*4 +: 4]),
    .run_last       (run_last[0]),
    .run_end        (run_end[0]),
    .run_drop       (run_drop[0]),
    .run_done_valid (run_done_valid[0]),
    .run_done_tag   (run_done_tag[0*TAG_W +: TAG_W]),
    .run_done_count (run_done_count[0*RUN_COUNT_W +: RUN_COUNT_W]),
    .cfg_limit      (engine_limit[0]),
    .sts_prims      (engine_sts_prims[0]),
    .sts_runs       (engine_sts_runs[0]),
    .sts_batch      (engine_sts_batch[0]),
    .sts_window     (engine_sts_window[0]),
    .sts_drop       (engine_sts_drop[0])
  );

  sbt_engine u_engine1 (
    .core_clk       (core_clk),
    .rst_n          (engine_rst_n[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .cap_valid      (engine_cap_valid[1]),
    .cap_ready      (engine_cap_ready[1]),
    .cap_mask       (engine_cap_mask[1]),
    .cap_tag        (engine_cap_tag[1]),
    .cap_last       (engine_cap_last[1]),
    .cap_draw       (engine_cap_draw[1]),
    .cap_inst       (engine_cap_inst[1]),
    .cap_prim       (engine_cap_prim[1]),
    .req_valid      (req_valid[1]),
    .req_tag        (req_tag[1*TAG_W +: TAG_W]),
    .req_grant      (req_grant[1*GRANT_W +: GRANT_W]),
    .req_phase      (req_phase[1*2 +: 2]),
    .req_follow     (req_follow[1]),
    .req_room       (req_room[1*2 +: 2]),
    .req_join       (req_join[1]),
    .req_credit     (req_credit[1]),
    .run_valid      (run_valid[1]),
    .run_count      (run_count[1*3 +: 3]),
    .run_slots      (run_slots[1*4 +: 4]),
    .run_data       (run_data[1*LANES*RUN_W +: LANES*RUN_W]),
    .run_base       (run_base[1*PRIM_W +: PRIM_W]),
    .run_first      (run_first[1]),
    .run_next       (run_next[1*4 +: 4]),
    .run_last       (run_last[1]),
    .run_end        (run_end[1]),
    .run_drop       (run_drop[1]),
    .run_done_valid (run_done_valid[1]),
    .run_done_tag   (run_done_tag[1*TAG_W +: TAG_W]),
    .run_done_count (run_done_count[1*RUN_COUNT_W +: RUN_COUNT_W]),
    .cfg_limit      (engine_limit[1]),
    .sts_prims      (engine_sts_prims[1]),
    .sts_runs       (engine_sts_runs[1]),
    .sts_batch      (engine_sts_batch[1]),
    .sts_window     (engine_sts_window[1]),
    .sts_drop       (engine_sts_drop[1])
  );

  sbt_engine u_engine2 (
    .core_clk       (core_clk),
    .rst_n          (engine_rst_n[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .cap_valid      (engine_cap_valid[2]),
    .cap_ready      (engine_cap_ready[2]),
    .cap_mask       (engine_cap_mask[2]),
    .cap_tag        (engine_cap_tag[2]),
    .cap_last       (engine_cap_last[2]),
    .cap_draw       (engine_cap_draw[2]),
    .cap_inst       (engine_cap_inst[2]),
    .cap_prim       (engine_cap_prim[2]),
    .req_valid      (req_valid[2]),
    .req_tag        (req_tag[2*TAG_W +: TAG_W]),
    .req_grant      (req_grant[2*GRANT_W +: GRANT_W]),
    .req_phase      (req_phase[2*2 +: 2]),
    .req_follow     (req_follow[2]),
    .req_room       (req_room[2*2 +: 2]),
    .req_join       (req_join[2]),
    .req_credit     (req_credit[2]),
    .run_valid      (run_valid[2]),
    .run_count      (run_count[2*3 +: 3]),
    .run_slots      (run_slots[2*4 +: 4]),
    .run_data       (run_data[2*LANES*RUN_W +: LANES*RUN_W]),
    .run_base       (run_base[2*PRIM_W +: PRIM_W]),
    .run_first      (run_first[2]),
    .run_next       (run_next[2*4 +: 4]),
    .run_last       (run_last[2]),
    .run_end        (run_end[2]),
    .run_drop       (run_drop[2]),
    .run_done_valid (run_done_valid[2]),
    .run_done_tag   (run_done_tag[2*TAG_W +: TAG_W]),
    .run_done_count (run_done_count[2*RUN_COUNT_W +: RUN_COUNT_W]),
    .cfg_limit      (engine_limit[2]),
    .sts_prims      (engine_sts_prims[2]),
    .sts_runs       (engine_sts_runs[2]),
    .sts_batch      (engine_sts_batch[2]),
    .sts_window     (engine_sts_window[2]),
    .sts_drop       (engine_sts_drop[2])
  );

  sbt_engine u_engine3 (
    .core_clk       (core_clk),
    .rst_n          (engine_rst_n[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .cap_valid      (engine_cap_valid[3]),
    .cap_ready      (engine_cap_ready[3]),
    .cap_mask       (engine_cap_mask[3]),
    .cap_tag        (engine_cap_tag[3]),
    .cap_last       (engine_cap_last[3]),
    .cap_draw       (engine_cap_draw[3]),
    .cap_inst       (engine_cap_inst[3]),
    .cap_prim       (engine_cap_prim[3]),
    .req_valid      (req_valid[3]),
    .req_tag        (req_tag[3*TAG_W +: TAG_W]),
    .req_grant      (req_grant[3*GRANT_W +: GRANT_W]),
    .req_phase      (req_phase[3*2 +: 2]),
    .req_follow     (req_follow[3]),
    .req_room       (req_room[3*2 +: 2]),
    .req_join       (req_join[3]),
    .req_credit     (req_credit[3]),
    .run_valid      (run_valid[3]),
    .run_count      (run_count[3*3 +: 3]),
    .run_slots      (run_slots[3*4 +: 4]),
    .run_data       (run_data[3*LANES*RUN_W +: LANES*RUN_W]),
    .run_base       (run_base[3*PRIM_W +: PRIM_W]),
    .run_first      (run_first[3]),
    .run_next       (run_next[3*4 +: 4]),
    .run_last       (run_last[3]),
    .run_end        (run_end[3]),
    .run_drop       (run_drop[3]),
    .run_done_valid (run_done_valid[3]),
    .run_done_tag   (run_done_tag[3*TAG_W +: TAG_W]),
    .run_done_count (run_done_count[3*RUN_COUNT_W +: RUN_COUNT_W]),
    .cfg_limit      (engine_limit[3]),
    .sts_prims      (engine_sts_prims[3]),
    .sts_runs       (engine_sts_runs[3]),
    .sts_batch      (engine_sts_batch[3]),
    .sts_window     (engine_sts_window[3]),
    .sts_drop       (engine_sts_drop[3])
  );

  // ==========================================================================
  // Merge partition
  // ==========================================================================

  sbt_merge u_merge (
    .core_clk        (core_clk),
    .rst_n           (merge_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[19:16]),
    .scan_out        (scan_out[19:16]),
    .ord_valid       (merge_ord_valid),
    .ord_ready       (merge_ord_ready),
    .ord_engine      (merge_ord_engine),
    .ord_tag         (merge_ord_tag),
    .aln_valid       (merge_aln_valid),
    .aln_ready       (merge_aln_ready),
    .aln_mask        (merge_aln_mask),
    .ras_valid       (merge_ras_valid),
    .ras_mask        (merge_ras_mask),
    .ras_draw        (merge_ras_draw),
    .ras_inst        (merge_ras_inst),
    .ras_prim        (merge_ras_prim),
    .req_valid       (req_valid),
    .req_tag         (req_tag),
    .req_grant       (req_grant),
    .req_phase       (req_phase),
    .req_follow      (req_follow),
    .req_room        (req_room),
    .req_join        (req_join),
    .req_credit      (req_credit),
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
    .run_done_valid  (run_done_valid),
    .run_done_tag    (run_done_tag),
    .run_done_count  (run_done_count),
    .sts_ids         (merge_sts_ids),
    .sts_header_drop (merge_sts_header_drop)
  );

  // Top chains are stitched after placement
  assign scan_out[23:20] = '0;

  // ==========================================================================
  // Core-side status and configuration
  // ==========================================================================

  sbt_top_counters u_counters (
    .core_clk              (core_clk),
    .core_reset_n          (core_reset_n),
    .count_enable          (count_enable),
    .count_clear           (count_clear),
    .engine_sts_prims      (engine_sts_prims),
    .engine_sts_runs       (engine_sts_runs),
    .engine_sts_batch      (engine_sts_batch),
    .engine_sts_window     (engine_sts_window),
    .engine_sts_drop       (engine_sts_drop),
    .merge_sts_ids         (merge_sts_ids),
    .merge_sts_header_drop (merge_sts_header_drop),
    .counters              (counters),
    .error                 (error)
  );

  sbt_top_config_take u_config_take (
    .core_clk       (core_clk),
    .core_reset_n   (core_reset_n),
    .config_request (config_request),
    .config_data    (config_data),
    .config_ack     (config_ack),
    .count_enable   (count_enable),
    .count_clear    (count_clear),
    .engine_limit   (engine_limit)
  );

  sbt_top_snapshot_take #(.WIDTH(SNAPSHOT_W)) u_snapshot_take (
    .core_clk         (core_clk),
    .core_reset_n     (core_reset_n),
    .scan_en          (scan_en),
    .live             ({error, counters}),
    .snapshot_request (snapshot_request),
    .snapshot_ack     (snapshot_ack),
    .snapshot         (snapshot)
  );

  // ==========================================================================
  // AHB-Lite slave and register file
  // ==========================================================================

  sbt_sync #(.WIDTH(1)) u_alive_sync (
    .clk (hclk),
    .d   (port_enable),
    .q   (core_alive)
  );

  sbt_ahb_slave u_ahb_slave (
    .hclk         (hclk),
    .ahb_resetn   (ahb_resetn),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_ready    (ahb_ready),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .core_ready   (core_ready),
    .reg_write    (reg_write),
    .reg_read     (reg_read),
    .reg_index    (reg_index)
  );

  sbt_top_regfile u_regfile (
    .hclk          (hclk),
    .ahb_resetn    (ahb_resetn),
    .scan_en       (scan_en),
    .reg_write     (reg_write),
    .reg_read      (reg_read),
    .reg_index     (reg_index),
    .ahb_wdata     (ahb_wdata),
    .ahb_rdata     (ahb_rdata),
    .ahb_irq       (ahb_irq),
    .control       (control),
    .limit         (limit),
    .config_change (config_change),
    .config_busy   (config_busy),
    .core_alive    (core_alive),
    .core_ready    (core_ready),
    .copied        (copied),
    .counters      (status_copy[COUNTERS*COUNTER_W-1:0]),
    .error         (status_copy[SNAPSHOT_W-1:COUNTERS*COUNTER_W])
  );

  sbt_top_config_send u_config_send (
    .hclk           (hclk),
    .ahb_resetn     (ahb_resetn),
    .control        (control),
    .limit          (limit),
    .config_change  (config_change),
    .core_alive     (core_alive),
    .config_busy    (config_busy),
    .config_request (config_request),
    .config_data    (config_data),
    .config_ack     (config_ack)
  );

  sbt_top_snapshot_copy #(.WIDTH(SNAPSHOT_W)) u_snapshot_copy (
    .hclk             (hclk),
    .ahb_resetn       (ahb_resetn),
    .scan_en          (scan_en),
    .core_alive       (core_alive),
    .snapshot_request (snapshot_request),
    .snapshot_ack     (snapshot_ack),
    .snapshot         (snapshot),
    .copy             (status_copy),
    .copied           (copied),
    .core_ready       (core_ready)
  );

endmodule
