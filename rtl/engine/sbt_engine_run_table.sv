// ============================================================================
// sbt_engine_run_table.sv : four run banks with registered read data
// ============================================================================
module sbt_engine_run_table
  import sbt_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  input  logic [RUN_BANKS-1:0]             write_enable,
  input  logic [RUN_BANKS-1:0][6:0]        write_address,
  input  logic [RUN_BANKS-1:0][RUN_W-1:0]  write_data,

  input  logic                             read_enable,
  input  logic [RUN_BANKS-1:0][6:0]        read_address,
  input  logic                             capture,
  output logic [RUN_BANKS-1:0][RUN_W-1:0]  read_data
);

  logic [RUN_BANKS-1:0][RUN_W-1:0] macro_data;
  logic                            capture_clk;

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------
  sbt_regfile_128x64 u_bank0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable[0]),
    .write_address (write_address[0]),
    .write_data    (write_data[0]),
    .read_enable   (read_enable),
    .read_address  (read_address[0]),
    .read_data     (macro_data[0])
  );

  sbt_regfile_128x64 u_bank1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable[1]),
    .write_address (write_address[1]),
    .write_data    (write_data[1]),
    .read_enable   (read_enable),
    .read_address  (read_address[1]),
    .read_data     (macro_data[1])
  );

  sbt_regfile_128x64 u_bank2 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable[2]),
    .write_address (write_address[2]),
    .write_data    (write_data[2]),
    .read_enable   (read_enable),
    .read_address  (read_address[2]),
    .read_data     (macro_data[2])
  );

  sbt_regfile_128x64 u_bank3 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable[3]),
    .write_address (write_address[3]),
    .write_data    (write_data[3]),
    .read_enable   (read_enable),
    .read_address  (read_address[3]),
    .read_data     (macro_data[3])
  );

  // --------------------------------------------------------------------------
  // Read data registers
  // --------------------------------------------------------------------------
  // The macros give data 218 ps after the edge, so nothing sits between
  // their outputs and these registers.
  sbt_clock_gate u_capture_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (capture),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= macro_data;
  end

endmodule
