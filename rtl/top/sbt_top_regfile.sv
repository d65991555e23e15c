// ============================================================================
// sbt_top_regfile.sv : hclk register file, read data and interrupt
// ============================================================================
module sbt_top_regfile
  import sbt_pkg::*;
(
  input  logic                                 hclk,
  input  logic                                 ahb_resetn,
  input  logic                                 scan_en,

  // From the slave, data phase
  input  logic                                 reg_write,
  input  logic                                 reg_read,
  input  logic [4:0]                           reg_index,
  input  logic [31:0]                          ahb_wdata,
  output logic [31:0]                          ahb_rdata,
  output logic                                 ahb_irq,

  // Configuration set
  output logic [1:0]                           control,
  output logic [LIMIT_W-1:0]                   limit,
  output logic                                 config_change,
  input  logic                                 config_busy,

  // Snapshot copy
  input  logic                                 core_alive,
  input  logic                                 core_ready,
  input  logic                                 copied,
  input  logic [4*ENGINES+1:0][COUNTER_W-1:0]  counters,
  input  logic [2*ENGINES:0]                   error
);

  localparam int COUNTERS = 4 * ENGINES + 2;
  localparam int ERROR_W  = 2 * ENGINES + 1;

  localparam logic [4:0] INDEX_VERSION    = 5'd0;
  localparam logic [4:0] INDEX_CONTROL    = 5'd1;
  localparam logic [4:0] INDEX_LIMIT      = 5'd2;
  localparam logic [4:0] INDEX_IRQ_ENABLE = 5'd3;
  localparam logic [4:0] INDEX_IRQ_STATUS = 5'd4;
  localparam logic [4:0] INDEX_STATUS     = 5'd5;
  localparam logic [4:0] INDEX_ERROR      = 5'd6;
  localparam logic [4:0] INDEX_COUNTERS   = 5'd8;

  logic               write_control;
  logic               write_limit;
  logic               write_irq_enable;
  logic               write_irq_status;
  logic               control_clk;
  logic               limit_clk;
  logic               irq_enable_clk;
  logic [ERROR_W-1:0] irq_enable;
  logic [ERROR_W-1:0] irq_status;
  logic [ERROR_W-1:0] irq_clear;
  logic [ERROR_W-1:0] irq_set;
  logic [ERROR_W-1:0] error_seen;
  logic               baseline;
  logic [31:0]        read_value;

  // Write strobes
  assign write_control    = reg_write & (reg_index == INDEX_CONTROL);
  assign write_limit      = reg_write & (reg_index == INDEX_LIMIT);
  assign write_irq_enable = reg_write & (reg_index == INDEX_IRQ_ENABLE);
  assign write_irq_status = reg_write & (reg_index == INDEX_IRQ_STATUS);

  assign config_change = (write_control & (ahb_wdata[1:0] != control))
                       | (write_limit & (ahb_wdata[LIMIT_W-1:0] != limit));

  // CONTROL
  sbt_clock_gate u_control_gate (
    .clk     (hclk),
    .rst_n   (ahb_resetn),
    .enable  (write_control),
    .scan_en (scan_en),
    .gclk    (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!ahb_resetn) begin
      control <= 2'b01;
    end else begin
      control <= ahb_wdata[1:0];
    end
  end

  // LIMIT
  sbt_clock_gate u_limit_gate (
    .clk     (hclk),
    .rst_n   (ahb_resetn),
    .enable  (write_limit),
    .scan_en (scan_en),
    .gclk    (limit_clk)
  );

  always_ff @(posedge limit_clk) begin
    if (!ahb_resetn) begin
      limit <= LIMIT_W'(DESCRIPTORS);
    end else begin
      limit <= ahb_wdata[LIMIT_W-1:0];
    end
  end

  // IRQ_ENABLE
  sbt_clock_gate u_irq_enable_gate (
    .clk     (hclk),
    .rst_n   (ahb_resetn),
    .enable  (write_irq_enable),
    .scan_en (scan_en),
    .gclk    (irq_enable_clk)
  );

  always_ff @(posedge irq_enable_clk) begin
    if (!ahb_resetn) begin
      irq_enable <= '0;
    end else begin
      irq_enable <= ahb_wdata[ERROR_W-1:0];
    end
  end

  // Error rises between snapshots. A core reset clears ERROR, so the last
  // sample is cleared with it. The first copy after an AHB reset only sets
  // the baseline.
  always_ff @(posedge hclk) begin
    if (!core_alive) begin
      error_seen <= '0;
    end else if (copied) begin
      error_seen <= error;
    end
  end

  always_ff @(posedge hclk) begin
    if (!ahb_resetn) begin
      baseline <= 1'b0;
    end else if (copied) begin
      baseline <= 1'b1;
    end
  end

  assign irq_set   = {ERROR_W{copied & baseline & core_alive}} & error & ~error_seen;
  assign irq_clear = {ERROR_W{write_irq_status}} & ahb_wdata[ERROR_W-1:0];

  // IRQ_STATUS, a new event wins over the clear
  always_ff @(posedge hclk) begin
    if (!ahb_resetn) begin
      irq_status <= '0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
    end
  end

  always_ff @(posedge hclk) begin
    if (!ahb_resetn) begin
      ahb_irq <= 1'b0;
    end else begin
      ahb_irq <= |(irq_status & irq_enable);
    end
  end

  // Read data
  always_comb begin
    read_value = '0;
    for (int i = 0; i < COUNTERS; i++) begin
      if (reg_index == INDEX_COUNTERS + 5'(i)) begin
        read_value = counters[i];
      end
    end
    case (reg_index)
      INDEX_VERSION    : read_value = VERSION;
      INDEX_CONTROL    : read_value[1:0] = control;
      INDEX_LIMIT      : read_value[LIMIT_W-1:0] = limit;
      INDEX_IRQ_ENABLE : read_value[ERROR_W-1:0] = irq_enable;
      INDEX_IRQ_STATUS : read_value[ERROR_W-1:0] = irq_status;
      INDEX_STATUS     : read_value[1:0] = {config_busy, core_ready};
      INDEX_ERROR      : read_value[ERROR_W-1:0] = error;
      default          : ;
    endcase
  end

  assign ahb_rdata = reg_read ? read_value : '0;

endmodule
