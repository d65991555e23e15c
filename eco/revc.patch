diff -ru a/common/sbt_regfile_128x64.sv b/common/sbt_regfile_128x64.sv
--- a/common/sbt_regfile_128x64.sv	2026-12-23 17:57:25.908697573 +0000
+++ b/common/sbt_regfile_128x64.sv	2026-12-23 18:00:16.478578356 +0000
@@ -3,6 +3,7 @@
 // ============================================================================
 module sbt_regfile_128x64 (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        write_enable,
   input  logic [6:0]  write_address,
   input  logic [63:0] write_data,
@@ -11,13 +12,36 @@
   output logic [63:0] read_data
 );
 
+  // Port clocks
+  // Each port's clock runs only in cycles that use the port, because the
+  // macro draws its clock-pin energy on every edge, enabled or not. The gates
+  // pass the clock in scan shift.
+  logic write_clk;
+  logic read_clk;
+
+  sbt_clock_gate u_write_gate (
+    .clk     (clk),
+    .rst_n   (1'b1),
+    .enable  (write_enable),
+    .scan_en (scan_en),
+    .gclk    (write_clk)
+  );
+
+  sbt_clock_gate u_read_gate (
+    .clk     (clk),
+    .rst_n   (1'b1),
+    .enable  (read_enable),
+    .scan_en (scan_en),
+    .gclk    (read_clk)
+  );
+
   fakeregfile_128x64 u_macro (
-    .wclk      (clk),
+    .wclk      (write_clk),
     .wen_in    (write_enable),
     .waddr_in  (write_address),
     .wdata_in  (write_data),
     .wmask_in  ({64{1'b1}}),
-    .rclk      (clk),
+    .rclk      (read_clk),
     .ren_in    (read_enable),
     .raddr_in  (read_address),
     .rdata_out (read_data)
diff -ru a/common/sbt_regfile_64x64.sv b/common/sbt_regfile_64x64.sv
--- a/common/sbt_regfile_64x64.sv	2026-12-23 17:57:25.908764572 +0000
+++ b/common/sbt_regfile_64x64.sv	2026-12-23 18:00:16.479357285 +0000
@@ -3,6 +3,7 @@
 // ============================================================================
 module sbt_regfile_64x64 (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        write_enable,
   input  logic [5:0]  write_address,
   input  logic [63:0] write_data,
@@ -11,13 +12,36 @@
   output logic [63:0] read_data
 );
 
+  // Port clocks
+  // Each port's clock runs only in cycles that use the port, because the
+  // macro draws its clock-pin energy on every edge, enabled or not. The gates
+  // pass the clock in scan shift.
+  logic write_clk;
+  logic read_clk;
+
+  sbt_clock_gate u_write_gate (
+    .clk     (clk),
+    .rst_n   (1'b1),
+    .enable  (write_enable),
+    .scan_en (scan_en),
+    .gclk    (write_clk)
+  );
+
+  sbt_clock_gate u_read_gate (
+    .clk     (clk),
+    .rst_n   (1'b1),
+    .enable  (read_enable),
+    .scan_en (scan_en),
+    .gclk    (read_clk)
+  );
+
   fakeregfile_64x64 u_macro (
-    .wclk      (clk),
+    .wclk      (write_clk),
     .wen_in    (write_enable),
     .waddr_in  (write_address),
     .wdata_in  (write_data),
     .wmask_in  ({64{1'b1}}),
-    .rclk      (clk),
+    .rclk      (read_clk),
     .ren_in    (read_enable),
     .raddr_in  (read_address),
     .rdata_out (read_data)
diff -ru a/engine/sbt_engine_run_table.sv b/engine/sbt_engine_run_table.sv
--- a/engine/sbt_engine_run_table.sv	2026-12-23 17:57:25.909784357 +0000
+++ b/engine/sbt_engine_run_table.sv	2026-12-23 18:00:16.479542062 +0000
@@ -26,6 +26,7 @@
   // --------------------------------------------------------------------------
   sbt_regfile_128x64 u_bank0 (
     .clk           (clk),
+    .scan_en       (scan_en),
     .write_enable  (write_enable[0]),
     .write_address (write_address[0]),
     .write_data    (write_data[0]),
@@ -36,6 +37,7 @@
 
   sbt_regfile_128x64 u_bank1 (
     .clk           (clk),
+    .scan_en       (scan_en),
     .write_enable  (write_enable[1]),
     .write_address (write_address[1]),
     .write_data    (write_data[1]),
@@ -46,6 +48,7 @@
 
   sbt_regfile_128x64 u_bank2 (
     .clk           (clk),
+    .scan_en       (scan_en),
     .write_enable  (write_enable[2]),
     .write_address (write_address[2]),
     .write_data    (write_data[2]),
@@ -56,6 +59,7 @@
 
   sbt_regfile_128x64 u_bank3 (
     .clk           (clk),
+    .scan_en       (scan_en),
     .write_enable  (write_enable[3]),
     .write_address (write_address[3]),
     .write_data    (write_data[3]),
diff -ru a/merge/sbt_merge.sv b/merge/sbt_merge.sv
--- a/merge/sbt_merge.sv	2026-12-23 17:57:25.909930017 +0000
+++ b/merge/sbt_merge.sv	2026-12-23 18:00:16.480005580 +0000
@@ -76,6 +76,7 @@
   sbt_merge_order_queue u_order (
     .core_clk    (core_clk),
     .rst_n       (reset_n),
+    .scan_en     (scan_en),
     .ord_valid   (ord_valid),
     .ord_engine  (ord_engine),
     .ord_tag     (ord_tag),
@@ -199,17 +200,18 @@
   // Prefetch buffers
   // ==========================================================================
 
-  logic                            read_enable;
+  logic [PREFETCH_BANKS-1:0]       read_enable;
   logic [PREFETCH_BANKS*6-1:0]     read_address;
   logic [PREFETCH_BANKS*RUN_W-1:0] read_data;
 
   for (genvar b = 0; b < PREFETCH_BANKS; b++) begin : g_buffer
     sbt_regfile_64x64 u_buffer (
       .clk           (core_clk),
+      .scan_en       (scan_en),
       .write_enable  (write_enable[b]),
       .write_address (write_address[b*6 +: 6]),
       .write_data    (write_data[b*RUN_W +: RUN_W]),
-      .read_enable   (read_enable),
+      .read_enable   (read_enable[b]),
       .read_address  (read_address[b*6 +: 6]),
       .read_data     (read_data[b*RUN_W +: RUN_W])
     );
diff -ru a/merge/sbt_merge_order_queue.sv b/merge/sbt_merge_order_queue.sv
--- a/merge/sbt_merge_order_queue.sv	2026-12-23 17:57:25.910213176 +0000
+++ b/merge/sbt_merge_order_queue.sv	2026-12-23 18:00:16.479714862 +0000
@@ -6,6 +6,7 @@
 (
   input  logic                core_clk,
   input  logic                rst_n,
+  input  logic                scan_en,
 
   input  logic                ord_valid,
   input  logic [1:0]          ord_engine,
@@ -93,6 +94,7 @@
 
   sbt_regfile_128x64 u_queue (
     .clk           (core_clk),
+    .scan_en       (scan_en),
     .write_enable  (write_word),
     .write_address (word_write),
     .write_data    ({44'd0, in_header, pending_header}),
diff -ru a/merge/sbt_merge_pointer.sv b/merge/sbt_merge_pointer.sv
--- a/merge/sbt_merge_pointer.sv	2026-12-23 17:57:25.910307196 +0000
+++ b/merge/sbt_merge_pointer.sv	2026-12-23 18:00:16.480256015 +0000
@@ -21,7 +21,7 @@
   input  logic [LANES*4-1:0]              arriving_length,
   input  logic [LANES-1:0]                arriving_last,
 
-  output logic                            read_enable,
+  output logic [PREFETCH_BANKS-1:0]       read_enable,
   output logic [PREFETCH_BANKS*6-1:0]     read_address,
 
   output logic                            lane_valid,
@@ -428,7 +428,17 @@
     assign next_lane_pos[l] = id_position[lane_id[l]];
   end
 
-  assign read_enable = align_valid && (align_count != 3'd0);
+  // A bank is read only for a beat that fires with an ID in it: the read
+  // data is used in the next cycle, by the lanes that lane_bank points at.
+  for (genvar b = 0; b < PREFETCH_BANKS; b++) begin : g_read
+    logic [LANES-1:0] lane_hit;
+
+    for (genvar l = 0; l < LANES; l++) begin : g_lane
+      assign lane_hit[l] = align_mask[l] && (next_bank[l] == 2'(b));
+    end
+
+    assign read_enable[b] = rst_n && fire && (|lane_hit);
+  end
 
   always_ff @(posedge core_clk) begin
     if (!rst_n) begin
