diff -ruN a/rtl/rana_config_regs.sv b/rtl/rana_config_regs.sv
--- a/rtl/rana_config_regs.sv
+++ b/rtl/rana_config_regs.sv
@@ -53,6 +53,7 @@
   localparam logic [9:0] ADDR_WEIGHT1    = 10'h009;
   localparam logic [9:0] ADDR_WEIGHT2    = 10'h00A;
   localparam logic [9:0] ADDR_WEIGHT3    = 10'h00B;
+  localparam logic [9:0] ADDR_ID         = 10'h00C;
 
   localparam logic [6:0]   WIDTH_RESET     = 7'd120;
   localparam logic [6:0]   HEIGHT_RESET    = 7'd68;
@@ -62,6 +63,11 @@
   localparam logic [31:0]  INV_RESET       = 32'h1010_1010;
   localparam logic [111:0] WEIGHT_RESET    = 112'h80f1c3460b14244070c142030404; // entry i is 4i+4
 
+  // IDENTIFICATION
+  localparam logic [15:0] ID_BLOCK = 16'h5254;
+  localparam logic [7:0]  ID_MAJOR = 8'd1;
+  localparam logic [7:0]  ID_MINOR = 8'd1;
+
   // WRITE CHANNELS
   // The readies are flops, and the valid and ready inputs only pick between
   // next states built from registers. The keep attribute stops synthesis from
@@ -433,6 +439,9 @@
           read_word[8*slot +: 7] = weight[7*(4*ar_word[1:0] + slot) +: 7];
         end
       end
+      ADDR_ID: begin
+        read_word = {ID_BLOCK, ID_MAJOR, ID_MINOR};
+      end
       default: begin
         read_word = 32'd0;
       end
diff -ruN a/tb/rana_tnr_tb.sv b/tb/rana_tnr_tb.sv
--- a/tb/rana_tnr_tb.sv
+++ b/tb/rana_tnr_tb.sv
@@ -26,6 +26,9 @@
   localparam logic [11:0] ADDR_THRESHOLD  = 12'h010;
   localparam logic [11:0] ADDR_INV_NOISE  = 12'h014;
   localparam logic [11:0] ADDR_WEIGHT0    = 12'h020;
+  localparam logic [11:0] ADDR_ID         = 12'h030;
+
+  localparam logic [31:0] ID_VALUE = 32'h5254_0101;
 
   localparam logic [31:0] STATUS_STICKY = 32'h0000_0001;
   localparam logic [31:0] STATUS_BUSY   = 32'h0000_0002;
@@ -1147,6 +1150,7 @@
       12'h024:         return 32'h201C_1814;
       12'h028:         return 32'h302C_2824;
       12'h02C:         return 32'h403C_3834;
+      ADDR_ID:         return ID_VALUE;
       default:         return 32'h0;
     endcase
   endfunction
@@ -1158,6 +1162,10 @@
     endcase
   endfunction
 
