// ============================================================================
// sbt_engine_capture_fifo.sv : capture beat FIFO with registered ready
// ============================================================================
module sbt_engine_capture_fifo #(
  parameter int WIDTH = 269,
  parameter int DEPTH = 12,
  parameter int SKID  = 7
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push_valid,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             ready
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [DEPTH-1:0]              write_select;
  logic [DEPTH-1:0]              read_select;
  logic [COUNT_W-1:0]            count;
  logic [COUNT_W-1:0]            count_next;
  logic                          empty;
  logic                          store;
  logic                          take;
  logic [DEPTH-1:0][WIDTH-1:0]   selected;
  logic [WIDTH-1:0]              stored_head;

  // --------------------------------------------------------------------------
  // Occupancy
  // --------------------------------------------------------------------------
  assign empty = (count == '0);

  // A beat that arrives at an empty FIFO and is taken at once skips the storage
  assign store = push_valid & ~(empty & pop);
  assign take  = pop & ~empty;

  always_comb begin
    count_next = count;
    if (store && !take) begin
      count_next = count + 1'b1;
    end
    if (take && !store) begin
      count_next = count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count        <= '0;
      write_select <= DEPTH'(1);
      read_select  <= DEPTH'(1);
      ready        <= 1'b0;
    end else begin
      count <= count_next;
      if (store) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (take) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      // Room for the beat in the port register and six more at the port
      ready <= (count_next <= COUNT_W'(DEPTH - SKID));
    end
  end

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] data;

    sbt_clock_gate u_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (store & write_select[entry]),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= push_data;
    end

    assign selected[entry] = {WIDTH{read_select[entry]}} & data;
  end

  // --------------------------------------------------------------------------
  // Head
  // --------------------------------------------------------------------------
  always_comb begin
    stored_head = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      stored_head = stored_head | selected[entry];
    end
  end

  assign head_valid = push_valid | ~empty;
  assign head_data  = empty ? push_data : stored_head;

endmodule
