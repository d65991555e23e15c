// ============================================================================
// sbt_merge_order_queue.sv : batch header queue with an empty bypass
// ============================================================================
module sbt_merge_order_queue
  import sbt_pkg::*;
(
  input  logic                core_clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                ord_valid,
  input  logic [1:0]          ord_engine,
  input  logic [TAG_W-1:0]    ord_tag,
  output logic                ord_ready,

  output logic                head_valid,
  output logic [1:0]          head_engine,
  output logic [TAG_W-1:0]    head_tag,
  input  logic                head_pop
);

  localparam int HEADERS   = 2 * ORDER_WORDS;
  localparam int IN_FLIGHT = 6;   // headers still arriving after ord_ready falls
  localparam int OUT_DEPTH = 4;

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic                in_valid;
  logic [HEADER_W-1:0] in_header;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ord_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    in_header <= {ord_engine, ord_tag};
  end

  // ==========================================================================
  // State
  // ==========================================================================

  // Order from oldest: output queue, word being read, stored words, then the
  // pending half word.
  logic [HEADER_W-1:0] out_header [OUT_DEPTH];
  logic [1:0]          out_read;
  logic [1:0]          out_write;
  logic [2:0]          out_count;
  logic                read_pending;
  logic [7:0]          words;
  logic [6:0]          word_read;
  logic [6:0]          word_write;
  logic                pending_valid;
  logic [HEADER_W-1:0] pending_header;
  logic [8:0]          total;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]         read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // ==========================================================================
  // Head and bypass
  // ==========================================================================

  logic bypass;
  logic out_pop;
  logic store_in;

  assign bypass   = in_valid && (out_count == 3'd0) && !read_pending && (words == 8'd0) && !pending_valid;
  assign out_pop  = head_pop && (out_count != 3'd0);
  assign store_in = in_valid && !(head_pop && out_count == 3'd0);

  assign head_valid  = (out_count != 3'd0) || bypass;
  assign {head_engine, head_tag} = (out_count != 3'd0) ? out_header[out_read] : in_header;

  // ==========================================================================
  // Word writes and reads
  // ==========================================================================

  logic read_issue;
  logic pending_out;
  logic write_word;

  assign read_issue  = (words != 8'd0) && ({1'b0, out_count} + (read_pending ? 4'd2 : 4'd0) <= 4'd2);
  assign pending_out = pending_valid && (words == 8'd0) && !read_pending && (out_count != 3'(OUT_DEPTH));
  // A bypass needs an empty pending half, so a word write never waits for
  // the prefetcher's pop
  assign write_word  = in_valid && pending_valid && !pending_out;

  sbt_regfile_128x64 u_queue (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .write_enable  (write_word),
    .write_address (word_write),
    .write_data    ({44'd0, in_header, pending_header}),
    .read_enable   (read_issue),
    .read_address  (word_read),
    .read_data     (read_data)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      words         <= '0;
      word_read     <= '0;
      word_write    <= '0;
      read_pending  <= 1'b0;
      pending_valid <= 1'b0;
    end else begin
      words        <= words + 8'(write_word) - 8'(read_issue);
      read_pending <= read_issue;
      if (write_word) begin
        word_write <= word_write + 7'd1;
      end
      if (read_issue) begin
        word_read <= word_read + 7'd1;
      end
      if (store_in && !write_word) begin
        pending_valid <= 1'b1;
      end else if (write_word || pending_out) begin
        pending_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (store_in && !write_word) begin
      pending_header <= in_header;
    end
  end

  // ==========================================================================
  // Output queue
  // ==========================================================================

  logic [2:0] out_push;
  logic [2:0] out_filled;

  assign out_push   = read_pending ? 3'd2 : 3'(pending_out);
  assign out_filled = out_count + out_push;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      out_read  <= '0;
      out_write <= '0;
      out_count <= '0;
    end else begin
      out_write <= out_write + out_push[1:0];
      if (out_pop) begin
        out_read <= out_read + 2'd1;
      end
      out_count <= out_pop ? out_filled - 3'd1 : out_filled;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_pending) begin
      out_header[out_write]        <= read_data[HEADER_W-1:0];
      out_header[out_write + 2'd1] <= read_data[2*HEADER_W-1:HEADER_W];
    end else if (pending_out) begin
      out_header[out_write] <= pending_header;
    end
  end

  // ==========================================================================
  // Ready
  // ==========================================================================

  // The ready ignores this cycle's pop, which keeps the header check out of
  // its path at the cost of falling one header early.
  logic [8:0] total_arrived;

  assign total_arrived = total + 9'(in_valid);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      total     <= '0;
      ord_ready <= 1'b0;
    end else begin
      if (!head_pop) begin
        total <= total_arrived;
      end else if (out_count != 3'd0) begin
        total <= total_arrived - 9'd1;
      end
      ord_ready <= total_arrived < 9'(HEADERS - IN_FLIGHT);
    end
  end

endmodule