+  function automatic bit is_read_only(input logic [11:0] addr);
+    return (addr & 12'hFFC) == ADDR_ID;
+  endfunction
+
   function automatic logic [31:0] write_result(input logic [11:0] addr, input logic [31:0] old,
                                                input logic [31:0] data, input logic [3:0] strb);
     logic [31:0] merged;
@@ -1185,7 +1193,7 @@
   task automatic check_reg(input logic [11:0] addr, input string when);
     logic [31:0] value;
     logic [31:0] expected;
-    expected = (addr < 12'h040 && is_rw(addr)) ? reg_model[addr[5:2]] : 32'h0;
+    expected = (addr < 12'h040 && (is_rw(addr) || is_read_only(addr))) ? reg_model[addr[5:2]] : 32'h0;
     reg_read(addr, value);
     if (value !== expected)
       fail($sformatf("%s: register %03h reads %08h, expected %08h", when, addr, value, expected));
@@ -1318,6 +1326,7 @@
       reg_write(ADDR_STATUS, 32'h1);
     end
     wait_status(STATUS_STICKY | STATUS_BUSY, 32'h0, "the sticky bit cleared and no commit busy", value);
+    check_reg(ADDR_ID, "ID after a core reset");
     reg_write(ADDR_CTRL, 32'h0);
   endtask
 
@@ -1380,6 +1389,22 @@
     wait_status(STATUS_IDLE, STATUS_IDLE, {when, ", engine idle"}, value);
   endtask
 
+  // An ID read presented as a reset ends is accepted at the first aclk edge
+  // that the reset allows, the fourth after an AXI reset and the first after
+  // a core reset alone.
+  task automatic first_id_read(input string when, input int edge_number);
+    logic [31:0] value;
+    bit ok;
+    arm({pass_label, ", ", when}, 2000);
+    send_ar(ADDR_ID);
+    take_r(0, value, ok);
+    if (!ok || ar_wait + 1 != edge_number)
+      fail($sformatf("%s: ID read accepted at aclk edge %0d after the reset ended, edge %0d expected",
+                     when, ar_wait + 1, edge_number));
+    else if (value !== reg_model[ADDR_ID[5:2]])
+      fail($sformatf("%s: ID reads %08h, expected %08h", when, value, reg_model[ADDR_ID[5:2]]));
+  endtask
+
   // start the case and stop at a given current beat, with the next frame already committed
   task automatic run_to_beat(input string label, input int frame, input int beat);
     start_pass(label, 1'b0);
@@ -1580,6 +1605,7 @@
     // mid-tile in the second frame, longer than the minimum
     run_to_beat("core reset in frame 1", 1, 128 + pick(TEST_RANDOM, 20, 100));
     pulse_reset(1'b1, 1'b0, RESET_MIN_NS + pick(TEST_RANDOM, 0, 200));
+    first_id_read("ID read as the core reset ends", 1);
     recover_core_reset(1'b1);
     run_pass("small after core reset in frame 1", 1'b0);
 
@@ -1654,6 +1680,12 @@
       end
     join
     first_access_after_axi_reset(HOLD_BOTH, threshold_written);
+
+    // idle with an ID read waiting as the port opens
+    pass_label = "AXI reset with ID waiting";
+    pulse_reset(1'b0, 1'b1, RESET_MIN_NS);
+    first_id_read("ID read held from the end of the AXI reset", 4);
+    check_defaults("after AXI reset with ID waiting", 1'b0, 1'b0);
   endtask
 
   task automatic test_reset_both();
@@ -1687,7 +1719,7 @@
     set_pattern(90, 2, 20, 50, 3, 50, 3, 100);
     run_to_beat("both resets with outputs stalled", 0, pick(TEST_RANDOM, 130, 400));
     pulse_reset(1'b1, 1'b1, RESET_MIN_NS);
-    axi_align();
+    first_id_read("ID read held from the end of both resets", 4);
     check_defaults("after both resets with outputs stalled", 1'b0, 1'b1);
     recover_core_reset(1'b0);
     set_pattern(100, 0, 1, 100, 0, 100, 0, 1);
@@ -1993,6 +2025,8 @@
     logic [11:0] addr;
     logic [11:0] rw_list [8];
     logic [11:0] unused_list [8];
+    logic [11:0] neighbour_list [3];
+    string       direction_names [2];
     logic [31:0] value;
     logic [31:0] data;
     logic [3:0]  strb;
@@ -2001,7 +2035,9 @@
     int          start;
 
     rw_list = '{ADDR_CTRL, ADDR_FRAME_SIZE, ADDR_THRESHOLD, ADDR_INV_NOISE, 12'h020, 12'h024, 12'h028, 12'h02C};
-    unused_list = '{12'h018, 12'h01C, 12'h030, 12'h03C, 12'h040, 12'h100, 12'h800, 12'hFFC};
+    unused_list = '{12'h018, 12'h01C, 12'h034, 12'h03C, 12'h040, 12'h100, 12'h800, 12'hFFC};
+    neighbour_list = '{12'h02C, ADDR_ID, 12'h034};
+    direction_names = '{"upward", "downward"};
     widths = '{0, 1, 2, 119, 120, 121, 127};
     heights = '{0, 1, 67, 68, 69, 127};
     power_on(1'b0);
@@ -2049,9 +2085,26 @@
     model_write(ADDR_STATUS, 32'hFFFF_FFFE, 4'hF, 0, 0, 0);
     reg_read(ADDR_STATUS, value);
     if (value !== STATUS_IDLE) fail($sformatf("STATUS reads %08h after a write to its read-only bits", value));
-    for (int n = 0; n < 8; n++) check_reg(rw_list[n], "after writes to unused addresses");
+    for (int n = 0; n < 6; n++) begin
+      strb = (n < 3) ? 4'hF : 4'(pick(TEST_RANDOM, 1, 14));
+      model_write(ADDR_ID | 12'(n % 4), next_random(TEST_RANDOM), strb, n % 3, 1, n % 2);
+      check_reg(ADDR_ID | 12'((n + 1) % 4), $sformatf("ID after a write to it with strobes %04b", strb));
+    end
+    for (int n = 0; n < 8; n++) check_reg(rw_list[n], "after writes to ID and unused addresses");
     check_reg(ADDR_COMMIT, "COMMIT");
 
+    // WEIGHT3, ID and the unused word above, back to back in both orders
+    for (int direction = 0; direction < 2; direction++) begin
+      for (int n = 0; n < 3; n++) begin
+        addr = neighbour_list[direction == 0 ? n : 2 - n];
+        model_write(addr, next_random(TEST_RANDOM), 4'hF, n, 0, 0);
+      end
+      for (int n = 0; n < 3; n++) begin
+        addr = neighbour_list[direction == 0 ? n : 2 - n];
+        check_reg(addr, $sformatf("%s read %0d of WEIGHT3, ID and 034", direction_names[direction], n + 1));
+      end
+    end
+
     axi_collisions();
 
     // CTRL bit 1 clears as its commit completes
@@ -2073,7 +2126,7 @@
     // sticky bit, set by a core reset alone
     pass_label = "AXI, core reset";
     pulse_reset(1'b1, 1'b0, RESET_MIN_NS);
-    axi_align();
+    first_id_read("ID read as the core reset ends", 1);
     wait_status(STATUS_STICKY, STATUS_STICKY, "the sticky core-reset bit", value);
     reg_write(ADDR_CTRL, 32'h1);
     reg_read(ADDR_CTRL, value);
@@ -2108,11 +2161,16 @@
     pulse_reset(1'b0, 1'b1, RESET_MIN_NS);
     first_status_after_axi_reset("first STATUS read after an AXI reset");
 
+    // AXI reset alone with an ID read waiting as the port opens
+    pass_label = "AXI, ID after AXI reset";
+    pulse_reset(1'b0, 1'b1, RESET_MIN_NS);
+    first_id_read("ID read held from the end of the AXI reset", 4);
+
     // both resets together
     pass_label = "AXI, both resets";
     for (int n = 0; n < 8; n++) reg_write(rw_list[n], next_random(TEST_RANDOM) & 32'hFFFF_FFFE);
     pulse_reset(1'b1, 1'b1, RESET_MIN_NS);
-    axi_align();
+    first_id_read("ID read held from the end of both resets", 4);
     check_defaults("after both resets", 1'b0, 1'b1);
   endtask
 
