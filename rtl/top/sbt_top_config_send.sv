// ============================================================================
// sbt_top_config_send.sv : hclk side of the configuration crossing
// ============================================================================
module sbt_top_config_send
  import sbt_pkg::*;
(
  input  logic                 hclk,
  input  logic                 ahb_resetn,

  input  logic [1:0]           control,
  input  logic [LIMIT_W-1:0]   limit,
  input  logic                 config_change,
  input  logic                 core_alive,
  output logic                 config_busy,

  // To the core domain
  output logic                 config_request,
  output logic [LIMIT_W+1:0]   config_data,
  input  logic                 config_ack
);

  logic ack_sync;
  logic alive_previous;
  logic alive_rise;
  logic pending;
  logic load;
  logic launch;
  logic write_waiting;
  logic write_in_flight;

  sbt_sync #(.WIDTH(1)) u_ack_sync (
    .clk (hclk),
    .d   (config_ack),
    .q   (ack_sync)
  );

  // Core leaving reset
  always_ff @(posedge hclk) begin
    alive_previous <= core_alive;
  end

  assign alive_rise = core_alive & ~alive_previous;

  // Send requests
  assign load = pending & ~config_request & ~launch & ~ack_sync & ahb_resetn;

  always_ff @(posedge hclk) begin
    if (!ahb_resetn) begin
      pending <= 1'b1;
    end else begin
      pending <= (pending & ~load) | config_change | alive_rise;
    end
  end

  // Held set. It has no reset and loads only between handshakes, so the
  // core never samples it while it changes, even across an AHB reset.
  always_ff @(posedge hclk) begin
    if (load) begin
      config_data <= {limit, control};
    end
  end

  // Request, one cycle after the load so the held set has settled first.
  // An AHB reset lets a started handshake finish, and drops it only while
  // the core is in reset and cannot be sampling.
  always_ff @(posedge hclk) begin
    launch <= load;
  end

  always_ff @(posedge hclk) begin
    if (!ahb_resetn) begin
      config_request <= config_request & ~ack_sync & core_alive;
    end else if (launch) begin
      config_request <= 1'b1;
    end else if (ack_sync) begin
      config_request <= 1'b0;
    end
  end

  // Busy from a changing write until the core acknowledges it
  always_ff @(posedge hclk) begin
    if (!ahb_resetn) begin
      write_waiting   <= 1'b0;
      write_in_flight <= 1'b0;
    end else begin
      write_waiting <= (write_waiting & ~load) | config_change;
      if (load) begin
        write_in_flight <= write_waiting;
      end else if (config_request && ack_sync) begin
        write_in_flight <= 1'b0;
      end
    end
  end

  assign config_busy = write_waiting | write_in_flight;

endmodule
