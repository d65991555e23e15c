// ============================================================================
// sbt_engine_fold.sv : run detection, offsets and the open run
// ============================================================================
module sbt_engine_fold
  import sbt_pkg::*;
#(
  parameter int INDEX_W = $clog2(DESCRIPTORS)
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Fold stage register
  input  logic                    fold_valid,
  input  logic                    fold_first,
  input  logic                    fold_last,
  input  logic [2:0]              fold_count,
  input  logic [INDEX_W-1:0]      fold_batch,
  input  logic [3:0][DRAW_W-1:0]  fold_draw,
  input  logic [3:0][INST_W-1:0]  fold_inst,
  input  logic [3:0][PRIM_W-1:0]  fold_prim,
  input  logic [PRIM_W-1:0]       fold_base,

  // Open-run flush from the run reader
  input  logic                    flush_valid,
  input  logic [INDEX_W-1:0]      flush_batch,

  // Batch base to the descriptors
  output logic                    base_valid,
  output logic [INDEX_W-1:0]      base_index,
  output logic [PRIM_W-1:0]       base_value,

  // Build stage register
  output logic                    build_valid,
  output logic                    build_first,
  output logic                    build_last,
  output logic [INDEX_W-1:0]      build_batch,
  output logic [4:0]              build_close,
  output logic [4:0][RUN_W-1:0]   build_entry,

  output logic [2:0]              returned,
  output logic                    sts_window
);

  localparam int LEN_W = $clog2(MAX_RUN_LENGTH + 1);

  // Open run and last primitive
  logic                       open_valid;
  logic [LEN_W-1:0]           open_length;
  logic [OFFSET_W-1:0]        open_offset;
  logic [INDEX_W-1:0]         open_batch;
  logic [DRAW_W-1:0]          last_draw;
  logic [INST_W-1:0]          last_inst;
  logic [PRIM_W-1:0]          last_prim;

  logic [3:0]                 lane_valid;
  logic [3:0][OFFSET_W-1:0]   distance;
  logic [3:0]                 borrow;
  logic [PRIM_W-OFFSET_W-1:0] base_high;
  logic [PRIM_W-OFFSET_W-1:0] base_high_next;
  logic [3:0]                 window;
  logic                       flush_now;
  logic                       carried;
  logic [3:0]                 same;
  logic [3:0]                 at_limit;
  logic [3:0]                 continues;
  logic [3:0]                 through;
  logic                       joinable;
  logic                       through_now;
  logic [LEN_W-1:0]           length_now;
  logic [OFFSET_W-1:0]        offset_now;
  logic [3:0]                 starts;
  logic [3:0][LEN_W-1:0]      run_length;
  logic [3:0][OFFSET_W-1:0]   run_offset;
  logic [3:0]                 close_after;
  logic                       close_open;
  logic                       end_close;
  logic [3:0]                 starts_next;
  logic [1:0]                 last_lane;
  logic [2:0]                 continued;
  logic                       build_clk;

  // --------------------------------------------------------------------------
  // Offsets and window check
  // --------------------------------------------------------------------------
  // An ID is inside the window when its upper half equals the base's, or
  // the base's plus one where the lower half borrows. Comparing halves is
  // faster than a 32-bit subtraction.
  assign base_high      = fold_base[PRIM_W-1:OFFSET_W];
  assign base_high_next = base_high + 1'b1;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_valid[lane] = fold_valid & (3'(lane) < fold_count);
      distance[lane]   = fold_prim[lane][OFFSET_W-1:0] - fold_base[OFFSET_W-1:0];
      borrow[lane]     = fold_prim[lane][OFFSET_W-1:0] < fold_base[OFFSET_W-1:0];
      window[lane]     = lane_valid[lane] &
                         (borrow[lane] ? (fold_prim[lane][PRIM_W-1:OFFSET_W] != base_high_next)
                                       : (fold_prim[lane][PRIM_W-1:OFFSET_W] != base_high));
    end
  end

  // --------------------------------------------------------------------------
  // Run continuation
  // --------------------------------------------------------------------------
  assign flush_now = flush_valid & open_valid & (flush_batch == open_batch);
  assign carried   = open_valid & ~flush_now & fold_valid & ~fold_first;

  always_comb begin
    same[0] = (fold_draw[0] == last_draw) &
              (fold_inst[0] == last_inst) &
              (fold_prim[0] == last_prim + 1'b1);
    for (int lane = 1; lane < LANES; lane++) begin
      same[lane] = (fold_draw[lane] == fold_draw[lane-1]) &
                   (fold_inst[lane] == fold_inst[lane-1]) &
                   (fold_prim[lane] == fold_prim[lane-1] + 1'b1);
    end
  end

  // Only the carried run can reach the length limit inside a beat
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      at_limit[lane] = (open_length == LEN_W'(MAX_RUN_LENGTH - 1 - lane));
    end
  end

  always_comb begin
    joinable    = carried;
    through_now = carried;
    length_now  = open_length;
    offset_now  = open_offset;
    for (int lane = 0; lane < LANES; lane++) begin
      continues[lane]  = lane_valid[lane] & same[lane] & joinable;
      through_now      = through_now & continues[lane];
      length_now       = continues[lane] ? length_now + 1'b1 : LEN_W'(1);
      offset_now       = continues[lane] ? offset_now : distance[lane];
      through[lane]    = through_now;
      run_length[lane] = length_now;
      run_offset[lane] = offset_now;
      joinable         = ~(through_now & at_limit[lane]);
    end
    starts = lane_valid & ~continues;
  end

  // --------------------------------------------------------------------------
  // Run closing
  // --------------------------------------------------------------------------
  assign last_lane  = 2'(fold_count - 1'b1);
  assign close_open = open_valid & (flush_now | (fold_valid & ~continues[0]));

  // The first beat of a batch closes its last run, to bound first-ID latency
  assign end_close   = fold_first | fold_last;
  assign starts_next = starts >> 1;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (2'(lane) == last_lane) begin
        close_after[lane] = lane_valid[lane] & (end_close | (through[lane] & at_limit[lane]));
      end else begin
        close_after[lane] = lane_valid[lane] & starts_next[lane];
      end
    end
  end

  always_comb begin
    continued = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      continued = continued + 3'(continues[lane]);
    end
  end

  // --------------------------------------------------------------------------
  // Open run state
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_valid  <= 1'b0;
      open_length <= '0;
      open_offset <= '0;
      open_batch  <= '0;
    end else if (fold_valid) begin
      open_valid  <= ~close_after[last_lane];
      open_length <= run_length[last_lane];
      open_offset <= run_offset[last_lane];
      open_batch  <= fold_batch;
    end else if (flush_now) begin
      open_valid  <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fold_valid) begin
      last_draw <= fold_draw[last_lane];
      last_inst <= fold_inst[last_lane];
      last_prim <= fold_prim[last_lane];
    end
  end

  assign base_valid = fold_valid & fold_first;
  assign base_index = fold_batch;
  assign base_value = fold_prim[0];

  // --------------------------------------------------------------------------
  // Build stage register
  // --------------------------------------------------------------------------
  sbt_clock_gate u_build_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (fold_valid | flush_now),
    .scan_en (scan_en),
    .gclk    (build_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      build_valid <= 1'b0;
      build_close <= '0;
      returned    <= '0;
      sts_window  <= 1'b0;
    end else begin
      build_valid <= fold_valid | flush_now;
      build_close <= {close_after, close_open};
      returned    <= continued;
      sts_window  <= |window;
    end
  end

  always_ff @(posedge build_clk) begin
    if (!rst_n) begin
      build_first <= 1'b0;
      build_last  <= 1'b0;
      build_batch <= '0;
    end else begin
      build_first <= fold_valid & fold_first;
      build_last  <= fold_valid & fold_last;
      build_batch <= fold_valid ? fold_batch : open_batch;
    end
  end

  always_ff @(posedge build_clk) begin
    build_entry[0] <= {last_draw, last_inst, open_offset, LENGTH_W'(open_length)};
    for (int lane = 0; lane < LANES; lane++) begin
      build_entry[lane+1] <= {fold_draw[lane], fold_inst[lane], run_offset[lane],
                              LENGTH_W'(run_length[lane])};
    end
  end

endmodule
