// ============================================================================
// sbt_top_config_take.sv : core side of the configuration crossing
// ============================================================================
module sbt_top_config_take
  import sbt_pkg::*;
(
  input  logic                            core_clk,
  input  logic                            core_reset_n,

  // From the hclk domain
  input  logic                            config_request,
  input  logic [LIMIT_W+1:0]              config_data,
  output logic                            config_ack,

  // Core configuration
  output logic                            count_enable,
  output logic                            count_clear,
  output logic [ENGINES-1:0][LIMIT_W-1:0] engine_limit
);

  logic               request_sync;
  logic               take;
  logic [LIMIT_W-1:0] limit;
  logic [LIMIT_W-1:0] limit_clamped;

  sbt_sync #(.WIDTH(1)) u_request_sync (
    .clk (core_clk),
    .d   (config_request),
    .q   (request_sync)
  );

  // Handshake
  assign take = request_sync & ~config_ack;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      config_ack <= 1'b0;
    end else begin
      config_ack <= request_sync;
    end
  end

  // Held set, sampled once per request
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      count_enable <= 1'b1;
      count_clear  <= 1'b0;
      limit        <= LIMIT_W'(DESCRIPTORS);
    end else if (take) begin
      count_enable <= config_data[0];
      count_clear  <= config_data[1];
      limit        <= config_data[LIMIT_W+1:2];
    end
  end

  // Limit to every engine
  assign limit_clamped = (limit > LIMIT_W'(DESCRIPTORS)) ? LIMIT_W'(DESCRIPTORS) : limit;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      engine_limit <= {ENGINES{LIMIT_W'(DESCRIPTORS)}};
    end else begin
      engine_limit <= {ENGINES{limit_clamped}};
    end
  end

endmodule
