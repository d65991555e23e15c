// ============================================================================
// sbt_ahb_slave.sv : AHB-Lite transfer decode and response
// ============================================================================
module sbt_ahb_slave (
  input  logic        hclk,
  input  logic        ahb_resetn,

  // Address phase
  input  logic        ahb_sel,
  input  logic [11:0] ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic        ahb_ready,

  // Response
  output logic        ahb_readyout,
  output logic        ahb_resp,

  // Register file, data phase
  input  logic        core_ready,
  output logic        reg_write,
  output logic        reg_read,
  output logic [4:0]  reg_index
);

  // Word indexes of the register file
  localparam logic [4:0] INDEX_ERROR    = 5'd6;
  localparam logic [4:0] INDEX_COUNTERS = 5'd8;
  localparam int         COUNTERS       = 18;

  logic       active;
  logic       word_size;
  logic       hclk_side;
  logic       error_register;
  logic       counter;
  logic       legal;
  logic [4:0] index;
  logic       error_first;
  logic       error_second;

  // Address phase decode
  assign active         = ahb_sel & ahb_ready & ahb_trans[1];
  assign word_size      = (ahb_size == 3'b010) & (ahb_addr[1:0] == 2'b00);
  assign hclk_side      = (ahb_addr[11:5] == 7'd0) & (ahb_addr[4:2] < 3'd6);
  assign error_register = (ahb_addr[11:2] == 10'(INDEX_ERROR));
  assign counter        = (ahb_addr[11:8] == 4'h1) & (ahb_addr[7:2] < 6'(COUNTERS));

  assign legal = word_size & (hclk_side | ((error_register | counter) & core_ready));

  assign index = counter ? INDEX_COUNTERS + 5'(ahb_addr[6:2]) : {2'b00, ahb_addr[4:2]};

  // Data phase
  always_ff @(posedge hclk) begin
    if (!ahb_resetn) begin
      reg_write <= 1'b0;
      reg_read  <= 1'b0;
    end else begin
      reg_write <= active & legal & ahb_write;
      reg_read  <= active & legal & ~ahb_write;
    end
  end

  always_ff @(posedge hclk) begin
    if (active) begin
      reg_index <= index;
    end
  end

  // Two-cycle ERROR response
  always_ff @(posedge hclk) begin
    if (!ahb_resetn) begin
      error_first  <= 1'b0;
      error_second <= 1'b0;
    end else begin
      error_first  <= active & ~legal;
      error_second <= error_first;
    end
  end

  assign ahb_readyout = ~error_first;
  assign ahb_resp     = error_first | error_second;

endmodule
