// ============================================================================
// sbt_top_raster_port.sv : raster output pin registers
// ============================================================================
module sbt_top_raster_port
  import sbt_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      port_enable,

  // Merge partition
  input  logic                      ras_valid,
  input  logic [LANES-1:0]          ras_mask,
  input  logic [LANES*DRAW_W-1:0]   ras_draw,
  input  logic [LANES*INST_W-1:0]   ras_inst,
  input  logic [LANES*PRIM_W-1:0]   ras_prim,

  // Pins
  output logic                      pin_valid,
  output logic [LANES-1:0]          pin_mask,
  output logic [LANES*DRAW_W-1:0]   pin_draw,
  output logic [LANES*INST_W-1:0]   pin_inst,
  output logic [LANES*PRIM_W-1:0]   pin_prim
);

  // Control
  always_ff @(posedge core_clk) begin
    pin_valid <= port_enable & ras_valid;
    pin_mask  <= {LANES{port_enable}} & ras_mask;
  end

  // Lane data
  always_ff @(posedge core_clk) begin
    pin_draw <= ras_draw;
    pin_inst <= ras_inst;
    pin_prim <= ras_prim;
  end

endmodule
