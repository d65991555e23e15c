// ============================================================================
// sbt_merge_pointer.sv : expander run pointer and lane selection
// ============================================================================
module sbt_merge_pointer
  import sbt_pkg::*;
(
  input  logic                            core_clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic                            align_valid,
  input  logic [LANES-1:0]                align_mask,
  input  logic [2:0]                      align_count,
  output logic                            align_pop,

  input  logic [PREFETCH_BANKS-1:0]       write_enable,
  input  logic [PREFETCH_BANKS*6-1:0]     write_address,
  input  logic [PREFETCH_BANKS*4-1:0]     write_length,
  input  logic [PREFETCH_BANKS-1:0]       write_last,
  input  logic [2:0]                      write_count,
  input  logic [LANES*4-1:0]              arriving_length,
  input  logic [LANES-1:0]                arriving_last,

  output logic [PREFETCH_BANKS-1:0]       read_enable,
  output logic [PREFETCH_BANKS*6-1:0]     read_address,

  output logic                            lane_valid,
  output logic [LANES-1:0]                lane_mask,
  output logic [LANES*2-1:0]              lane_bank,
  output logic [LANES*4-1:0]              lane_position,

  output logic [2:0]                      runs_freed,
  output logic [2:0]                      batches_freed
);

  localparam int DEPTH_W = 6;   // address of PREFETCH_DEPTH slots
  localparam int SEQ_W   = 8;   // run sequence over PREFETCH_RUNS slots

  // Pointer and the four runs from it
  logic [SEQ_W-1:0]   run_pointer;
  logic [3:0]         position;
  logic [SEQ_W:0]     available;
  logic [7:0]         available_near;
  logic [3:0]         window_length [4];
  logic [3:0]         window_last;
  logic [3:0]         window_valid;

  // ==========================================================================
  // Sideband array
  // ==========================================================================

  logic [DEPTH_W-1:0] ahead_address [PREFETCH_BANKS];
  logic [3:0]         ahead_length  [PREFETCH_BANKS];
  logic               ahead_last    [PREFETCH_BANKS];

  for (genvar b = 0; b < PREFETCH_BANKS; b++) begin : g_bank
    // Each slot keeps its run length minus one and the batch's last-run flag
    logic [3:0]         slot_length [PREFETCH_DEPTH];
    logic               slot_last   [PREFETCH_DEPTH];
    logic               bank_clk;
    logic [DEPTH_W-1:0] bank_write_address;

    assign bank_write_address = write_address[b*6 +: 6];

    sbt_clock_gate u_gate (
      .clk     (core_clk),
      .rst_n   (rst_n),
      .enable  (write_enable[b]),
      .scan_en (scan_en),
      .gclk    (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      if (write_enable[b]) begin
        slot_length[bank_write_address] <= write_length[b*4 +: 4];
        slot_last[bank_write_address]   <= write_last[b];
      end
    end

    // Runs four to seven ahead of the pointer, one per bank
    assign ahead_address[b] = run_pointer[SEQ_W-1:2] + 1'b1 + DEPTH_W'(b < int'(run_pointer[1:0]));
    assign ahead_length[b]  = slot_length[ahead_address[b]];
    assign ahead_last[b]    = slot_last[ahead_address[b]];

    // Buffer reads for the four runs from the pointer
    assign read_address[b*6 +: 6] = run_pointer[SEQ_W-1:2] + DEPTH_W'(b < int'(run_pointer[1:0]));
  end

  // ==========================================================================
  // Window candidates
  // ==========================================================================

  // Candidate j is run pointer+j as it stands after this cycle's writes. The
  // window is reloaded from the candidates every cycle, so a slot that was
  // empty when it entered the window is picked up once it is written.
  logic [3:0] candidate_length [8];
  logic       candidate_last   [8];

  for (genvar j = 0; j < 8; j++) begin : g_candidate
    logic [1:0] slot;
    logic       hit;

    // Slot i of this cycle's beat is run pointer+available+i, found from the
    // one-hot copy of small available counts
    always_comb begin
      slot = 2'd0;
      hit  = 1'b0;
      for (int i = 0; i < 4; i++) begin
        if (i <= j && available_near[j - i] && 3'(i) < write_count) begin
          slot = 2'(i);
          hit  = 1'b1;
        end
      end
    end

    if (j < 4) begin : g_window
      assign candidate_length[j] = hit ? arriving_length[slot*4 +: 4] : window_length[j];
      assign candidate_last[j]   = hit ? arriving_last[slot] : window_last[j];
    end else begin : g_ahead
      logic [1:0] bank;
      assign bank                = run_pointer[1:0] + 2'(j);
      assign candidate_length[j] = hit ? arriving_length[slot*4 +: 4] : ahead_length[bank];
      assign candidate_last[j]   = hit ? arriving_last[slot] : ahead_last[bank];
    end
  end

  // Window valid bits for every possible advance
  logic [SEQ_W:0] available_written;
  logic [7:0]     candidate_valid;

  assign available_written = available + (SEQ_W+1)'(write_count);

  for (genvar m = 0; m < 8; m++) begin : g_candidate_valid
    assign candidate_valid[m] = available_written > (SEQ_W+1)'(m);
  end

  // ==========================================================================
  // Advance
  // ==========================================================================

  // The choice works on thermometer codes: held[i][x] is set when the
  // first i+1 window runs hold at most x IDs (x from 1 to 4). Only counts up
  // to four matter, so this replaces the 16-bit lengths. The current run's
  // code is a register, prepared last cycle for every advance.
  logic [4:1] room_current;
  logic [3:1] short_run [1:3];
  logic [4:1] held      [4];

  // Thermometer of the IDs left in a run of length_m1+1 with used taken
  function automatic logic [4:1] room_left(input logic [3:0] length_m1, input logic [4:0] used);
    logic [4:0] left;
    left = {1'b0, length_m1} + 5'd1 - used;
    for (int x = 1; x <= 4; x++) begin
      room_left[x] = left <= 5'(x);
    end
  endfunction

  // One-hot length of a run of one, two or three IDs
  function automatic logic [3:1] short_length(input logic [3:0] length_m1);
    for (int l = 1; l <= 3; l++) begin
      short_length[l] = length_m1 == 4'(l - 1);
    end
  endfunction

  assign held[0] = room_current;

  for (genvar i = 1; i < 4; i++) begin : g_held
    assign held[i][1] = 1'b0;
    assign held[i][2] = short_run[i][1] && held[i-1][1];
    assign held[i][3] = short_run[i][1] && held[i-1][2]
                        || short_run[i][2] && held[i-1][1];
    assign held[i][4] = short_run[i][1] && held[i-1][3]
                        || short_run[i][2] && held[i-1][2]
                        || short_run[i][3] && held[i-1][1];
  end

  // Four-way choice of the runs that this beat finishes
  logic [2:0] taken;
  logic [4:0] taking;
  logic [3:0] finished;
  logic [3:0] covers;
  logic       enough;
  logic       fire;

  assign taken = align_count;

  for (genvar k = 0; k < 5; k++) begin : g_taking
    assign taking[k] = taken == 3'(k);
  end

  for (genvar i = 0; i < 4; i++) begin : g_finish
    assign finished[i] = window_valid[i] && (taking[1] && held[i][1] || taking[2] && held[i][2]
                                             || taking[3] && held[i][3] || taking[4] && held[i][4]);
    assign covers[i]   = window_valid[i] && (taking[1] || taking[2] && !held[i][1]
                                             || taking[3] && !held[i][2] || taking[4] && !held[i][3]);
  end

  assign enough    = taking[0] || (|covers);
  assign fire      = align_valid && enough;
  assign align_pop = fire;

  // IDs taken from the run that the pointer lands in: the count of x below
  // taken at which the finished runs already held x IDs
  logic [1:0] landed [4];

  for (genvar i = 0; i < 4; i++) begin : g_landed
    always_comb begin
      landed[i] = 2'd0;
      for (int x = 1; x < 4; x++) begin
        if (3'(x) < taken && held[i][x]) begin
          landed[i] = landed[i] + 2'd1;
        end
      end
    end
  end

  // One-hot advance, no advance without a beat
  logic [4:0] pick;
  logic [1:0] landing_position;
  logic [2:0] advance;
  logic [2:0] step;
  logic [3:0] next_position;

  assign pick[0] = !fire || !finished[0];
  assign pick[1] = fire && finished[0] && !finished[1];
  assign pick[2] = fire && finished[1] && !finished[2];
  assign pick[3] = fire && finished[2] && !finished[3];
  assign pick[4] = fire && finished[3];

  always_comb begin
    advance          = 3'd0;
    landing_position = 2'd0;
    for (int a = 1; a < 5; a++) begin
      if (finished[a-1]) begin
        advance          = 3'(a);
        landing_position = landed[a-1];
      end
    end
  end

  assign step          = fire ? advance : 3'd0;
  assign next_position = finished[0] ? {2'd0, landing_position} : position + {1'b0, taken};

  // Binary IDs held in the first i+1 runs, saturated at 5, for lane selection
  logic [2:0] reach [4];

  function automatic logic [2:0] count_of(input logic [4:1] code);
    count_of = code[1] ? 3'd1 : code[2] ? 3'd2 : code[3] ? 3'd3 : code[4] ? 3'd4 : 3'd5;
  endfunction

  for (genvar i = 0; i < 4; i++) begin : g_reach
    assign reach[i] = count_of(held[i]);
  end

  // ==========================================================================
  // Pointer state
  // ==========================================================================

  // Values for every possible advance, so that the advance only selects
  logic [SEQ_W:0]   available_next [5];
  logic [SEQ_W-1:0] pointer_next   [5];
  logic [4:1]       room_idle;
  logic [4:1]       room_stay;
  logic [4:1]       room_land [1:4][4];

  logic [7:0]       available_close [5];

  for (genvar a = 0; a < 5; a++) begin : g_next
    assign available_next[a] = available_written - (SEQ_W+1)'(a);
    assign pointer_next[a]   = run_pointer + SEQ_W'(a);
    for (genvar m = 0; m < 8; m++) begin : g_close
      assign available_close[a][m] = available_next[a] == (SEQ_W+1)'(m);
    end
  end

  // Candidate 0 also refreshes the code while the current run is unwritten
  assign room_idle = room_left(candidate_length[0], {1'b0, position});
  assign room_stay = room_left(candidate_length[0], {1'b0, position} + {2'd0, taken});

  for (genvar a = 1; a < 5; a++) begin : g_land
    for (genvar j = 0; j < 4; j++) begin : g_position
      assign room_land[a][j] = room_left(candidate_length[a], 5'(j));
    end
  end

  logic [SEQ_W:0]   available_picked;
  logic [7:0]       near_picked;
  logic [SEQ_W-1:0] pointer_picked;
  logic [4:1]       room_picked;
  logic [3:1]       short_picked [1:3];
  logic [3:0]       valid_picked;
  logic [3:0]       length_picked [4];
  logic [3:0]       last_picked;

  always_comb begin
    available_picked = '0;
    near_picked      = '0;
    pointer_picked   = '0;
    room_picked      = fire ? 4'd0 : room_idle;
    valid_picked     = '0;
    last_picked      = '0;
    for (int i = 0; i < 4; i++) begin
      length_picked[i] = '0;
    end
    for (int i = 1; i < 4; i++) begin
      short_picked[i] = '0;
    end
    for (int a = 0; a < 5; a++) begin
      if (pick[a]) begin
        available_picked = available_picked | available_next[a];
        near_picked      = near_picked | available_close[a];
        pointer_picked   = pointer_picked | pointer_next[a];
        for (int i = 0; i < 4; i++) begin
          valid_picked[i]  = valid_picked[i] | candidate_valid[a + i];
          last_picked[i]   = last_picked[i] | candidate_last[a + i];
          length_picked[i] = length_picked[i] | candidate_length[a + i];
        end
        for (int i = 1; i < 4; i++) begin
          short_picked[i] = short_picked[i] | short_length(candidate_length[a + i]);
        end
      end
    end
    if (fire) begin
      if (pick[0]) begin
        room_picked = room_stay;
      end
      for (int a = 1; a < 5; a++) begin
        if (pick[a]) begin
          room_picked = room_land[a][landing_position];
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      run_pointer    <= '0;
      position       <= '0;
      available      <= '0;
      available_near <= 8'd1;
      window_valid   <= '0;
    end else begin
      available      <= available_picked;
      available_near <= near_picked;
      window_valid   <= valid_picked;
      run_pointer    <= pointer_picked;
      if (fire) begin
        position <= next_position;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    room_current <= room_picked;
    window_last  <= last_picked;
    for (int i = 1; i < 4; i++) begin
      short_run[i] <= short_picked[i];
    end
    for (int i = 0; i < 4; i++) begin
      window_length[i] <= length_picked[i];
    end
  end

  // Freed space goes back to the prefetcher a cycle later
  logic [2:0] batches_done;

  always_comb begin
    batches_done = 3'd0;
    for (int i = 0; i < 4; i++) begin
      batches_done = batches_done + 3'(finished[i] && window_last[i]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      runs_freed    <= '0;
      batches_freed <= '0;
    end else begin
      runs_freed    <= step;
      batches_freed <= fire ? batches_done : 3'd0;
    end
  end

  // ==========================================================================
  // Lane selection
  // ==========================================================================

  // Run and position of each ID taken, counted from the pointer
  logic [1:0] id_run      [4];
  logic [3:0] id_position [4];

  for (genvar t = 0; t < 4; t++) begin : g_id
    always_comb begin
      id_run[t]      = 2'd0;
      id_position[t] = position + 4'(t);
      if (reach[2] <= 3'(t)) begin
        id_run[t]      = 2'd3;
        id_position[t] = 4'(3'(t) - reach[2]);
      end else if (reach[1] <= 3'(t)) begin
        id_run[t]      = 2'd2;
        id_position[t] = 4'(3'(t) - reach[1]);
      end else if (reach[0] <= 3'(t)) begin
        id_run[t]      = 2'd1;
        id_position[t] = 4'(3'(t) - reach[0]);
      end
    end
  end

  // Lane l takes the ID numbered by the mask bits below it
  logic [1:0] lane_id       [LANES];
  logic [1:0] next_bank     [LANES];
  logic [3:0] next_lane_pos [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    if (l == 0) begin : g_first
      assign lane_id[l] = 2'd0;
    end else begin : g_rest
      logic [2:0] below;
      always_comb begin
        below = 3'd0;
        for (int i = 0; i < l; i++) begin
          below = below + 3'(align_mask[i]);
        end
      end
      assign lane_id[l] = below[1:0];
    end
    assign next_bank[l]     = run_pointer[1:0] + id_run[lane_id[l]];
    assign next_lane_pos[l] = id_position[lane_id[l]];
  end

  // A bank is read only for a beat that fires with an ID in it: the read
  // data is used in the next cycle, by the lanes that lane_bank points at.
  for (genvar b = 0; b < PREFETCH_BANKS; b++) begin : g_read
    logic [LANES-1:0] lane_hit;

    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign lane_hit[l] = align_mask[l] && (next_bank[l] == 2'(b));
    end

    assign read_enable[b] = rst_n && fire && (|lane_hit);
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= fire;
    end
  end

  // Loaded every cycle and used only with lane_valid, which keeps the late
  // fire signal off their enables
  always_ff @(posedge core_clk) begin
    lane_mask <= align_mask;
    for (int l = 0; l < LANES; l++) begin
      lane_bank[l*2 +: 2]     <= next_bank[l];
      lane_position[l*4 +: 4] <= next_lane_pos[l];
    end
  end

endmodule
