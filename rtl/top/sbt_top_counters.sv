// ============================================================================
// sbt_top_counters.sv : status registers, event counters and error bits
// ============================================================================
module sbt_top_counters
  import sbt_pkg::*;
(
  input  logic                                 core_clk,
  input  logic                                 core_reset_n,
  input  logic                                 count_enable,
  input  logic                                 count_clear,

  // Partition status
  input  logic [ENGINES-1:0][2:0]              engine_sts_prims,
  input  logic [ENGINES-1:0][2:0]              engine_sts_runs,
  input  logic [ENGINES-1:0]                   engine_sts_batch,
  input  logic [ENGINES-1:0]                   engine_sts_window,
  input  logic [ENGINES-1:0]                   engine_sts_drop,
  input  logic [2:0]                           merge_sts_ids,
  input  logic                                 merge_sts_header_drop,

  output logic [4*ENGINES+1:0][COUNTER_W-1:0] counters,
  output logic [2*ENGINES:0]                   error
);

  localparam int COUNTERS = 4 * ENGINES + 2;

  logic [ENGINES-1:0][2:0] prims_q;
  logic [ENGINES-1:0][2:0] runs_q;
  logic [ENGINES-1:0]      batch_q;
  logic [ENGINES-1:0]      window_q;
  logic [ENGINES-1:0]      drop_q;
  logic [2:0]              ids_q;
  logic                    header_drop_q;

  logic [COUNTERS-1:0][2:0] increment;

  // Status pulse registers
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      prims_q       <= '0;
      runs_q        <= '0;
      batch_q       <= '0;
      window_q      <= '0;
      drop_q        <= '0;
      ids_q         <= '0;
      header_drop_q <= 1'b0;
    end else begin
      prims_q       <= engine_sts_prims;
      runs_q        <= engine_sts_runs;
      batch_q       <= engine_sts_batch;
      window_q      <= engine_sts_window;
      drop_q        <= engine_sts_drop;
      ids_q         <= merge_sts_ids;
      header_drop_q <= merge_sts_header_drop;
    end
  end

  // Increments in register map order
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      increment[4*e]   = prims_q[e];
      increment[4*e+1] = runs_q[e];
      increment[4*e+2] = {2'b00, batch_q[e]};
      increment[4*e+3] = {2'b00, drop_q[e]};
    end
    increment[4*ENGINES]   = ids_q;
    increment[4*ENGINES+1] = {2'b00, header_drop_q};
  end

  // Counters
  always_ff @(posedge core_clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (!core_reset_n || count_clear) begin
        counters[i] <= '0;
      end else if (count_enable) begin
        counters[i] <= counters[i] + COUNTER_W'(increment[i]);
      end
    end
  end

  // Sticky error bits
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      error <= '0;
    end else begin
      error <= error | {header_drop_q, drop_q, window_q};
    end
  end

endmodule
