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
  input  logic [ENGINES*4-1:0]                run_slots,
  input  logic [ENGINES*LANES*RUN_W-1:0]      run_data,
  input  logic [ENGINES*PRIM_W-1:0]           run_base,
  input  logic [ENGINES-1:0]                  run_first,
  input  logic [ENGINES*4-1:0]                run_next,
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
  output logic [PREFETCH_BANKS*4-1:0]         write_length,
  output logic [PREFETCH_BANKS-1:0]           write_last,
  output logic [2:0]                          write_count,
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

  // Each engine places its runs at their buffer positions. The prefetcher
  // books the landing so that the beats of one cycle are contiguous from
  // the write pointer, at most two of them, and at most one starts a batch.
  // Two beats share a cycle only when together they fill all four buffers.
  // A joined beat ends one request and starts the next, and run_next marks
  // the positions of the next request's runs.
  logic [PREFETCH_BANKS-1:0] covers  [ENGINES];
  logic [PREFETCH_BANKS-1:0] closing [ENGINES];
  logic [PREFETCH_BANKS-1:0] fresh   [ENGINES];
  logic [LANES*RUN_W-1:0]    engine_data [ENGINES];
  logic [PRIM_W-1:0]         engine_base [ENGINES];
  logic [ENGINES-1:0]        engine_first;
  logic [2:0]                engine_count [ENGINES];

  logic [SEQ_W-1:0]          write_pointer;
  logic [1:0]                write_end;

  // The last position of a beat of four runs is the one before the write
  // pointer, since such a beat is alone in its cycle
  assign write_end = write_pointer[1:0] - 2'd1;

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    logic [2:0]             count_q;
    logic [3:0]             slots_q;
    logic [LANES*RUN_W-1:0] data_q;
    logic [PRIM_W-1:0]      base_q;
    logic                   first_q;
    logic [3:0]             next_q;
    logic                   last_q;
    logic                   end_q;
    logic                   drop_q;

    // Beats are taken every cycle and qualified by valid_q. A clock gate
    // enabled by run_valid needs its enable a subtree's insertion before the
    // edge, which the partition input budget does not leave.
    always_ff @(posedge core_clk) begin
      count_q <= run_count[e*3 +: 3];
      slots_q <= run_slots[e*4 +: 4];
      data_q  <= run_data[e*LANES*RUN_W +: LANES*RUN_W];
      base_q  <= run_base[e*PRIM_W +: PRIM_W];
      first_q <= run_first[e];
      next_q  <= run_next[e*4 +: 4];
      last_q  <= run_last[e];
      end_q   <= run_end[e];
      drop_q  <= run_drop[e];
    end

    for (genvar b = 0; b < PREFETCH_BANKS; b++) begin : g_position
      logic after;
      always_comb begin
        if (next_q != 4'b0000) begin
          after = !next_q[b] && next_q[(b + 1) % PREFETCH_BANKS];
        end else if (slots_q == 4'b1111) begin
          after = 2'(b) == write_end;
        end else begin
          after = !slots_q[(b + 1) % PREFETCH_BANKS];
        end
      end
      assign covers[e][b]  = valid_q[e] && slots_q[b];
      assign closing[e][b] = valid_q[e] && last_q && slots_q[b] && after;
      assign fresh[e][b]   = (next_q == 4'b0000) || next_q[b];
    end

    assign engine_data[e]  = data_q;
    assign engine_base[e]  = (valid_q[e] && first_q) ? base_q : '0;
    assign engine_first[e] = valid_q[e] && first_q;
    assign engine_count[e] = valid_q[e] ? count_q : 3'd0;

    assign beat_count[e*3 +: 3] = engine_count[e];
    assign beat_last[e]         = valid_q[e] && last_q;
    assign beat_end[e]          = valid_q[e] && end_q;
    assign beat_drop[e]         = valid_q[e] && drop_q;
  end

  assign beat_valid = valid_q;

  // ==========================================================================
  // Buffer writes
  // ==========================================================================

  logic [3:0]                base_write;
  logic [3:0]                current_index;
  logic                      first;
  logic                      shared;
  logic [2:0]                single_count;
  logic [RUN_W-1:0]          entry   [PREFETCH_BANKS];
  logic [PREFETCH_BANKS-1:0] opening;

  assign first = |engine_first;

  // Two beats in a cycle fill the row, so the count needs no adder
  always_comb begin
    shared       = 1'b0;
    single_count = 3'd0;
    for (int e = 0; e < ENGINES; e++) begin
      for (int other = e + 1; other < ENGINES; other++) begin
        shared = shared | (valid_q[e] & valid_q[other]);
      end
      single_count = single_count | engine_count[e];
    end
  end

  assign write_count = shared ? 3'd4 : single_count;

  always_comb begin
    base_value = '0;
    for (int e = 0; e < ENGINES; e++) begin
      base_value = base_value | engine_base[e];
    end
  end

  // Runs are numbered in the merge's own order, so run s goes to buffer
  // s mod 4 at row s div 4, from the write pointer on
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
        opening[b] = opening[b] | (covers[e][b] && engine_first[e] && fresh[e][b]);
      end
    end

    // A run holds at most MAX_RUN_LENGTH primitives, so the upper bits of its
    // length field carry the base queue index of its batch instead.
    assign index                        = opening[b] ? base_write : current_index;
    assign write_enable[b]              = enable;
    assign write_address[b*6 +: 6]      = write_pointer[SEQ_W-1:2] + 6'(b < int'(write_pointer[1:0]));
    assign write_length[b*4 +: 4]       = entry[b][3:0] - 4'd1;
    assign write_last[b]                = last;
    assign write_data[b*RUN_W +: RUN_W] = {entry[b][RUN_W-1:LENGTH_W], 12'd0, index};
  end

  // Lengths and last-run flags in run order from the write pointer, for the
  // pointer's window
  for (genvar i = 0; i < LANES; i++) begin : g_slot
    logic [1:0] bank;
    assign bank                      = write_pointer[1:0] + 2'(i);
    assign arriving_length[i*4 +: 4] = write_length[bank*4 +: 4];
    assign arriving_last[i]          = write_last[bank];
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
