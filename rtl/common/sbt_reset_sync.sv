// ============================================================================
// sbt_reset_sync.sv : core reset synchronizer with scan bypass
// ============================================================================
module sbt_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic synced_n;

  sbt_sync #(.WIDTH(1)) u_sync (
    .clk (clk),
    .d   (rst_async_n),
    .q   (synced_n)
  );

  // Scan drives the reset straight from the pin
  assign rst_sync_n = test_mode ? rst_async_n : synced_n;

endmodule
