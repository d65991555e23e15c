// ============================================================================
// sbt_top_reset.sv : core reset synchronizer and partition reset pipeline
// ============================================================================
module sbt_top_reset
  import sbt_pkg::*;
(
  input  logic               core_clk,
  input  logic               core_rst_n,
  input  logic               test_mode,
  output logic               core_reset_n,
  output logic               port_enable,
  output logic [ENGINES-1:0] engine_rst_n,
  output logic               merge_rst_n
);

  localparam int ENABLE_DELAY = 4;

  logic                    rst_sync_n;
  logic [ENABLE_DELAY-1:0] enable_pipe;

  sbt_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .rst_async_n (core_rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (rst_sync_n)
  );

  // One register per partition, placed at its rst_n pin
  always_ff @(posedge core_clk) begin
    core_reset_n <= rst_sync_n;
    engine_rst_n <= {ENGINES{rst_sync_n}};
    merge_rst_n  <= rst_sync_n;
  end

  // Port enable falls together with the partition resets and rises
  // ENABLE_DELAY cycles after them, so the pins never accept a beat while a
  // partition is still in its internal reset. The same level tells the hclk
  // domain that the core is running, and its low pulse of at least five
  // cycles is long enough for that synchronizer.
  always_ff @(posedge core_clk) begin
    if (!rst_sync_n) begin
      enable_pipe <= '0;
    end else begin
      enable_pipe <= {enable_pipe[ENABLE_DELAY-2:0], 1'b1};
    end
  end

  assign port_enable = enable_pipe[ENABLE_DELAY-1];

endmodule
