diff -ruN a/rtl/opu_apb.sv b/rtl/opu_apb.sv
--- a/rtl/opu_apb.sv
+++ b/rtl/opu_apb.sv
@@ -28,7 +28,7 @@
 
   // Status crossing
   output logic        status_request,
-  output logic [1:0]  status_index,
+  output logic [2:0]  status_index,
   input  logic        status_acknowledge,
   input  logic        status_error,
   input  logic [31:0] status_value
@@ -85,15 +85,17 @@
   logic       select_length;
   logic       select_mode;
   logic       select_counter;
+  logic       select_overflows;
   logic       length_valid;
   logic       register_read;
   logic       config_write;
   logic       counter_read;
 
-  assign word_address   = apb_paddr[11:2];
-  assign select_length  = word_address == 10'h000;
-  assign select_mode    = word_address == 10'h001;
-  assign select_counter = word_address[9:2] == 8'h01;
+  assign word_address     = apb_paddr[11:2];
+  assign select_length    = word_address == 10'h000;
+  assign select_mode      = word_address == 10'h001;
+  assign select_counter   = word_address[9:2] == 8'h01;
+  assign select_overflows = word_address == 10'h008;
 
   // 1 to 128
   assign length_valid = (apb_pwdata[31:7] == 25'd0 && apb_pwdata[6:0] != 7'd0)
@@ -101,7 +103,7 @@
 
   assign register_read = !apb_pwrite && (select_length || select_mode);
   assign config_write  = apb_pwrite && ((select_length && length_valid) || select_mode);
-  assign counter_read  = !apb_pwrite && select_counter;
+  assign counter_read  = !apb_pwrite && (select_counter || select_overflows);
 
   // ----------------------------------------------------------------------
   // Access tracking
@@ -279,8 +281,9 @@
     .gated_clk   (status_hold_clk)
   );
 
+  // OVERFLOWS at 0x020 is the one counter with address bit 5 set
   always_ff @(posedge status_hold_clk) begin
-    status_index <= apb_paddr[3:2];
+    status_index <= {apb_paddr[5], apb_paddr[3:2]};
   end
 
   // ----------------------------------------------------------------------
diff -ruN a/rtl/opu_control.sv b/rtl/opu_control.sv
--- a/rtl/opu_control.sv
+++ b/rtl/opu_control.sv
@@ -18,6 +18,7 @@
   input  logic        count_hold,
   input  logic        count_promoted,
   input  logic        count_read,
+  input  logic [3:0]  count_overflow,
 
   // APB domain
   input  logic        apb_clk,
@@ -62,10 +63,12 @@
   logic        config_acknowledge;
   logic        config_error;
   logic        status_request;
-  logic [1:0]  status_index;
+  logic [2:0]  status_index;
   logic        status_acknowledge;
   logic        status_error;
   logic [31:0] status_value;
+  logic        apb_response_ready;
+  logic        apb_response_error;
 
   // ----------------------------------------------------------------------
   // APB domain
@@ -81,8 +84,8 @@
     .apb_paddr          (apb_paddr),
     .apb_pwdata         (apb_pwdata),
     .apb_prdata         (apb_prdata),
-    .apb_pready         (apb_pready),
-    .apb_pslverr        (apb_pslverr),
+    .apb_pready         (apb_response_ready),
+    .apb_pslverr        (apb_response_error),
     .config_request     (config_request),
     .config_length      (config_length),
     .config_overwrite   (config_overwrite),
@@ -96,6 +99,12 @@
     .status_value       (status_value)
   );
 
+  // The response registers load a completion at the edge that asserts the
+  // domain's reset, so the port is gated to stay idle through the reset.
+  // The slave starts accesses from the ungated registers.
+  assign apb_pready  = apb_response_ready && apb_domain_rst_n;
+  assign apb_pslverr = apb_response_error && apb_domain_rst_n;
+
   // ----------------------------------------------------------------------
   // Core domain
   // ----------------------------------------------------------------------
@@ -122,7 +131,8 @@
     .count_issued       (count_issued),
     .count_hold         (count_hold),
     .count_promoted     (count_promoted),
-    .count_read         (count_read)
+    .count_read         (count_read),
+    .count_overflow     (count_overflow)
   );
 
 endmodule
diff -ruN a/rtl/opu_core_ctrl.sv b/rtl/opu_core_ctrl.sv
--- a/rtl/opu_core_ctrl.sv
+++ b/rtl/opu_core_ctrl.sv
@@ -17,7 +17,7 @@
 
   // Status crossing
   input  logic        status_request,
-  input  logic [1:0]  status_index,
+  input  logic [2:0]  status_index,
   output logic        status_acknowledge,
   output logic        status_error,
   output logic [31:0] status_value,
@@ -35,7 +35,8 @@
   input  logic        count_issued,
   input  logic        count_hold,
   input  logic        count_promoted,
-  input  logic        count_read
+  input  logic        count_read,
+  input  logic [3:0]  count_overflow
 );
 
   // ----------------------------------------------------------------------
