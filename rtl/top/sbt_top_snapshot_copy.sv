// ============================================================================
// sbt_top_snapshot_copy.sv : hclk side of the status snapshot crossing
// ============================================================================
module sbt_top_snapshot_copy #(
  parameter int WIDTH = 32
) (
  input  logic             hclk,
  input  logic             ahb_resetn,
  input  logic             scan_en,
  input  logic             core_alive,

  // From the core domain
  output logic             snapshot_request,
  input  logic             snapshot_ack,
  input  logic [WIDTH-1:0] snapshot,

  output logic [WIDTH-1:0] copy,
  output logic             copied,
  output logic             core_ready
);

  logic ack_sync;
  logic copy_enable;
  logic copy_clk;

  sbt_sync #(.WIDTH(1)) u_ack_sync (
    .clk (hclk),
    .d   (snapshot_ack),
    .q   (ack_sync)
  );

  // Repeating handshake. The AHB reset leaves it running, so a snapshot
  // is never copied while the core retakes it. A core reset restarts it.
  always_ff @(posedge hclk) begin
    if (!core_alive) begin
      snapshot_request <= 1'b0;
    end else if (!snapshot_request && !ack_sync) begin
      snapshot_request <= 1'b1;
    end else if (snapshot_request && ack_sync) begin
      snapshot_request <= 1'b0;
    end
  end

  assign copy_enable = snapshot_request & ack_sync & core_alive;

  // Copy registers
  sbt_clock_gate u_copy_gate (
    .clk     (hclk),
    .rst_n   (ahb_resetn),
    .enable  (copy_enable),
    .scan_en (scan_en),
    .gclk    (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy <= snapshot;
  end

  // Copy valid after either reset
  always_ff @(posedge hclk) begin
    if (!ahb_resetn) begin
      copied <= 1'b0;
    end else begin
      copied <= copy_enable;
    end
  end

  always_ff @(posedge hclk) begin
    if (!ahb_resetn || !core_alive) begin
      core_ready <= 1'b0;
    end else if (copied) begin
      core_ready <= 1'b1;
    end
  end

endmodule
