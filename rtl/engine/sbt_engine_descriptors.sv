// ============================================================================
// sbt_engine_descriptors.sv : batch descriptor queue and closed-batch notices
// ============================================================================
module sbt_engine_descriptors
  import sbt_pkg::*;
#(
  parameter int ENTRIES = DESCRIPTORS,
  parameter int INDEX_W = $clog2(DESCRIPTORS)
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [LIMIT_W-1:0]        limit,

  // Allocation at the capture FIFO output
  input  logic                      alloc_valid,
  input  logic [TAG_W-1:0]          alloc_tag,
  output logic [INDEX_W-1:0]        tail_index,
  output logic                      open_ok,

  // Updates from the capture pipeline
  input  logic                      base_valid,
  input  logic [INDEX_W-1:0]        base_index,
  input  logic [PRIM_W-1:0]         base_value,
  input  logic                      finish_valid,
  input  logic [INDEX_W-1:0]        finish_index,
  input  logic [RUN_COUNT_W-1:0]    finish_count,
  input  logic [8:0]                finish_end,
  input  logic [1:0]                close_valid,
  input  logic [1:0][INDEX_W-1:0]   close_index,

  // Oldest batch for the run reader
  input  logic                      head_free,
  output logic                      head_valid,
  output logic [INDEX_W-1:0]        head_index,
  output logic [INDEX_W-1:0]        next_index,
  output logic [TAG_W-1:0]          head_tag,
  input  logic [INDEX_W-1:0]        lookup_index,
  output logic [PRIM_W-1:0]         lookup_base,
  output logic                      head_closed,
  output logic [8:0]                head_end,

  // Closed-batch notices
  input  logic                      credit,
  output logic                      run_done_valid,
  output logic [TAG_W-1:0]          run_done_tag,
  output logic [RUN_COUNT_W-1:0]    run_done_count
);

  localparam int COUNT_W  = $clog2(ENTRIES + 1);
  localparam int CREDIT_W = $clog2(DONE_CREDITS + 1);

  logic [ENTRIES-1:0][TAG_W-1:0]        tag_array;
  logic [ENTRIES-1:0][PRIM_W-1:0]       base_array;
  logic [ENTRIES-1:0][RUN_COUNT_W-1:0]  count_array;
  logic [ENTRIES-1:0][8:0]              end_array;
  logic [ENTRIES-1:0]                   closed;
  logic [ENTRIES-1:0]                   closed_next;

  logic [INDEX_W-1:0]   notice_index;
  logic [COUNT_W-1:0]   reader_count;
  logic [COUNT_W-1:0]   notice_count;
  logic [COUNT_W-1:0]   reader_count_next;
  logic [COUNT_W-1:0]   notice_count_next;
  logic [COUNT_W-1:0]   reader_count_held;
  logic [COUNT_W-1:0]   in_use_next;
  logic [COUNT_W-1:0]   limit_now;
  logic [CREDIT_W-1:0]  credits;
  logic                 notice_send;
  logic [INDEX_W-1:0]   following_index;
  logic [TAG_W-1:0]     tag_current;
  logic [TAG_W-1:0]     tag_next;
  logic [8:0]           end_current;
  logic [8:0]           end_next;

  function automatic logic [INDEX_W-1:0] advance(input logic [INDEX_W-1:0] index);
    return (index == INDEX_W'(ENTRIES - 1)) ? '0 : index + 1'b1;
  endfunction

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic                   tag_clk;
    logic                   base_clk;
    logic                   finish_clk;
    logic [TAG_W-1:0]       tag;
    logic [PRIM_W-1:0]      base;
    logic [RUN_COUNT_W-1:0] count;
    logic [8:0]             run_end;

    sbt_clock_gate u_tag_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (alloc_valid & (tail_index == INDEX_W'(entry))),
      .scan_en (scan_en),
      .gclk    (tag_clk)
    );

    sbt_clock_gate u_base_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (base_valid & (base_index == INDEX_W'(entry))),
      .scan_en (scan_en),
      .gclk    (base_clk)
    );

    sbt_clock_gate u_finish_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (finish_valid & (finish_index == INDEX_W'(entry))),
      .scan_en (scan_en),
      .gclk    (finish_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag <= alloc_tag;
    end

    always_ff @(posedge base_clk) begin
      base <= base_value;
    end

    always_ff @(posedge finish_clk) begin
      count   <= finish_count;
      run_end <= finish_end;
    end

    always_comb begin
      closed_next[entry] = closed[entry];
      if (alloc_valid && tail_index == INDEX_W'(entry)) begin
        closed_next[entry] = 1'b0;
      end else if ((close_valid[0] && close_index[0] == INDEX_W'(entry)) ||
                   (close_valid[1] && close_index[1] == INDEX_W'(entry))) begin
        closed_next[entry] = 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        closed[entry] <= 1'b0;
      end else begin
        closed[entry] <= closed_next[entry];
      end
    end

    assign tag_array[entry]   = tag;
    assign base_array[entry]  = base;
    assign count_array[entry] = count;
    assign end_array[entry]   = run_end;
  end

  // --------------------------------------------------------------------------
  // Queue pointers
  // --------------------------------------------------------------------------
  assign notice_send = (notice_count != '0) & closed[notice_index] & (credits != '0);

  assign reader_count_next = reader_count + COUNT_W'(alloc_valid) - COUNT_W'(head_free);
  assign notice_count_next = notice_count + COUNT_W'(alloc_valid) - COUNT_W'(notice_send);
  assign reader_count_held = reader_count + COUNT_W'(alloc_valid);

  // An entry is reused only once it has been both served and noticed. The
  // limit check leaves out this cycle's free, which comes late in the cycle.
  assign in_use_next = (reader_count_held > notice_count_next) ? reader_count_held : notice_count_next;
  assign limit_now   = (limit > LIMIT_W'(ENTRIES)) ? COUNT_W'(ENTRIES) : COUNT_W'(limit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_index   <= '0;
      head_index   <= '0;
      notice_index <= '0;
      reader_count <= '0;
      notice_count <= '0;
      open_ok      <= 1'b0;
    end else begin
      if (alloc_valid) begin
        tail_index <= advance(tail_index);
      end
      if (head_free) begin
        head_index <= advance(head_index);
      end
      if (notice_send) begin
        notice_index <= advance(notice_index);
      end
      reader_count <= reader_count_next;
      notice_count <= notice_count_next;
      open_ok      <= (in_use_next < limit_now);
    end
  end

  // --------------------------------------------------------------------------
  // Oldest batch
  // --------------------------------------------------------------------------
  // The reader's view of the oldest batch is registered, so its decision does
  // not wait for the entry select. Both the current and the following entry
  // are looked up with this cycle's writes applied, and the free picks one.
  assign following_index = advance(head_index);
  assign next_index      = following_index;

  assign tag_current  = (alloc_valid && tail_index == head_index) ? alloc_tag : tag_array[head_index];
  assign tag_next     = (alloc_valid && tail_index == following_index) ? alloc_tag : tag_array[following_index];
  assign end_current  = (finish_valid && finish_index == head_index) ? finish_end : end_array[head_index];
  assign end_next     = (finish_valid && finish_index == following_index) ? finish_end : end_array[following_index];

  assign head_valid = (reader_count != '0);

  // The base is written by the first beat's fold, long before any of the
  // batch's runs can be read, so its lookup needs no bypass
  assign lookup_base = base_array[lookup_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_tag    <= '0;
      head_closed <= 1'b0;
      head_end    <= '0;
    end else begin
      head_tag    <= head_free ? tag_next : tag_current;
      head_closed <= head_free ? closed_next[following_index] : closed_next[head_index];
      head_end    <= head_free ? end_next : end_current;
    end
  end

  // --------------------------------------------------------------------------
  // Closed-batch notices
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits        <= CREDIT_W'(DONE_CREDITS);
      run_done_valid <= 1'b0;
      run_done_tag   <= '0;
      run_done_count <= '0;
    end else begin
      credits        <= credits - CREDIT_W'(notice_send) + CREDIT_W'(credit);
      run_done_valid <= notice_send;
      if (notice_send) begin
        run_done_tag   <= tag_array[notice_index];
        run_done_count <= count_array[notice_index];
      end
    end
  end

endmodule
