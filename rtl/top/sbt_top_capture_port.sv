// ============================================================================
// sbt_top_capture_port.sv : capture pin registers for one engine
// ============================================================================
module sbt_top_capture_port
  import sbt_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      port_enable,

  // Pins
  input  logic                      pin_valid,
  output logic                      pin_ready,
  input  logic [LANES-1:0]          pin_mask,
  input  logic [TAG_W-1:0]          pin_tag,
  input  logic                      pin_last,
  input  logic [LANES*DRAW_W-1:0]   pin_draw,
  input  logic [LANES*INST_W-1:0]   pin_inst,
  input  logic [LANES*PRIM_W-1:0]   pin_prim,

  // Engine partition
  output logic                      cap_valid,
  input  logic                      cap_ready,
  output logic [LANES-1:0]          cap_mask,
  output logic [TAG_W-1:0]          cap_tag,
  output logic                      cap_last,
  output logic [LANES*DRAW_W-1:0]   cap_draw,
  output logic [LANES*INST_W-1:0]   cap_inst,
  output logic [LANES*PRIM_W-1:0]   cap_prim
);

  logic                    transfer;
  logic                    beat_valid;
  logic [LANES-1:0]        beat_mask;
  logic [TAG_W-1:0]        beat_tag;
  logic                    beat_last;
  logic [LANES*DRAW_W-1:0] beat_draw;
  logic [LANES*INST_W-1:0] beat_inst;
  logic [LANES*PRIM_W-1:0] beat_prim;

  assign transfer = pin_valid & pin_ready;

  // Ready from the partition
  always_ff @(posedge core_clk) begin
    pin_ready <= port_enable & cap_ready;
  end

  // Pin registers
  always_ff @(posedge core_clk) begin
    beat_valid <= transfer;
  end

  // Beat data is taken every cycle and qualified by the valid bit. An enable
  // from the pins' valid would fan out across the whole south edge, because
  // the pin order spreads every bus over it.
  always_ff @(posedge core_clk) begin
    beat_mask <= pin_mask;
    beat_tag  <= pin_tag;
    beat_last <= pin_last;
    beat_draw <= pin_draw;
    beat_inst <= pin_inst;
    beat_prim <= pin_prim;
  end

  // Retiming stage. The pin order puts some bytes of lanes 2 and 3 up to
  // 450 um from their engine's north edge, more than one cycle of wire, so
  // every bit of the beat takes a second register on its way.
  always_ff @(posedge core_clk) begin
    cap_valid <= beat_valid;
    cap_mask  <= beat_mask;
    cap_tag   <= beat_tag;
    cap_last  <= beat_last;
    cap_draw  <= beat_draw;
    cap_inst  <= beat_inst;
    cap_prim  <= beat_prim;
  end

endmodule
