// ============================================================================
// sbt_engine_run_build.sv : closed run packing and bank write registers
// ============================================================================
module sbt_engine_run_build
  import sbt_pkg::*;
#(
  parameter int INDEX_W = $clog2(DESCRIPTORS)
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // Build stage register
  input  logic                             build_valid,
  input  logic                             build_first,
  input  logic                             build_last,
  input  logic [INDEX_W-1:0]               build_batch,
  input  logic [4:0]                       build_close,
  input  logic [4:0][RUN_W-1:0]            build_entry,

  // Batch run count and end to the descriptors, with the write
  output logic                             finish_valid,
  output logic [INDEX_W-1:0]               finish_index,
  output logic [RUN_COUNT_W-1:0]           finish_count,
  output logic [8:0]                       finish_end,

  // Bank write registers
  output logic [RUN_BANKS-1:0]             write_enable,
  output logic [RUN_BANKS-1:0][6:0]        write_address,
  output logic [RUN_BANKS-1:0][RUN_W-1:0]  write_data,

  // Batches whose last run is written this cycle
  output logic [1:0]                       close_valid,
  output logic [1:0][INDEX_W-1:0]          close_index,

  output logic [8:0]                       written_ptr,
  output logic [2:0]                       sts_runs,
  output logic                             sts_batch
);

  logic                        carry_valid;
  logic [RUN_W-1:0]            carry_entry;
  logic                        carry_close;
  logic [INDEX_W-1:0]          carry_index;
  logic [8:0]                  run_index;
  logic [7:0][8:0]             index_step;
  logic [RUN_COUNT_W-1:0]      batch_runs;

  logic [5:0]                  candidate_valid;
  logic [5:0][RUN_W-1:0]       candidate;
  logic [5:0][2:0]             rank;
  logic [2:0]                  total;
  logic [2:0]                  written;
  logic [2:0]                  closed_here;
  logic [RUN_COUNT_W-1:0]      runs_before;
  logic [RUN_COUNT_W-1:0]      batch_total;
  logic                        batch_close;
  logic [3:0][RUN_W-1:0]       slot;
  logic [RUN_BANKS-1:0][1:0]   bank_slot;
  logic [RUN_BANKS-1:0]        bank_enable;
  logic [RUN_BANKS-1:0][6:0]   bank_address;
  logic [RUN_BANKS-1:0][RUN_W-1:0] bank_data;
  logic [RUN_BANKS-1:0]        bank_clk;
  logic                        carry_clk;

  // --------------------------------------------------------------------------
  // Packing
  // --------------------------------------------------------------------------
  // A beat closes at most five runs. When it closes five, its last lane ends
  // a run, so the next beat carries no open run and the carry never holds two.
  assign candidate_valid = {build_close, carry_valid};
  assign candidate       = {build_entry, carry_entry};

  always_comb begin
    total = '0;
    for (int item = 0; item < 6; item++) begin
      rank[item] = total;
      total      = total + 3'(candidate_valid[item]);
    end
  end

  assign written = (total > 3'd4) ? 3'd4 : total;

  always_comb begin
    for (int step = 0; step < 8; step++) begin
      index_step[step] = run_index + 9'(step);
    end
  end

  always_comb begin
    slot = '0;
    for (int position = 0; position < 4; position++) begin
      for (int item = position; item < 6; item++) begin
        if (candidate_valid[item] && rank[item] == 3'(position)) begin
          slot[position] = slot[position] | candidate[item];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bank rotation
  // --------------------------------------------------------------------------
  always_comb begin
    for (int bank = 0; bank < RUN_BANKS; bank++) begin
      bank_slot[bank]    = 2'(bank) - run_index[1:0];
      bank_enable[bank]  = ({1'b0, bank_slot[bank]} < written);
      bank_address[bank] = run_index[8:2] + 7'(2'(bank) < run_index[1:0]);
      bank_data[bank]    = slot[bank_slot[bank]];
    end
  end

  // --------------------------------------------------------------------------
  // Batch accounting
  // --------------------------------------------------------------------------
  always_comb begin
    closed_here = '0;
    for (int item = 1; item < 6; item++) begin
      closed_here = closed_here + 3'(candidate_valid[item]);
    end
  end

  // The count and end go to the descriptor with the write, no later than the
  // batch is marked closed
  assign runs_before = build_first ? '0 : batch_runs;
  assign batch_total = runs_before + RUN_COUNT_W'(closed_here);
  assign batch_close = build_valid & build_last;

  // --------------------------------------------------------------------------
  // Control state
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carry_valid   <= 1'b0;
      carry_close   <= 1'b0;
      carry_index   <= '0;
      run_index     <= '0;
      batch_runs    <= '0;
      written_ptr   <= '0;
      write_enable  <= '0;
      write_address <= '0;
      close_valid   <= '0;
      close_index   <= '0;
      finish_valid  <= 1'b0;
      finish_index  <= '0;
      finish_count  <= '0;
      finish_end    <= '0;
      sts_runs      <= '0;
      sts_batch     <= 1'b0;
    end else begin
      carry_valid   <= (total == 3'd5);
      carry_close   <= batch_close & (total == 3'd5);
      carry_index   <= build_batch;
      run_index     <= index_step[written];
      written_ptr   <= run_index;
      write_enable  <= bank_enable;
      write_address <= bank_address;
      close_valid   <= {batch_close & (total != 3'd5), carry_valid & carry_close};
      close_index   <= {build_batch, carry_index};
      finish_valid  <= batch_close;
      finish_index  <= build_batch;
      finish_count  <= batch_total;
      finish_end    <= index_step[total];
      sts_runs      <= written;
      sts_batch     <= batch_close;
      if (build_valid) begin
        batch_runs <= batch_total;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Carry and write data
  // --------------------------------------------------------------------------
  sbt_clock_gate u_carry_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (total == 3'd5),
    .scan_en (scan_en),
    .gclk    (carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    carry_entry <= build_entry[4];
  end

  for (genvar bank = 0; bank < RUN_BANKS; bank++) begin : g_bank
    sbt_clock_gate u_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (bank_enable[bank]),
      .scan_en (scan_en),
      .gclk    (bank_clk[bank])
    );

    logic [RUN_W-1:0] data;

    always_ff @(posedge bank_clk[bank]) begin
      data <= bank_data[bank];
    end

    assign write_data[bank] = data;
  end

endmodule
