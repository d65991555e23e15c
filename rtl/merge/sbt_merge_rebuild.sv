// ============================================================================
// sbt_merge_rebuild.sv : absolute IDs, lane alignment and raster registers
// ============================================================================
module sbt_merge_rebuild
  import sbt_pkg::*;
(
  input  logic                              core_clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic                              lane_valid,
  input  logic [LANES-1:0]                  lane_mask,
  input  logic [LANES*2-1:0]                lane_bank,
  input  logic [LANES*4-1:0]                lane_position,
  input  logic [PREFETCH_BANKS*RUN_W-1:0]   read_data,

  input  logic                              base_push,
  input  logic [3:0]                        base_index,
  input  logic [PRIM_W-1:0]                 base_value,

  output logic                              ras_valid,
  output logic [LANES-1:0]                  ras_mask,
  output logic [LANES*DRAW_W-1:0]           ras_draw,
  output logic [LANES*INST_W-1:0]           ras_inst,
  output logic [LANES*PRIM_W-1:0]           ras_prim,
  output logic [2:0]                        sts_ids
);

  // ==========================================================================
  // Base queue
  // ==========================================================================

  logic [PRIM_W-1:0] base_entry [BASE_QUEUE];
  logic              base_clk;

  sbt_clock_gate u_base_gate (
    .clk     (core_clk),
    .rst_n   (rst_n),
    .enable  (base_push),
    .scan_en (scan_en),
    .gclk    (base_clk)
  );

  always_ff @(posedge base_clk) begin
    if (base_push) begin
      base_entry[base_index] <= base_value;
    end
  end

  // ==========================================================================
  // Run entry select (M5)
  // ==========================================================================

  // Buffer data is used straight from the macros, so this stage only picks
  // each lane's entry and looks up its batch base.
  logic                 select_valid;
  logic [LANES-1:0]     select_mask;
  logic [DRAW_W-1:0]    select_draw     [LANES];
  logic [INST_W-1:0]    select_inst     [LANES];
  logic [OFFSET_W-1:0]  select_offset   [LANES];
  logic [3:0]           select_position [LANES];
  logic [PRIM_W-1:0]    select_base     [LANES];
  logic                 select_clk;

  sbt_clock_gate u_select_gate (
    .clk     (core_clk),
    .rst_n   (rst_n),
    .enable  (lane_valid),
    .scan_en (scan_en),
    .gclk    (select_clk)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= lane_valid;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_select
    /* verilator lint_off UNUSEDSIGNAL */
    logic [RUN_W-1:0] entry;
    /* verilator lint_on UNUSEDSIGNAL */

    assign entry = read_data[lane_bank[l*2 +: 2]*RUN_W +: RUN_W];

    // Clear lanes are zeroed here, so the next stage is the adder alone
    always_ff @(posedge select_clk) begin
      select_draw[l]     <= lane_mask[l] ? entry[63:48] : '0;
      select_inst[l]     <= lane_mask[l] ? entry[47:32] : '0;
      select_offset[l]   <= lane_mask[l] ? entry[31:16] : '0;
      select_position[l] <= lane_mask[l] ? lane_position[l*4 +: 4] : '0;
      select_base[l]     <= lane_mask[l] ? base_entry[entry[3:0]] : '0;
    end
  end

  always_ff @(posedge select_clk) begin
    select_mask <= lane_mask;
  end

  // ==========================================================================
  // Raster registers (M6)
  // ==========================================================================

  logic raster_clk;

  sbt_clock_gate u_raster_gate (
    .clk     (core_clk),
    .rst_n   (rst_n),
    .enable  (select_valid),
    .scan_en (scan_en),
    .gclk    (raster_clk)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ras_valid <= 1'b0;
      ras_mask  <= '0;
      sts_ids   <= '0;
    end else begin
      ras_valid <= select_valid;
      ras_mask  <= select_valid ? select_mask : '0;
      sts_ids   <= select_valid ? 3'(select_mask[0]) + 3'(select_mask[1])
                                  + 3'(select_mask[2]) + 3'(select_mask[3]) : 3'd0;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_raster
    always_ff @(posedge raster_clk) begin
      ras_draw[l*DRAW_W +: DRAW_W] <= select_draw[l];
      ras_inst[l*INST_W +: INST_W] <= select_inst[l];
      ras_prim[l*PRIM_W +: PRIM_W] <= select_base[l] + PRIM_W'(select_offset[l]) + PRIM_W'(select_position[l]);
    end
  end

endmodule
