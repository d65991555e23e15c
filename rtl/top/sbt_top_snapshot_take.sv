// ============================================================================
// sbt_top_snapshot_take.sv : core side of the status snapshot crossing
// ============================================================================
module sbt_top_snapshot_take #(
  parameter int WIDTH = 32
) (
  input  logic             core_clk,
  input  logic             core_reset_n,
  input  logic             scan_en,

  input  logic [WIDTH-1:0] live,

  // To the hclk domain
  input  logic             snapshot_request,
  output logic             snapshot_ack,
  output logic [WIDTH-1:0] snapshot
);

  logic request_sync;
  logic take;
  logic snapshot_clk;

  sbt_sync #(.WIDTH(1)) u_request_sync (
    .clk (core_clk),
    .d   (snapshot_request),
    .q   (request_sync)
  );

  // Handshake
  // A core reset stops the snapshot, which holds no reset value, so that a
  // copy that hclk makes after an acknowledge never meets a changing value.
  assign take = request_sync & ~snapshot_ack & core_reset_n;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      snapshot_ack <= 1'b0;
    end else begin
      snapshot_ack <= request_sync;
    end
  end

  // Snapshot registers
  sbt_clock_gate u_snapshot_gate (
    .clk     (core_clk),
    .rst_n   (1'b1),
    .enable  (take),
    .scan_en (scan_en),
    .gclk    (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= live;
  end

endmodule
