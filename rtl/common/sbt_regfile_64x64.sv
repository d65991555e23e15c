// ============================================================================
// sbt_regfile_64x64.sv : two-port 64x64 register file macro
// ============================================================================
module sbt_regfile_64x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);

  // Port clocks
  // Each port's clock runs only in cycles that use the port, because the
  // macro draws its clock-pin energy on every edge, enabled or not. The gates
  // pass the clock in scan shift.
  logic write_clk;
  logic read_clk;

  sbt_clock_gate u_write_gate (
    .clk     (clk),
    .rst_n   (1'b1),
    .enable  (write_enable),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  sbt_clock_gate u_read_gate (
    .clk     (clk),
    .rst_n   (1'b1),
    .enable  (read_enable),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  fakeregfile_64x64 u_macro (
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