@@ -158,6 +159,34 @@
   end
 
   // ----------------------------------------------------------------------
+  // Overflow counter
+  // ----------------------------------------------------------------------
+
+  logic [2:0]  overflow_increment;
+  logic        overflow_enable;
+  logic        overflow_clk;
+  logic [31:0] overflow_count;
+
+  // One count a lane, up to four a cycle
+  assign overflow_increment = 3'(count_overflow[0]) + 3'(count_overflow[1])
+                            + 3'(count_overflow[2]) + 3'(count_overflow[3]);
+  assign overflow_enable    = |count_overflow || !rst_n;
+
+  opu_clock_gate u_overflow_gate (
+    .clk         (clk),
+    .enable      (overflow_enable),
+    .test_enable (scan_en),
+    .gated_clk   (overflow_clk)
+  );
+
+  always_ff @(posedge overflow_clk) begin
+    if (!rst_n)
+      overflow_count <= 32'd0;
+    else
+      overflow_count <= overflow_count + 32'(overflow_increment);
+  end
+
+  // ----------------------------------------------------------------------
   // Snapshot
   // ----------------------------------------------------------------------
 
@@ -175,7 +204,10 @@
 
   always_ff @(posedge snapshot_clk) begin
     status_error <= !rst_n;
-    status_value <= counter[status_index];
+    if (status_index[2])
+      status_value <= overflow_count;
+    else
+      status_value <= counter[status_index[1:0]];
   end
 
 endmodule
diff -ruN a/rtl/opu_lane.sv b/rtl/opu_lane.sv
--- a/rtl/opu_lane.sv
+++ b/rtl/opu_lane.sv
@@ -15,7 +15,8 @@
   input  logic        in_overwrite,
   input  logic [31:0] old_value,
   output logic        out_valid,
-  output logic [31:0] out_value
+  output logic [31:0] out_value,
+  output logic        out_overflow
 );
 
   localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;
@@ -272,6 +273,7 @@
   logic        s4_subtract;
   logic        s4_special;
   logic [31:0] s4_special_value;
+  logic        s4_overflow;
 
   always_ff @(posedge stage_clk[4]) begin
     s4_big_sign      <= swap ? s3_old_sign : s3_sign;
@@ -281,6 +283,7 @@
     s4_subtract      <= s3_sign ^ s3_old_sign;
     s4_special       <= special;
     s4_special_value <= special_value;
+    s4_overflow      <= value_overflow & ~s3_nan & ~infinity_clash;
   end
 
   // ====================================================================
@@ -347,6 +350,7 @@
   logic [7:0]  s5_exponent;
   logic        s5_special;
   logic [31:0] s5_special_value;
+  logic        s5_overflow;
 
   always_ff @(posedge stage_clk[5]) begin
     s5_use_near        <= ~|far_sum[27:25];
@@ -360,6 +364,7 @@
     s5_exponent        <= s4_big_exponent;
     s5_special         <= s4_special;
     s5_special_value   <= s4_special_value;
+    s5_overflow        <= s4_overflow;
   end
 
   // ====================================================================
@@ -406,8 +411,11 @@
     end
   end
 
+  // A scaled value that overflowed is written as infinity unless the
+  // result is NaN; an addition that overflowed can only take the far path
   always_ff @(posedge stage_clk[6]) begin
-    out_value <= result;
+    out_value    <= result;
+    out_overflow <= s5_overflow | (~s5_special & ~s5_use_near & far_overflow);
   end
 
 endmodule
diff -ruN a/rtl/opu_top.sv b/rtl/opu_top.sv
--- a/rtl/opu_top.sv
+++ b/rtl/opu_top.sv
@@ -57,6 +57,7 @@
   logic       count_hold;
   logic       end_accepted;
   logic       count_read;
+  logic [3:0] count_overflow;
 
   opu_control u_control (
     .clk            (clk),
@@ -72,6 +73,7 @@
     .count_hold     (count_hold),
     .count_promoted (end_accepted),
     .count_read     (count_read),
+    .count_overflow (count_overflow),
     .apb_clk        (apb_clk),
     .apb_rst_n      (apb_rst_n),
     .apb_psel       (apb_psel),
@@ -252,6 +254,7 @@
   // ----------------------------------------------------------------------
 
   logic [127:0] drain_old;
+  logic [3:0]   lane_overflow;
 
   for (genvar lane = 0; lane < 4; lane++) begin : g_lane
     opu_lane u_lane (
@@ -266,10 +269,14 @@
       .in_overwrite (lane_overwrite),
       .old_value    (drain_old[32 * lane +: 32]),
       .out_valid    (lane_done[lane]),
-      .out_value    (lane_result[32 * lane +: 32])
+      .out_value    (lane_result[32 * lane +: 32]),
+      .out_overflow (lane_overflow[lane])
     );
   end
 
+  // Overflows are counted as their values are written back
+  assign count_overflow = lane_done[0] ? lane_overflow : 4'd0;
+
   // ----------------------------------------------------------------------
   // Store and read-out
   // ----------------------------------------------------------------------
