// ============================================================================
// sbt_engine_admit.sv : batch opening, run space and lane packing
// ============================================================================
module sbt_engine_admit
  import sbt_pkg::*;
#(
  parameter int INDEX_W = $clog2(DESCRIPTORS)
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Capture FIFO head
  input  logic                    head_valid,
  input  logic [3:0]              head_mask,
  input  logic [TAG_W-1:0]        head_tag,
  input  logic                    head_last,
  input  logic [3:0][DRAW_W-1:0]  head_draw,
  input  logic [3:0][INST_W-1:0]  head_inst,
  input  logic [3:0][PRIM_W-1:0]  head_prim,
  output logic                    pop,

  // Descriptor allocation
  input  logic                    open_ok,
  input  logic [INDEX_W-1:0]      tail_index,
  output logic                    alloc_valid,
  output logic [TAG_W-1:0]        alloc_tag,

  // Run table reservation
  input  logic [2:0]              returned,
  input  logic [9:0]              freed,

  // Fold stage register
  output logic                    fold_valid,
  output logic                    fold_first,
  output logic                    fold_last,
  output logic [2:0]              fold_count,
  output logic [INDEX_W-1:0]      fold_batch,
  output logic [3:0][DRAW_W-1:0]  fold_draw,
  output logic [3:0][INST_W-1:0]  fold_inst,
  output logic [3:0][PRIM_W-1:0]  fold_prim,
  output logic [PRIM_W-1:0]       fold_base,

  output logic [2:0]              sts_prims
);

  // Every lane may start a run, so a beat reserves one entry a lane
  localparam int RESERVE_LIMIT = RUN_TABLE_DEPTH - 1 - LANES;

  logic                   expect_first;
  logic [INDEX_W-1:0]     open_index;
  logic [9:0]             reserved;
  logic [9:0]             reserved_next;
  logic                   space_ok;
  logic                   admit;
  logic [2:0]             lanes;
  logic [3:0][1:0]        rank;
  logic [1:0]             position;
  logic [3:0][DRAW_W-1:0] packed_draw;
  logic [3:0][INST_W-1:0] packed_inst;
  logic [3:0][PRIM_W-1:0] packed_prim;
  logic                   fold_clk;
  logic [PRIM_W-1:0]      batch_base;

  // --------------------------------------------------------------------------
  // Admission
  // --------------------------------------------------------------------------
  assign admit       = head_valid & space_ok & (~expect_first | open_ok);
  assign pop         = admit;
  assign alloc_valid = admit & expect_first;
  assign alloc_tag   = head_tag;

  always_comb begin
    lanes = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lanes = lanes + 3'(head_mask[lane]);
    end
  end

  // The run table holds at most RUN_TABLE_DEPTH - 1 runs, so a read pointer
  // never meets the write pointer of a full table.
  always_comb begin
    reserved_next = reserved - 10'(returned) - freed;
    if (admit) begin
      reserved_next = reserved_next + 10'(lanes);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_first <= 1'b1;
      open_index   <= '0;
      reserved     <= '0;
      space_ok     <= 1'b1;
      sts_prims    <= '0;
    end else begin
      reserved  <= reserved_next;
      space_ok  <= (reserved_next <= 10'(RESERVE_LIMIT));
      sts_prims <= admit ? lanes : 3'd0;
      if (admit) begin
        expect_first <= head_last;
      end
      if (alloc_valid) begin
        open_index <= tail_index;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lane packing
  // --------------------------------------------------------------------------
  always_comb begin
    position = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      rank[lane] = position;
      position   = position + 2'(head_mask[lane]);
    end
  end

  always_comb begin
    packed_draw = '0;
    packed_inst = '0;
    packed_prim = '0;
    for (int slot = 0; slot < LANES; slot++) begin
      for (int lane = slot; lane < LANES; lane++) begin
        if (head_mask[lane] && rank[lane] == 2'(slot)) begin
          packed_draw[slot] = packed_draw[slot] | head_draw[lane];
          packed_inst[slot] = packed_inst[slot] | head_inst[lane];
          packed_prim[slot] = packed_prim[slot] | head_prim[lane];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Fold stage register
  // --------------------------------------------------------------------------
  sbt_clock_gate u_fold_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (admit),
    .scan_en (scan_en),
    .gclk    (fold_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fold_valid <= 1'b0;
    end else begin
      fold_valid <= admit;
    end
  end

  always_ff @(posedge fold_clk) begin
    if (!rst_n) begin
      fold_first <= 1'b0;
      fold_last  <= 1'b0;
      fold_count <= '0;
      fold_batch <= '0;
    end else begin
      fold_first <= expect_first;
      fold_last  <= head_last;
      fold_count <= lanes;
      fold_batch <= expect_first ? tail_index : open_index;
    end
  end

  // The batch base travels with each beat, so the fold stage subtracts
  // without a select in front
  always_ff @(posedge fold_clk) begin
    fold_draw <= packed_draw;
    fold_inst <= packed_inst;
    fold_prim <= packed_prim;
    fold_base <= expect_first ? packed_prim[0] : batch_base;
    if (expect_first) begin
      batch_base <= packed_prim[0];
    end
  end

endmodule
