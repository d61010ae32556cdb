--- a/design.json
+++ b/design.json
@@ -35,8 +35,8 @@
   "clocks": [
     {
       "port": "clk",
-      "period_ns": 8.333,
-      "target_ns": 8.333
+      "period_ns": 7.5,
+      "target_ns": 7.5
     },
     {
       "port": "aclk",
diff -ruN a/rtl/rana_demosaic.sv b/rtl/rana_demosaic.sv
--- a/rtl/rana_demosaic.sv
+++ b/rtl/rana_demosaic.sv
@@ -125,8 +125,13 @@
   logic [3:0][23:0] ring_vector;
   logic [3:0][47:0] edge_rows;
   logic             window_open;
+  logic             read_arm;
 
+  // Two-cycle reads need the words on their way at pair 3 of tile row 14,
+  // before the pairs open. The row flush has no row 14 and arms at pair 0.
   assign window_open = issue && !column_flush && last_tile_row && next_needs_load;
+  assign read_arm    = issue && !column_flush && next_needs_load && set_width != 7'd1 &&
+                       (row_flush ? tile_row == 4'd1 && pair == 3'd0 : tile_row == 4'd14 && pair == 3'd3);
 
   rana_demosaic_rows u_rows (
     .clk           (clk),
@@ -142,10 +147,11 @@
     .edge_rows     (edge_rows),
     .window_open   (window_open),
     .window_close  (issue && !column_flush && tile_row == 4'd0),
-    .arm           (window_open && pair == 3'd0 && set_width != 7'd1),
+    .arm           (read_arm),
     .arm_column    (last_column ? 7'd0 : tile_column + 7'd1),
     .loaded        (loaded),
     .write_request (issue && takes_input && tile_row[3:2] == 2'd3 && pair == 3'd7),
+    .write_due     (takes_input && tile_row[3:2] == 2'd3 && tile_row[1:0] != 2'd3 && pair == 3'd7),
     .write_line    (tile_row[1:0]),
     .write_column  (tile_column),
     .line_rd_en    (line_rd_en),
diff -ruN a/rtl/rana_demosaic_rows.sv b/rtl/rana_demosaic_rows.sv
--- a/rtl/rana_demosaic_rows.sv
+++ b/rtl/rana_demosaic_rows.sv
@@ -20,6 +20,7 @@
   output logic [7:0]            loaded,
 
   input  logic                  write_request,
+  input  logic                  write_due,
   input  logic [1:0]            write_line,
   input  logic [6:0]            write_column,
 
@@ -32,8 +33,9 @@
 );
 
   logic [3:0][23:0] ring [8];   // pair, then rows k-4 to k-1
-  logic [2:0]       load_count [8];
+  logic [3:0]       taken [8];   // lines 12 to 15 already in the ring
   logic [7:0]       open;
+  logic [7:0]       opening;
   logic [7:0]       load;
   logic [7:0]       waiting;     // pairs still to take their four words
   logic [7:0]       finishing;
@@ -41,100 +43,134 @@
   logic       armed;
   logic [1:0] read_line;
   logic [6:0] read_column;
-  logic       tag1_valid;
-  logic [1:0] tag1_line;
-  logic       tag2_valid;
-  logic [1:0] tag2_line;
+  logic       read_start;
+  logic       read_hold;
+  logic       capture_valid;
+  logic [1:0] capture_line;
+  logic       word_valid;
+  logic [1:0] word_line;
   logic       write_pending;
+  logic       write_first;       // lines 12 to 14, which go ahead of reads
   logic       arm_after_write;
 
   // LINE STORE READS
   // Lines 12 to 15 of the next tile are read round robin until every pair
-  // has taken all four. A pair takes the words in line order as they pass,
-  // so it waits at most three cycles for line 12 and never needs a buffer.
-  // The early pairs can already be in use by the next tile when the last
-  // one finishes, so completion is tracked apart from the load counts.
-  assign line_rd_en   = armed;
+  // has taken all four. A read holds its request for two cycles, and its
+  // word is on line_rd_data from the third cycle after the start until the
+  // next capture. A pair takes the lines in any order, one per cycle, writing
+  // each into its own ring row. From its issue in the last tile row a pair
+  // has eight cycles, which see four successive words, so a tile never
+  // waits for its rows. The early pairs can already be in use by the next
+  // tile when the last one finishes, so completion is tracked apart from the
+  // loads.
+  assign read_start   = armed && !read_hold && !write_first && !write_due;
+  assign line_rd_en   = read_start || read_hold;
   assign line_rd_addr = {read_line, read_column};
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
+      read_hold     <= 1'b0;
+      capture_valid <= 1'b0;
+      capture_line  <= '0;
+      word_valid    <= 1'b0;
+      word_line     <= '0;
+    end else begin
+      read_hold     <= read_start;
+      capture_valid <= read_hold && !(arm || arm_after_write);
+      capture_line  <= read_line;
+      if (arm || arm_after_write) begin
+        word_valid <= 1'b0;
+      end else if (capture_valid) begin
+        word_valid <= 1'b1;
+        word_line  <= capture_line;
+      end
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
       armed       <= 1'b0;
       waiting     <= '0;
       read_line   <= '0;
       read_column <= '0;
-      tag1_valid  <= 1'b0;
-      tag1_line   <= '0;
-      tag2_valid  <= 1'b0;
-      tag2_line   <= '0;
+    end else if (frame_start) begin
+      armed   <= 1'b0;
+      waiting <= '0;
+    end else if (arm || arm_after_write) begin
+      armed       <= 1'b1;
+      waiting     <= '1;
+      read_line   <= '0;
+      read_column <= arm_after_write ? 7'd0 : arm_column;
     end else begin
-      tag1_valid <= armed;
-      tag1_line  <= read_line;
-      tag2_valid <= tag1_valid;
-      tag2_line  <= tag1_line;
-      if (frame_start) begin
-        armed   <= 1'b0;
-        waiting <= '0;
-      end else if (arm || arm_after_write) begin
-        armed       <= 1'b1;
-        waiting     <= '1;
-        read_line   <= '0;
-        read_column <= arm_after_write ? 7'd0 : arm_column;
-      end else if (armed) begin
-        armed     <= |(waiting & ~finishing);
-        waiting   <= waiting & ~finishing;
+      if (armed) begin
+        armed   <= |(waiting & ~finishing);
+        waiting <= waiting & ~finishing;
+      end
+      if (read_hold) begin
         read_line <= read_line + 2'd1;
       end
     end
   end
 
   // LOAD WINDOWS
+  // The window opens with the pair's issue, whose window register takes the
+  // ring on the same edge as the first load.
   for (genvar index = 0; index < 8; index++) begin : g_window
-    assign load[index]      = open[index] && !load_count[index][2] && tag2_valid && (tag2_line == load_count[index][1:0]);
-    assign loaded[index]    = load_count[index][2];
-    assign finishing[index] = load[index] && load_count[index][1:0] == 2'd3;
+    assign opening[index]   = window_open && pair == index;
+    assign load[index]      = (open[index] || opening[index]) && armed && word_valid && !taken[index][word_line];
+    assign loaded[index]    = &taken[index];
+    assign finishing[index] = load[index] && ((taken[index] | (4'd1 << word_line)) == 4'hF);
 
     always_ff @(posedge clk or negedge rst_n) begin
       if (!rst_n) begin
-        open[index]       <= 1'b0;
-        load_count[index] <= '0;
+        open[index]  <= 1'b0;
+        taken[index] <= '0;
       end else if (frame_start) begin
-        open[index]       <= 1'b0;
-        load_count[index] <= '0;
+        open[index]  <= 1'b0;
+        taken[index] <= '0;
       end else if (window_close && pair == index) begin
-        open[index]       <= 1'b0;
-        load_count[index] <= '0;
+        open[index]  <= 1'b0;
+        taken[index] <= '0;
       end else begin
-        if (window_open && pair == index) begin
+        if (opening[index]) begin
           open[index] <= 1'b1;
         end
         if (load[index]) begin
-          load_count[index] <= load_count[index] + 3'd1;
+          taken[index][word_line] <= 1'b1;
         end
       end
     end
   end
 
   // RING
+  // A shift moves every row, a load writes the row of its line only.
   for (genvar index = 0; index < 8; index++) begin : g_pair
-    logic             pair_enable;
-    logic             pair_clk;
+    logic             shift;
     logic [3:0][23:0] stored;
+    logic [3:0][23:0] shifted;
 
-    assign pair_enable = (ring_shift && pair == index) || load[index];
+    assign shift   = ring_shift && pair == index;
+    assign shifted = {pixel_pair, stored[3], stored[2], stored[1]};
 
-    rana_clock_gate u_gate (
-      .clk         (clk),
-      .enable      (pair_enable),
-      .test_enable (scan_en),
-      .gated_clk   (pair_clk)
-    );
+    for (genvar row = 0; row < 4; row++) begin : g_row
+      logic        row_enable;
+      logic        row_clk;
+      logic [23:0] word;
+
+      assign row_enable = shift || (load[index] && word_line == row);
+
+      rana_clock_gate u_gate (
+        .clk         (clk),
+        .enable      (row_enable),
+        .test_enable (scan_en),
+        .gated_clk   (row_clk)
+      );
+
+      always_ff @(posedge row_clk) begin
+        word <= load[index] ? line_rd_data[24*index+:24] : shifted[row];
+      end
 
-    always_ff @(posedge pair_clk) begin
-      stored[0] <= stored[1];
-      stored[1] <= stored[2];
-      stored[2] <= stored[3];
-      stored[3] <= load[index] ? line_rd_data[24*index+:24] : pixel_pair;
+      assign stored[row] = word;
     end
 
     assign ring[index] = stored;
@@ -169,10 +205,13 @@
   end
 
   // LINE STORE WRITES
-  // A write waits while reads run. Lines 12 to 14 never meet the reads, line
-  // 15 goes out once the next tile has its words. With a single tile column
-  // the next tile reads this very word, so there the reads wait for line 15.
-  assign line_wr_en      = write_pending && !armed;
+  // Lines 12 to 14 go out in the cycle after their request. No read starts
+  // while such a request is due, so none is held then. write_due comes from
+  // flops alone and keeps the step logic off the macro enables. Line 15 waits
+  // until the next tile has its words. With a single tile column the next
+  // tile reads this very word, so there the reads wait for line 15.
+  assign write_first     = write_pending && line_wr_addr[8:7] != 2'd3;
+  assign line_wr_en      = write_pending && !read_hold && (write_first || !armed);
   assign arm_after_write = line_wr_en && single_column && (line_wr_addr[8:7] == 2'd3);
 
   always_ff @(posedge clk or negedge rst_n) begin
diff -ruN a/rtl/rana_sram_512x64.sv b/rtl/rana_sram_512x64.sv
--- a/rtl/rana_sram_512x64.sv
+++ b/rtl/rana_sram_512x64.sv
@@ -1,6 +1,7 @@
-// Wrapper of the 512x64 single-port SRAM macro with its read capture register.
+// Wrapper of the 512x64 single-port SRAM macro with its two-cycle read capture.
 module rana_sram_512x64 (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        wr_en,
   input  logic [8:0] wr_addr,
   input  logic [63:0] wr_data,
@@ -11,15 +12,33 @@
 
   logic [63:0] macro_dout;
   logic [8:0]  macro_addr;
+  logic        macro_enable;
+  logic        macro_read_enable;
+  logic        read_start;
+  logic        read_hold;
+  logic        read_capture;
+  logic        capture_clk;
 
   // Writes win. The units schedule reads and writes so that they never meet.
   assign macro_addr = wr_en ? wr_addr : rd_addr;
 
+  // READ PHASES
+  // A read request lasts two cycles and enables the macro in the first one
+  // only, so A_DOUT holds still until the capture two edges later.
+  assign read_start        = rd_en && !read_hold;
+  assign macro_enable      = wr_en || read_start;
+  assign macro_read_enable = read_start && !wr_en;
+
+  always_ff @(posedge clk) begin
+    read_hold    <= read_start;
+    read_capture <= read_hold;
+  end
+
   RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
     .A_CLK       (clk),
-    .A_MEN       (wr_en | rd_en),
+    .A_MEN       (macro_enable),
     .A_WEN       (wr_en),
-    .A_REN       (rd_en & ~wr_en),
+    .A_REN       (macro_read_enable),
     .A_ADDR      (macro_addr),
     .A_DIN       (wr_data),
     .A_DLY       (1'b1),
@@ -35,13 +54,39 @@
     .A_BIST_BM   ({64{1'b0}})
   );
 
-  // Read capture beside the pins. The macro holds its output between reads.
-  always_ff @(posedge clk) begin
+  // READ CAPTURE
+  // Beside the pins, loaded only in the second cycle after the read. The
+  // path from A_CLK is constrained as a multicycle path of two.
+  rana_clock_gate u_capture_gate (
+    .clk         (clk),
+    .enable      (read_capture),
+    .test_enable (scan_en),
+    .gated_clk   (capture_clk)
+  );
+
+  always_ff @(posedge capture_clk) begin
     rd_data <= macro_dout;
   end
 
+  // CHECKS
+  // Power-up values are random in simulation, so the read schedule is
+  // checked from the third edge on.
+  logic [1:0] checks_on = '0;
+  logic       read_one_ago;
+  logic       read_two_ago;
+
+  always_ff @(posedge clk) begin
+    checks_on    <= {checks_on[0], 1'b1};
+    read_one_ago <= macro_enable && macro_read_enable;
+    read_two_ago <= read_one_ago;
+  end
+
   always_ff @(posedge clk) begin
     assert (!(wr_en && rd_en)) else $error("SRAM read and write in one cycle");
+    if (checks_on[1]) begin
+      assert (!(read_one_ago && macro_enable && macro_read_enable)) else $error("line store read before the capture of the previous read");
+      assert (read_capture == read_two_ago) else $error("line store capture not two cycles after its read");
+    end
   end
 
 endmodule
diff -ruN a/rtl/rana_tnr.sv b/rtl/rana_tnr.sv
--- a/rtl/rana_tnr.sv
+++ b/rtl/rana_tnr.sv
@@ -477,6 +477,7 @@
 
   rana_sram_512x64 u_line0 (
     .clk     (clk),
+    .scan_en (scan_en),
     .wr_en   (line0_wr_en),
     .wr_addr (line0_wr_addr),
     .wr_data (line0_wr_data),
@@ -487,6 +488,7 @@
 
   rana_sram_512x64 u_line1 (
     .clk     (clk),
+    .scan_en (scan_en),
     .wr_en   (line1_wr_en),
     .wr_addr (line1_wr_addr),
     .wr_data (line1_wr_data),
@@ -497,6 +499,7 @@
 
   rana_sram_512x64 u_line2 (
     .clk     (clk),
+    .scan_en (scan_en),
     .wr_en   (line2_wr_en),
     .wr_addr (line2_wr_addr),
     .wr_data (line2_wr_data),
