// ============================================================================
// sbt_engine_request_fifo.sv : merge request queue
// ============================================================================
module sbt_engine_request_fifo #(
  parameter int WIDTH = 14,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][WIDTH-1:0] storage;
  logic [COUNT_W-1:0]          count;
  logic [COUNT_W-1:0]          write_slot;

  // The oldest request always sits in entry 0, so the reader sees it
  // straight from a register.
  assign write_slot = pop ? count - 1'b1 : count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (push && write_slot == COUNT_W'(entry)) begin
        storage[entry] <= push_data;
      end else if (pop && entry < DEPTH - 1) begin
        storage[entry] <= storage[entry+1];
      end
    end
  end

  assign head_valid = (count != '0);
  assign head_data  = storage[0];

endmodule
