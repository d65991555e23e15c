// ============================================================================
// sbt_merge_read_check.sv : run buffer reads against their use
// ============================================================================
// The sign-off bench must not reach inside the design, so this file is
// compiled only by the project's own RTL runs (tools/bench.mk).
module sbt_merge_read_check
  import sbt_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       rst_n,
  input  logic [PREFETCH_BANKS-1:0]  read_enable,
  input  logic                       lane_valid,
  input  logic [LANES-1:0]           lane_mask,
  input  logic [LANES*2-1:0]         lane_bank
);

  logic [PREFETCH_BANKS-1:0] read_last;
  logic [PREFETCH_BANKS-1:0] used;

  always_ff @(posedge core_clk) begin
    read_last <= rst_n ? read_enable : '0;
  end

  always_comb begin
    used = '0;
    for (int l = 0; l < LANES; l++) begin
      if (lane_valid && lane_mask[l]) begin
        used[lane_bank[l*2 +: 2]] = 1'b1;
      end
    end
  end

  // Every lane reads a bank that was read in the cycle before, and no bank
  // is read for nothing
  always_ff @(posedge core_clk) begin
    if (rst_n) begin
      if ((used & ~read_last) != '0) begin
        $error("run buffer read missing: used %b, read %b", used, read_last);
      end
      if ((read_last & ~used) != '0) begin
        $error("run buffer read unused: used %b, read %b", used, read_last);
      end
    end
  end

endmodule

bind sbt_merge_pointer sbt_merge_read_check u_read_check (
  .core_clk    (core_clk),
  .rst_n       (rst_n),
  .read_enable (read_enable),
  .lane_valid  (lane_valid),
  .lane_mask   (lane_mask),
  .lane_bank   (lane_bank)
);
