// ============================================================================
// sbt_merge_align_queue.sv : alignment input register and beat queue
// ============================================================================
module sbt_merge_align_queue
  import sbt_pkg::*;
(
  input  logic             core_clk,
  input  logic             rst_n,

  input  logic             aln_valid,
  input  logic [LANES-1:0] aln_mask,
  output logic             aln_ready,

  output logic             head_valid,
  output logic [LANES-1:0] head_mask,
  output logic [2:0]       head_count,
  input  logic             head_pop
);

  localparam int DEPTH    = 16;
  localparam int CAPACITY = DEPTH + 1;

  // aln_ready passes a register here and one at the top, so up to six beats
  // can still arrive after it falls: the one in the input register and five
  // more at the pins.
  localparam int IN_FLIGHT = 6;

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic             in_valid;
  logic [LANES-1:0] in_mask;
  logic [2:0]       in_count;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= aln_valid;
    end
  end

  function automatic logic [2:0] ones(input logic [LANES-1:0] mask);
    ones = 3'(mask[0]) + 3'(mask[1]) + 3'(mask[2]) + 3'(mask[3]);
  endfunction

  always_ff @(posedge core_clk) begin
    in_mask  <= aln_mask;
    in_count <= ones(aln_mask);
  end

  // ==========================================================================
  // Queue and head register
  // ==========================================================================

  logic [LANES-1:0] body_mask  [DEPTH];
  logic [2:0]       body_ids   [DEPTH];
  logic [3:0]       body_read;
  logic [3:0]       body_write;
  logic [4:0]       body_count;
  logic             head_free;
  logic             body_pop;
  logic             body_push;
  logic             head_load;
  logic             stored;

  assign head_free = !head_valid || head_pop;
  assign body_pop  = head_free && (body_count != 5'd0);
  assign body_push = in_valid && !(head_free && body_count == 5'd0);
  assign head_load = body_pop || (head_free && in_valid);
  assign stored    = body_count != 5'd0;

  // head_pop comes late from the pointer loop, so each register only picks
  // between values prepared for a pop and for none.
  logic [3:0] body_write_next;
  logic [4:0] count_kept;
  logic [4:0] count_popped;

  assign body_write_next = body_write + 4'd1;
  assign count_kept      = body_count + 5'(in_valid && head_valid);
  assign count_popped    = stored ? body_count - 5'd1 + 5'(in_valid) : 5'd0;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      body_read  <= '0;
      body_write <= '0;
    end else begin
      if (head_free) begin
        head_valid <= head_load;
      end
      if (body_pop) begin
        body_read <= body_read + 4'd1;
      end
      if (body_push) begin
        body_write <= body_write_next;
      end
      body_count <= head_pop ? count_popped : count_kept;
    end
  end

  always_ff @(posedge core_clk) begin
    if (head_load) begin
      head_mask  <= stored ? body_mask[body_read] : in_mask;
      head_count <= stored ? body_ids[body_read] : in_count;
    end
    // The slot past the tail takes every beat, and only the tail pointer
    // depends on the pop
    if (in_valid) begin
      body_mask[body_write] <= in_mask;
      body_ids[body_write]  <= in_count;
    end
  end

  // ==========================================================================
  // Ready
  // ==========================================================================

  // The ready ignores this cycle's pop, which keeps the pointer loop out of
  // its path at the cost of falling one beat early.
  logic [4:0] total_arrived;

  assign total_arrived = body_count + 5'(head_valid) + 5'(in_valid);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      aln_ready <= 1'b0;
    end else begin
      aln_ready <= total_arrived < 5'(CAPACITY - IN_FLIGHT);
    end
  end

endmodule
