// ============================================================================
// sbt_top_order_port.sv : order and alignment pin registers
// ============================================================================
module sbt_top_order_port
  import sbt_pkg::*;
(
  input  logic               core_clk,
  input  logic               port_enable,

  // Order pins
  input  logic               pin_ord_valid,
  output logic               pin_ord_ready,
  input  logic [1:0]         pin_ord_engine,
  input  logic [TAG_W-1:0]   pin_ord_tag,

  // Alignment pins
  input  logic               pin_aln_valid,
  output logic               pin_aln_ready,
  input  logic [LANES-1:0]   pin_aln_mask,

  // Merge partition
  output logic               ord_valid,
  input  logic               ord_ready,
  output logic [1:0]         ord_engine,
  output logic [TAG_W-1:0]   ord_tag,
  output logic               aln_valid,
  input  logic               aln_ready,
  output logic [LANES-1:0]   aln_mask
);

  logic order_transfer;
  logic align_transfer;

  assign order_transfer = pin_ord_valid & pin_ord_ready;
  assign align_transfer = pin_aln_valid & pin_aln_ready;

  // Ready from the partition
  always_ff @(posedge core_clk) begin
    pin_ord_ready <= port_enable & ord_ready;
    pin_aln_ready <= port_enable & aln_ready;
  end

  // Header registers
  always_ff @(posedge core_clk) begin
    ord_valid <= order_transfer;
  end

  always_ff @(posedge core_clk) begin
    ord_engine <= pin_ord_engine;
    ord_tag    <= pin_ord_tag;
  end

  // Alignment registers
  always_ff @(posedge core_clk) begin
    aln_valid <= align_transfer;
  end

  always_ff @(posedge core_clk) begin
    aln_mask <= pin_aln_mask;
  end

endmodule
