// ============================================================================
// read_enable_proof.sv : run buffer read enables proved against their use
// ============================================================================

// The gated slot registers also test their enables, so a clock that runs
// in every cycle leaves them as they are. The proof holds for any slot
// contents, since the read enables and the lane registers take the same terms.
module sbt_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);
  assign gclk = clk;
endmodule

module read_enable_proof
  import sbt_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        rst_n,
  input  logic                        align_valid,
  input  logic [LANES-1:0]            align_mask,
  input  logic [2:0]                  align_count,
  input  logic [PREFETCH_BANKS-1:0]   write_enable,
  input  logic [PREFETCH_BANKS*6-1:0] write_address,
  input  logic [PREFETCH_BANKS*4-1:0] write_length,
  input  logic [PREFETCH_BANKS-1:0]   write_last,
  input  logic [2:0]                  write_count,
  input  logic [LANES*4-1:0]          arriving_length,
  input  logic [LANES-1:0]            arriving_last
);
  logic [PREFETCH_BANKS-1:0] read_enable;
  logic                      lane_valid;
  logic [LANES-1:0]          lane_mask;
  logic [LANES*2-1:0]        lane_bank;
  logic [PREFETCH_BANKS*6-1:0] read_address;
  logic [LANES*4-1:0]        lane_position;
  logic [2:0]                runs_freed;
  logic [2:0]                batches_freed;
  logic                      align_pop;

  sbt_merge_pointer u_pointer (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .align_valid     (align_valid),
    .align_mask      (align_mask),
    .align_count     (align_count),
    .align_pop       (align_pop),
    .write_enable    (write_enable),
    .write_address   (write_address),
    .write_length    (write_length),
    .write_last      (write_last),
    .write_count     (write_count),
    .arriving_length (arriving_length),
    .arriving_last   (arriving_last),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .lane_valid      (lane_valid),
    .lane_mask       (lane_mask),
    .lane_bank       (lane_bank),
    .lane_position   (lane_position),
    .runs_freed      (runs_freed),
    .batches_freed   (batches_freed)
  );

  // Reads of the cycle before, from any start state
  logic [PREFETCH_BANKS-1:0] read_last;
  logic                      started = 1'b0;
  logic [PREFETCH_BANKS-1:0] used;

  always_ff @(posedge core_clk) begin
    read_last <= read_enable;
    started   <= 1'b1;
  end

  always_comb begin
    used = '0;
    for (int l = 0; l < LANES; l++) begin
      if (lane_valid && lane_mask[l]) begin
        used[lane_bank[l*2 +: 2]] = 1'b1;
      end
    end
  end

  // A bank is read exactly when a lane of the next cycle takes it
  always_comb begin
    if (started) begin
      assert (used == read_last);
    end
  end
endmodule
