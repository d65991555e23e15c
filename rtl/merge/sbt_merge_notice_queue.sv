// ============================================================================
// sbt_merge_notice_queue.sv : closed-batch notices of one engine
// ============================================================================
module sbt_merge_notice_queue
  import sbt_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   done_valid,
  input  logic [TAG_W-1:0]       done_tag,
  input  logic [RUN_COUNT_W-1:0] done_count,

  output logic                   head_valid,
  output logic [TAG_W-1:0]       head_tag,
  output logic [RUN_COUNT_W-1:0] head_count,
  input  logic                   pop,

  output logic                   credit
);

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic                   in_valid;
  logic [TAG_W-1:0]       in_tag;
  logic [RUN_COUNT_W-1:0] in_count;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= done_valid;
    end
  end

  // Loaded every cycle, so the late done_valid drives no enables
  always_ff @(posedge core_clk) begin
    in_tag   <= done_tag;
    in_count <= done_count;
  end

  // ==========================================================================
  // Queue and head register
  // ==========================================================================

  // The head is a register, so the tag check starts from a flop. A notice
  // goes straight to the head only when the queue is empty, so pushes never
  // wait for this cycle's pop. The engine holds one credit per entry.
  logic [TAG_W-1:0]       body_tag   [DONE_CREDITS];
  logic [RUN_COUNT_W-1:0] body_count [DONE_CREDITS];
  logic [2:0]             body_read;
  logic [2:0]             body_write;
  logic [3:0]             body_used;
  logic                   stored;
  logic                   head_free;
  logic                   body_pop;
  logic                   body_push;
  logic                   body_clk;

  assign stored    = body_used != 4'd0;
  assign head_free = !head_valid || pop;
  assign body_pop  = head_free && stored;
  assign body_push = in_valid && (head_valid || stored);

  logic [3:0] used_kept;
  logic [3:0] used_popped;

  assign used_kept   = body_used + 4'(body_push);
  assign used_popped = stored ? body_used - 4'd1 + 4'(body_push) : body_used + 4'(body_push);

  sbt_clock_gate u_gate (
    .clk     (core_clk),
    .rst_n   (rst_n),
    .enable  (body_push),
    .scan_en (scan_en),
    .gclk    (body_clk)
  );

  always_ff @(posedge body_clk) begin
    if (body_push) begin
      body_tag[body_write]   <= in_tag;
      body_count[body_write] <= in_count;
    end
  end

  always_ff @(posedge core_clk) begin
    if (head_free) begin
      head_tag   <= stored ? body_tag[body_read] : in_tag;
      head_count <= stored ? body_count[body_read] : in_count;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      body_read  <= '0;
      body_write <= '0;
      body_used  <= '0;
      credit     <= 1'b0;
    end else begin
      // pop comes late from the tag check, so it only selects
      head_valid <= pop ? stored : (head_valid || stored || in_valid);
      if (body_pop) begin
        body_read <= body_read + 3'd1;
      end
      if (body_push) begin
        body_write <= body_write + 3'd1;
      end
      body_used <= (pop || !head_valid) ? used_popped : used_kept;
      credit    <= pop;
    end
  end

endmodule
