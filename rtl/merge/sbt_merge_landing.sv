// ============================================================================
// sbt_merge_landing.sv : run input registers and prefetch buffer writes
// ============================================================================
module sbt_merge_landing
  import sbt_pkg::*;
(
  input  logic                                core_clk,
  input  logic                                rst_n,

  input  logic [ENGINES-1:0]                  run_valid,
  input  logic [ENGINES*3-1:0]                run_count,
  input  logic [ENGINES*2-1:0]                run_phase,
  input  logic [ENGINES*LANES*RUN_W-1:0]      run_data,
  input  logic [ENGINES*PRIM_W-1:0]           run_base,
  input  logic [ENGINES-1:0]                  run_first,
  input  logic [ENGINES-1:0]                  run_last,
  input  logic [ENGINES-1:0]                  run_end,
  input  logic [ENGINES-1:0]                  run_drop,

  output logic [ENGINES-1:0]                  beat_valid,
  output logic [ENGINES*3-1:0]                beat_count,
  output logic [ENGINES-1:0]                  beat_last,
  output logic [ENGINES-1:0]                  beat_end,
  output logic [ENGINES-1:0]                  beat_drop,

  output logic [PREFETCH_BANKS-1:0]           write_enable,
  output logic [PREFETCH_BANKS*6-1:0]         write_address,
  output logic [PREFETCH_BANKS*RUN_W-1:0]     write_data,

  output logic [PREFETCH_BANKS-1:0]           landed_enable,
  output logic [PREFETCH_BANKS*6-1:0]         landed_address,
  output logic [PREFETCH_BANKS*4-1:0]         landed_length,
  output logic [PREFETCH_BANKS-1:0]           landed_last,
  output logic [2:0]                          landed_count,
  output logic [LANES*4-1:0]                  arriving_length,
  output logic [LANES-1:0]                    arriving_last,

  output logic                                base_push,
  output logic [3:0]                          base_index,
  output logic [PRIM_W-1:0]                   base_value
);

  localparam int SEQ_W = 8;   // run sequence over PREFETCH_RUNS slots

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic [ENGINES-1:0]         valid_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= run_valid;
    end
  end

  // Each engine places its runs at their buffer positions in one row. The
  // prefetcher books the landing so that the beats of one cycle cover
  // disjoint positions of the same row and at most one of them starts a
  // batch, so each position is taken from the engine that covers it.
  logic [PREFETCH_BANKS-1:0] covers  [ENGINES];
  logic [PREFETCH_BANKS-1:0] closing [ENGINES];
  logic [LANES*RUN_W-1:0]    engine_data [ENGINES];
  logic [PRIM_W-1:0]         engine_base [ENGINES];
  logic [ENGINES-1:0]        engine_first;

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    logic [2:0]             count_q;
    logic [1:0]             phase_q;
    logic [LANES*RUN_W-1:0] data_q;
    logic [PRIM_W-1:0]      base_q;
    logic                   first_q;
    logic                   last_q;
    logic                   end_q;
    logic                   drop_q;

    // Beats are taken every cycle and qualified by valid_q. A clock gate
    // enabled by run_valid needs its enable a subtree's insertion before the
    // edge, which the partition input budget does not leave.
    always_ff @(posedge core_clk) begin
      count_q <= run_count[e*3 +: 3];
      phase_q <= run_phase[e*2 +: 2];
      data_q  <= run_data[e*LANES*RUN_W +: LANES*RUN_W];
      base_q  <= run_base[e*PRIM_W +: PRIM_W];
      first_q <= run_first[e];
      last_q  <= run_last[e];
      end_q   <= run_end[e];
      drop_q  <= run_drop[e];
    end

    // Positions from phase to phase+count-1
    for (genvar b = 0; b < PREFETCH_BANKS; b++) begin : g_position
      assign covers[e][b] = valid_q[e] && (2'(b) >= phase_q) && ({1'b0, 2'(b)} < {1'b0, phase_q} + count_q);
      assign closing[e][b] = valid_q[e] && last_q && ({1'b0, 2'(b)} == {1'b0, phase_q} + count_q - 3'd1);
    end

    assign engine_data[e]  = data_q;
    assign engine_base[e]  = (valid_q[e] && first_q) ? base_q : '0;
    assign engine_first[e] = valid_q[e] && first_q;

    assign beat_count[e*3 +: 3] = valid_q[e] ? count_q : 3'd0;
    assign beat_last[e]         = valid_q[e] && last_q;
    assign beat_end[e]          = valid_q[e] && end_q;
    assign beat_drop[e]         = valid_q[e] && drop_q;
  end

  assign beat_valid = valid_q;

  // ==========================================================================
  // Buffer writes
  // ==========================================================================

  logic [SEQ_W-1:0]          write_pointer;
  logic [3:0]                base_write;
  logic [3:0]                current_index;
  logic                      first;
  logic [RUN_W-1:0]          entry   [PREFETCH_BANKS];
  logic [PREFETCH_BANKS-1:0] opening;
  logic [PREFETCH_BANKS*4-1:0] write_length;
  logic [PREFETCH_BANKS-1:0] write_last;
  logic [2:0]                write_count;

  assign first = |engine_first;

  always_comb begin
    write_count = 3'd0;
    base_value  = '0;
    for (int e = 0; e < ENGINES; e++) begin
      write_count = write_count + beat_count[e*3 +: 3];
      base_value  = base_value | engine_base[e];
    end
  end

  // Runs are numbered in the merge's own order, so run s goes to buffer
  // s mod 4 at row s div 4, and this cycle's runs all lie in the row of
  // write_pointer.
  for (genvar b = 0; b < PREFETCH_BANKS; b++) begin : g_bank
    logic       enable;
    logic       last;
    logic [3:0] index;

    always_comb begin
      entry[b]   = '0;
      enable     = 1'b0;
      last       = 1'b0;
      opening[b] = 1'b0;
      for (int e = 0; e < ENGINES; e++) begin
        if (covers[e][b]) begin
          entry[b] = entry[b] | engine_data[e][b*RUN_W +: RUN_W];
        end
        enable     = enable | covers[e][b];
        last       = last | closing[e][b];
        opening[b] = opening[b] | (covers[e][b] && engine_first[e]);
      end
    end

    // A run holds at most MAX_RUN_LENGTH primitives, so the upper bits of its
    // length field carry the base queue index of its batch instead.
    assign index                        = opening[b] ? base_write : current_index;
    assign write_enable[b]              = enable;
    assign write_address[b*6 +: 6]      = write_pointer[SEQ_W-1:2];
    assign write_length[b*4 +: 4]       = entry[b][3:0] - 4'd1;
    assign write_last[b]                = last;
    assign write_data[b*RUN_W +: RUN_W] = {entry[b][RUN_W-1:LENGTH_W], 12'd0, index};
  end

  // ==========================================================================
  // Landed runs for the pointer
  // ==========================================================================

  // The pointer learns of the runs one cycle after their write, because the
  // count of runs from up to two engines is a sum that the pointer's own
  // cycle has no room for. The runs are in the buffers by then.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      landed_enable <= '0;
      landed_count  <= '0;
    end else begin
      landed_enable <= write_enable;
      landed_count  <= write_count;
    end
  end

  always_ff @(posedge core_clk) begin
    landed_address <= write_address;
    landed_length  <= write_length;
    landed_last    <= write_last;
  end

  // Lengths and last-run flags in run order from the first landed run, for
  // the pointer's window
  logic [1:0] landed_phase;

  always_ff @(posedge core_clk) begin
    landed_phase <= write_pointer[1:0];
  end

  for (genvar i = 0; i < LANES; i++) begin : g_slot
    logic [1:0] bank;
    assign bank                      = landed_phase + 2'(i);
    assign arriving_length[i*4 +: 4] = landed_length[bank*4 +: 4];
    assign arriving_last[i]          = landed_last[bank];
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      base_write    <= '0;
      current_index <= '0;
    end else begin
      write_pointer <= write_pointer + SEQ_W'(write_count);
      if (base_push) begin
        base_write    <= base_write + 4'd1;
        current_index <= base_write;
      end
    end
  end

  // ==========================================================================
  // Base queue push
  // ==========================================================================

  assign base_push  = first;
  assign base_index = base_write;

endmodule
