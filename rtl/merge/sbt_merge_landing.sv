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
  input  logic [ENGINES*LANES*RUN_W-1:0]      run_data,
  input  logic [ENGINES*PRIM_W-1:0]           run_base,
  input  logic [ENGINES-1:0]                  run_first,
  input  logic [ENGINES-1:0]                  run_last,
  input  logic [ENGINES-1:0]                  run_end,
  input  logic [ENGINES-1:0]                  run_drop,

  output logic                                beat_valid,
  output logic [1:0]                          beat_engine,
  output logic [2:0]                          beat_count,
  output logic                                beat_last,
  output logic                                beat_end,
  output logic                                beat_drop,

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

  // The prefetcher books the landing so that at most one engine sends a
  // beat in any cycle, so each engine's fields are gated by its valid and
  // ORed together.
  logic [2:0]             engine_count [ENGINES];
  logic [LANES*RUN_W-1:0] engine_data  [ENGINES];
  logic [PRIM_W-1:0]      engine_base  [ENGINES];
  logic [ENGINES-1:0]     engine_first;
  logic [ENGINES-1:0]     engine_last;
  logic [ENGINES-1:0]     engine_end;
  logic [ENGINES-1:0]     engine_drop;

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    logic [2:0]             count_q;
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
      data_q  <= run_data[e*LANES*RUN_W +: LANES*RUN_W];
      base_q  <= run_base[e*PRIM_W +: PRIM_W];
      first_q <= run_first[e];
      last_q  <= run_last[e];
      end_q   <= run_end[e];
      drop_q  <= run_drop[e];
    end

    assign engine_count[e] = valid_q[e] ? count_q : '0;
    assign engine_data[e]  = valid_q[e] ? data_q : '0;
    assign engine_base[e]  = valid_q[e] ? base_q : '0;
    assign engine_first[e] = valid_q[e] && first_q;
    assign engine_last[e]  = valid_q[e] && last_q;
    assign engine_end[e]   = valid_q[e] && end_q;
    assign engine_drop[e]  = valid_q[e] && drop_q;
  end

  // ==========================================================================
  // Beat select
  // ==========================================================================

  logic [LANES*RUN_W-1:0] data;
  logic [PRIM_W-1:0]      base;
  logic                   first;

  always_comb begin
    beat_engine = 2'd0;
    beat_count  = 3'd0;
    data        = '0;
    base        = '0;
    for (int e = 0; e < ENGINES; e++) begin
      beat_engine = beat_engine | (valid_q[e] ? 2'(e) : 2'd0);
      beat_count  = beat_count | engine_count[e];
      data        = data | engine_data[e];
      base        = base | engine_base[e];
    end
  end

  assign first       = |engine_first;
  assign beat_last   = |engine_last;
  assign beat_end    = |engine_end;
  assign beat_drop   = |engine_drop;
  assign beat_valid  = |valid_q;
  assign write_count = beat_valid ? beat_count : 3'd0;

  // Lengths and last-run flags in beat order, for the pointer's window
  for (genvar i = 0; i < LANES; i++) begin : g_slot
    assign arriving_length[i*4 +: 4] = data[i*RUN_W +: 4] - 4'd1;
    assign arriving_last[i]          = beat_last && (3'(i) == beat_count - 3'd1);
  end

  // ==========================================================================
  // Buffer writes
  // ==========================================================================

  logic [SEQ_W-1:0] write_pointer;
  logic [3:0]       base_write;
  logic [3:0]       current_index;
  logic [3:0]       batch_index;

  // Runs are numbered in the merge's own order, so slot i of the beat is run
  // write_pointer+i and goes to buffer (write_pointer+i) mod 4.
  assign batch_index = first ? base_write : current_index;

  for (genvar b = 0; b < PREFETCH_BANKS; b++) begin : g_bank
    logic [1:0]       slot;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [RUN_W-1:0] entry;
    /* verilator lint_on UNUSEDSIGNAL */

    assign slot  = 2'(b) - write_pointer[1:0];
    assign entry = data[slot*RUN_W +: RUN_W];

    assign write_enable[b]         = beat_valid && ({1'b0, slot} < beat_count);
    assign write_address[b*6 +: 6] = write_pointer[SEQ_W-1:2] + 6'(b < int'(write_pointer[1:0]));
    assign write_length[b*4 +: 4]  = entry[3:0] - 4'd1;
    assign write_last[b]           = beat_last && ({1'b0, slot} == beat_count - 3'd1);

    // A run holds at most MAX_RUN_LENGTH primitives, so the upper bits of its
    // length field carry the base queue index of its batch instead.
    assign write_data[b*RUN_W +: RUN_W] = {entry[RUN_W-1:LENGTH_W], 12'd0, batch_index};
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

  assign base_push  = beat_valid && first && !beat_drop;
  assign base_index = base_write;
  assign base_value = base;

endmodule
