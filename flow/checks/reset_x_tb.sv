// ============================================================================
// reset_x_tb.sv : control outputs known after reset, from X
// ============================================================================
`timescale 1ns/1ps
module reset_x_tb;

  localparam int RESET_CYCLES = 24;
  localparam int SETTLE       = 8;
  localparam int IDLE_CYCLES  = 200;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic core_clk = 1'b0;
  logic hclk     = 1'b0;

  always #0.5ns core_clk = ~core_clk;

  // hclk at 2.5 ns, offset from core_clk
  initial begin
    #0.37ns;
    forever #1.25ns hclk = ~hclk;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic         core_rst_n = 1'b0;
  logic         ahb_resetn = 1'b0;
  logic         scan_en    = 1'b0;
  logic         test_mode  = 1'b0;
  logic [23:0]  scan_in    = '0;
  wire  [23:0]  scan_out;

  logic         cap_valid = 1'b0;
  logic [3:0]   cap_mask  = '0;
  logic [7:0]   cap_tag   = '0;
  logic         cap_last  = 1'b0;
  logic [63:0]  cap_draw  = '0;
  logic [63:0]  cap_inst  = '0;
  logic [127:0] cap_prim  = '0;
  wire  [3:0]   cap_ready;

  logic         ord_valid  = 1'b0;
  wire          ord_ready;
  logic [1:0]   ord_engine = '0;
  logic [7:0]   ord_tag    = '0;
  logic         aln_valid  = 1'b0;
  wire          aln_ready;
  logic [3:0]   aln_mask   = '0;
  wire          ras_valid;
  wire  [3:0]   ras_mask;
  wire  [63:0]  ras_draw;
  wire  [63:0]  ras_inst;
  wire  [127:0] ras_prim;

  logic         ahb_sel   = 1'b0;
  logic [11:0]  ahb_addr  = '0;
  logic [1:0]   ahb_trans = '0;
  logic         ahb_write = 1'b0;
  logic [2:0]   ahb_size  = 3'd2;
  logic [31:0]  ahb_wdata = '0;
  logic         ahb_ready = 1'b1;
  wire          ahb_readyout;
  wire          ahb_resp;
  wire  [31:0]  ahb_rdata;
  wire          ahb_irq;

  sbt_top dut (
    .core_clk     (core_clk),
    .hclk         (hclk),
    .core_rst_n   (core_rst_n),
    .ahb_resetn   (ahb_resetn),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .cap0_valid   (cap_valid),
    .cap0_ready   (cap_ready[0]),
    .cap0_mask    (cap_mask),
    .cap0_tag     (cap_tag),
    .cap0_last    (cap_last),
    .cap0_draw    (cap_draw),
    .cap0_inst    (cap_inst),
    .cap0_prim    (cap_prim),
    .cap1_valid   (cap_valid),
    .cap1_ready   (cap_ready[1]),
    .cap1_mask    (cap_mask),
    .cap1_tag     (cap_tag),
    .cap1_last    (cap_last),
    .cap1_draw    (cap_draw),
    .cap1_inst    (cap_inst),
    .cap1_prim    (cap_prim),
    .cap2_valid   (cap_valid),
    .cap2_ready   (cap_ready[2]),
    .cap2_mask    (cap_mask),
    .cap2_tag     (cap_tag),
    .cap2_last    (cap_last),
    .cap2_draw    (cap_draw),
    .cap2_inst    (cap_inst),
    .cap2_prim    (cap_prim),
    .cap3_valid   (cap_valid),
    .cap3_ready   (cap_ready[3]),
    .cap3_mask    (cap_mask),
    .cap3_tag     (cap_tag),
    .cap3_last    (cap_last),
    .cap3_draw    (cap_draw),
    .cap3_inst    (cap_inst),
    .cap3_prim    (cap_prim),
    .ord_valid    (ord_valid),
    .ord_ready    (ord_ready),
    .ord_engine   (ord_engine),
    .ord_tag      (ord_tag),
    .aln_valid    (aln_valid),
    .aln_ready    (aln_ready),
    .aln_mask     (aln_mask),
    .ras_valid    (ras_valid),
    .ras_mask     (ras_mask),
    .ras_draw     (ras_draw),
    .ras_inst     (ras_inst),
    .ras_prim     (ras_prim),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_wdata    (ahb_wdata),
    .ahb_ready    (ahb_ready),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .ahb_rdata    (ahb_rdata),
    .ahb_irq      (ahb_irq)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================
  logic core_checking  = 1'b0;
  logic hclk_checking  = 1'b0;
  logic probing        = 1'b0;
  int   unknowns       = 0;
  int   start_unknowns = 0;
  int   core_samples   = 0;
  int   hclk_samples   = 0;

  // The first reports are printed, and every one is counted
  function automatic void expect_known(string name, logic [31:0] value, int width);
    logic [31:0] mask;
    mask = (width >= 32) ? '1 : ((32'd1 << width) - 32'd1);
    if (^(value & mask) === 1'bx) begin
      if (probing) begin
        start_unknowns = start_unknowns + 1;
      end else begin
        unknowns = unknowns + 1;
        if (unknowns <= 20) begin
          $error("RESET X: %s is %b at %0t", name, value & mask, $time);
        end
      end
    end
  endfunction

  // Core-side outputs of the top and of each partition
  task automatic check_core();
    expect_known("cap_ready", cap_ready, 4);
    expect_known("ord_ready", ord_ready, 1);
    expect_known("aln_ready", aln_ready, 1);
    expect_known("ras_valid", ras_valid, 1);
    expect_known("ras_mask", ras_mask, 4);

    expect_known("u_engine0.cap_ready", dut.u_engine0.cap_ready, 1);
    expect_known("u_engine0.run_valid", dut.u_engine0.run_valid, 1);
    expect_known("u_engine0.run_done_valid", dut.u_engine0.run_done_valid, 1);
    expect_known("u_engine0.sts_prims", dut.u_engine0.sts_prims, 3);
    expect_known("u_engine0.sts_runs", dut.u_engine0.sts_runs, 3);
    expect_known("u_engine0.sts_batch", dut.u_engine0.sts_batch, 1);
    expect_known("u_engine0.sts_window", dut.u_engine0.sts_window, 1);
    expect_known("u_engine0.sts_drop", dut.u_engine0.sts_drop, 1);

    expect_known("u_engine1.cap_ready", dut.u_engine1.cap_ready, 1);
    expect_known("u_engine1.run_valid", dut.u_engine1.run_valid, 1);
    expect_known("u_engine1.run_done_valid", dut.u_engine1.run_done_valid, 1);
    expect_known("u_engine1.sts_prims", dut.u_engine1.sts_prims, 3);
    expect_known("u_engine1.sts_runs", dut.u_engine1.sts_runs, 3);
    expect_known("u_engine1.sts_batch", dut.u_engine1.sts_batch, 1);
    expect_known("u_engine1.sts_window", dut.u_engine1.sts_window, 1);
    expect_known("u_engine1.sts_drop", dut.u_engine1.sts_drop, 1);

    expect_known("u_engine2.cap_ready", dut.u_engine2.cap_ready, 1);
    expect_known("u_engine2.run_valid", dut.u_engine2.run_valid, 1);
    expect_known("u_engine2.run_done_valid", dut.u_engine2.run_done_valid, 1);
    expect_known("u_engine2.sts_prims", dut.u_engine2.sts_prims, 3);
    expect_known("u_engine2.sts_runs", dut.u_engine2.sts_runs, 3);
    expect_known("u_engine2.sts_batch", dut.u_engine2.sts_batch, 1);
    expect_known("u_engine2.sts_window", dut.u_engine2.sts_window, 1);
    expect_known("u_engine2.sts_drop", dut.u_engine2.sts_drop, 1);

    expect_known("u_engine3.cap_ready", dut.u_engine3.cap_ready, 1);
    expect_known("u_engine3.run_valid", dut.u_engine3.run_valid, 1);
    expect_known("u_engine3.run_done_valid", dut.u_engine3.run_done_valid, 1);
    expect_known("u_engine3.sts_prims", dut.u_engine3.sts_prims, 3);
    expect_known("u_engine3.sts_runs", dut.u_engine3.sts_runs, 3);
    expect_known("u_engine3.sts_batch", dut.u_engine3.sts_batch, 1);
    expect_known("u_engine3.sts_window", dut.u_engine3.sts_window, 1);
    expect_known("u_engine3.sts_drop", dut.u_engine3.sts_drop, 1);

    expect_known("u_merge.ord_ready", dut.u_merge.ord_ready, 1);
    expect_known("u_merge.aln_ready", dut.u_merge.aln_ready, 1);
    expect_known("u_merge.ras_valid", dut.u_merge.ras_valid, 1);
    expect_known("u_merge.req_valid", dut.u_merge.req_valid, 4);
    expect_known("u_merge.req_credit", dut.u_merge.req_credit, 4);
    expect_known("u_merge.sts_ids", dut.u_merge.sts_ids, 3);
    expect_known("u_merge.sts_header_drop", dut.u_merge.sts_header_drop, 1);
  endtask

  always @(negedge core_clk) begin
    if (core_checking) begin
      core_samples = core_samples + 1;
      check_core();
    end
  end

  // AHB outputs
  always @(negedge hclk) begin
    if (hclk_checking) begin
      hclk_samples = hclk_samples + 1;
      expect_known("ahb_readyout", ahb_readyout, 1);
      expect_known("ahb_resp", ahb_resp, 1);
      expect_known("ahb_irq", ahb_irq, 1);
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // One read in the AHB-Lite address phase, then its data phase
  task automatic ahb_read(logic [11:0] address);
    @(posedge hclk);
    #0.2ns;
    ahb_sel   = 1'b1;
    ahb_addr  = address;
    ahb_trans = 2'b10;
    ahb_write = 1'b0;
    do begin
      @(posedge hclk);
    end while (ahb_readyout !== 1'b1);
    #0.2ns;
    ahb_sel   = 1'b0;
    ahb_trans = 2'b00;
    do begin
      @(posedge hclk);
    end while (ahb_readyout !== 1'b1);
  endtask

  initial begin
    // The outputs must start unknown, or the check proves nothing
    @(negedge core_clk);
    probing = 1'b1;
    check_core();
    probing = 1'b0;

    // Both resets from the start, checked once they have passed the pipeline
    repeat (SETTLE) @(posedge core_clk);
    repeat (2) @(posedge hclk);
    hclk_checking = 1'b1;
    repeat (SETTLE) @(posedge core_clk);
    core_checking = 1'b1;
    repeat (RESET_CYCLES - 2 * SETTLE) @(posedge core_clk);

    // Release, the AHB reset on an hclk edge
    @(posedge hclk);
    #0.2ns;
    ahb_resetn = 1'b1;
    @(posedge core_clk);
    #0.2ns;
    core_rst_n = 1'b1;

    // Idle traffic with a few register reads
    repeat (IDLE_CYCLES / 2) @(posedge core_clk);
    ahb_read(12'h000);
    ahb_read(12'h014);
    ahb_read(12'h100);
    ahb_read(12'h018);
    repeat (IDLE_CYCLES / 2) @(posedge core_clk);

    if (core_samples == 0 || hclk_samples == 0) begin
      $error("RESET X: no samples were checked");
    end
    if (start_unknowns == 0) begin
      $error("RESET X: every output was known before reset, so the run did not start from X");
    end
    $display("RESET X: %0d outputs unknown at the start, %0d core samples, %0d hclk samples, %0d unknown",
             start_unknowns, core_samples, hclk_samples, unknowns);
    if (unknowns == 0 && start_unknowns > 0 && core_samples > 0 && hclk_samples > 0) begin
      $display("RESET X PASS");
    end else begin
      $display("RESET X FAIL");
    end
    $finish;
  end

endmodule
