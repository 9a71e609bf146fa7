diff -ruN -x __pycache__ -x '*.pyc' -x .pytest_cache a/tb/opu_tb.sv b/tb/opu_tb.sv
--- a/tb/opu_tb.sv
+++ b/tb/opu_tb.sv
@@ -55,6 +55,26 @@
   localparam int COUNT_HOLDS      = 1;
   localparam int COUNT_PROMOTIONS = 2;
   localparam int COUNT_READS      = 3;
+  localparam int COUNT_OVERFLOWS  = 4;
+  localparam int COUNTERS         = 5;
+
+  // corner cases of the overflow count
+  localparam int CASE_OVERWRITE      = 0;
+  localparam int CASE_STORED_FINITE  = 1;
+  localparam int CASE_SAME_INFINITY  = 2;
+  localparam int CASE_OTHER_INFINITY = 3;
+  localparam int CASE_STORED_NAN     = 4;
+  localparam int CASE_NAN_FLAG       = 5;
+  localparam int CASE_NAN_SCALE      = 6;
+  localparam int CASE_SUM_OVERFLOW   = 7;
+  localparam int CASE_SUM_LARGEST    = 8;
+  localparam int CASE_CARRIED        = 9;
+  localparam int CASE_FLUSHED        = 10;
+  localparam int CASE_ZERO_SUM       = 11;
+  localparam int CASE_COUNT          = 12;
+
+  // vectors of the patched copy, read from the project root
+  localparam string CASES = "build/eco1/src/tests/cases/";
 
   // ======================================================================
   // Design under test
@@ -275,9 +295,71 @@
   logic [31:0]        before_store [8][16][16];
   bit                 before_known [8][16][16];
 
+  // Overflow counts of each drained row, due from its first to its last
+  // store write. The bank phase decides which of the row's four cycles
+  // writes which group, so the count may rise anywhere in that span.
+  typedef struct {
+    int first_write;
+    int last_write;
+    int sure;
+    int maybe;
+    bit started;
+  } overflow_row_t;
+
+  overflow_row_t      overflow_rows [$];
+
+  // corner cases reached, and counts by mode and column
+  bit                 overflow_tally_on = 1'b0;
+  int                 overflow_cases [CASE_COUNT];
+  int                 overflow_columns [2][16];
+
+  function automatic bit stored_nan(input logic [31:0] value);
+    return value[30:23] == 8'hFF && value[22:0] != 23'd0;
+  endfunction
+
+  // A NaN case is a corner only where the value would overflow without it
+  function automatic int overflow_case(input logic signed [35:0] sum, input bit nan, input logic [7:0] scale_a,
+                                       input logic [7:0] scale_b, input bit overwrite, input logic [31:0] stored);
+    logic [31:0] value;
+    logic [31:0] result;
+
+    if (nan || scale_a == 8'hFF || scale_b == 8'hFF) begin
+      value = scaled_sum(sum, scale_a == 8'hFF ? 8'hFE : scale_a, scale_b == 8'hFF ? 8'hFE : scale_b);
+      if (!fp32_infinite(value))
+        return -1;
+      return nan ? CASE_NAN_FLAG : CASE_NAN_SCALE;
+    end
+    if (sum == 36'sd0)
+      return CASE_ZERO_SUM;
+    value = scaled_sum(sum, scale_a, scale_b);
+    if (value[30:0] == 31'd0)
+      return CASE_FLUSHED;
+    if (overwrite)
+      return fp32_infinite(value) ? CASE_OVERWRITE : -1;
+    if (fp32_infinite(value)) begin
+      if (stored_nan(stored))
+        return CASE_STORED_NAN;
+      if (fp32_infinite(stored))
+        return stored[31] == value[31] ? CASE_SAME_INFINITY : CASE_OTHER_INFINITY;
+      return CASE_STORED_FINITE;
+    end
+    if (fp32_infinite(stored))
+      return CASE_CARRIED;
+    result = fp32_add(value, stored);
+    if (fp32_infinite(result))
+      return CASE_SUM_OVERFLOW;
+    if (result[30:0] == 31'h7F7F_FFFF)
+      return CASE_SUM_LARGEST;
+    return -1;
+  endfunction
+
   task automatic model_promote();
-    logic [7:0] scale_a;
-    logic [7:0] scale_b;
+    logic [7:0]  scale_a;
+    logic [7:0]  scale_b;
+    logic [31:0] stored;
+    int          row_sure;
+    int          row_maybe;
+    int          corner;
 
     for (int i = 0; i < 16; i++)
       for (int j = 0; j < 16; j++) begin
@@ -286,15 +368,32 @@
       end
 
     for (int i = 0; i < 16; i++) begin
-      scale_a = model_scale[8*i +: 8];
+      scale_a   = model_scale[8*i +: 8];
+      row_sure  = 0;
+      row_maybe = 0;
       for (int j = 0; j < 16; j++) begin
         scale_b = model_scale[128 + 8*j +: 8];
+        stored  = model_store[model_tile][i][j];
         if (model_overwrite || model_known[model_tile][i][j]) begin
+          if (promote_overflows(model_sum[i][j], model_nan[i][j], scale_a, scale_b, model_overwrite, stored)) begin
+            row_sure++;
+            if (overflow_tally_on)
+              overflow_columns[model_overwrite][j]++;
+          end
+          if (overflow_tally_on) begin
+            corner = overflow_case(model_sum[i][j], model_nan[i][j], scale_a, scale_b, model_overwrite, stored);
+            if (corner >= 0)
+              overflow_cases[corner]++;
+          end
           model_store[model_tile][i][j] = promote(model_sum[i][j], model_nan[i][j], scale_a, scale_b,
-                                                  model_overwrite, model_store[model_tile][i][j]);
+                                                  model_overwrite, stored);
           model_known[model_tile][i][j] = 1'b1;
-        end
+        end else if (promote_may_overflow(model_sum[i][j], model_nan[i][j], scale_a, scale_b))
+          row_maybe++;
       end
+      if (row_sure + row_maybe > 0)
+        overflow_rows.push_back('{cycle + DRAIN_FIRST_WRITE + 4 * i, cycle + DRAIN_FIRST_WRITE + 4 * i + 3,
+                                  row_sure, row_maybe, 1'b0});
     end
   endtask
 
@@ -424,8 +523,8 @@
   // Status counter model
   // ======================================================================
 
-  longint counter_low [4];
-  longint counter_high [4];
+  longint counter_low [COUNTERS];
+  longint counter_high [COUNTERS];
 
   // ======================================================================
   // Core-domain state
@@ -439,6 +538,10 @@
   realtime core_reset_change_time = 0.0;
   realtime apb_release_time       = -1.0e9;
 
+  // rst_n through two stages, as the core domain takes it. Bit 1 low at an
+  // edge means that the cycle ending there was in the internal reset.
+  logic [1:0] core_reset_sync = 2'b00;
+
   // APB reset release
   always @(posedge apb_rst_n)
     apb_release_time = $realtime;
@@ -843,8 +946,9 @@
       last_end_tile_valid[t]     = 1'b0;
       previous_end_tile_valid[t] = 1'b0;
     end
-    for (int k = 0; k < 4; k++)
+    for (int k = 0; k < COUNTERS; k++)
       counter_low[k] = 0;
+    overflow_rows.delete();
     core_length    = apb_length;
     core_overwrite = apb_overwrite;
   endtask
@@ -853,10 +957,11 @@
     bit certain;
 
     if (core_phase == PHASE_RESET) begin
-      for (int k = 0; k < 4; k++) begin
+      for (int k = 0; k < COUNTERS; k++) begin
         counter_low[k]  = 0;
         counter_high[k] = 0;
       end
+      overflow_rows.delete();
       return;
     end
     certain = core_phase == PHASE_RUN || (core_phase == PHASE_WAKE && cycle > core_rise_cycle + REQUEST_AFTER_RESET);
@@ -879,6 +984,17 @@
       if (core_phase != PHASE_FALL)
         counter_low[COUNT_READS]++;
     end
+
+    // overflow write-backs
+    foreach (overflow_rows[k])
+      if (!overflow_rows[k].started && cycle >= overflow_rows[k].first_write) begin
+        counter_high[COUNT_OVERFLOWS] += overflow_rows[k].sure + overflow_rows[k].maybe;
+        overflow_rows[k].started = 1'b1;
+      end
+    while (overflow_rows.size() > 0 && cycle >= overflow_rows[0].last_write) begin
+      counter_low[COUNT_OVERFLOWS] += overflow_rows[0].sure;
+      void'(overflow_rows.pop_front());
+    end
   endtask
 
   // ======================================================================
@@ -951,6 +1067,18 @@
       candidate_many = core_length != 1 || (race_open && !race_loaded && race_length != 1);
     end
 
+    // ready outputs in the internal reset
+    if (checks_on && !core_reset_sync[1]) begin
+      reset_checks++;
+      if (sample_op_ready !== 1'b0)
+        fail("op_ready high in a cycle of the core internal reset");
+      if (sample_request_ready !== 1'b0)
+        fail("rd_req_ready high in a cycle of the core internal reset");
+      if (sample_beat_valid !== 1'b0)
+        fail("rd_valid high in a cycle of the core internal reset");
+    end
+    core_reset_sync = {core_reset_sync[0], sample_rst_n};
+
     // checks
     if (checks_on) begin
       check_issue(sample_op_valid, sample_op_ready);
@@ -1009,9 +1137,26 @@
 
   bit  apb_abort = 1'b0;
   bit  apb_in_reset = 1'b1;
+  bit  apb_last_error = 1'b0;
   int  apb_fall_cycle = 0;
   int  apb_waits_max = 0;
 
+  // apb_rst_n through two stages, as the slave and a synchronizing master
+  // take it. Bit 1 low at an edge means that the cycle ending there was in
+  // the internal reset. The monitor updates it with nonblocking assignments,
+  // so every process at an edge reads the value from before that edge.
+  logic [1:0] apb_reset_sync = 2'b00;
+
+  // A synchronizing master keeps its access through apb_rst_n until its own
+  // internal reset clears its outputs, at the second edge after the first
+  // one that samples apb_rst_n low.
+  bit      apb_master_synchronized = 1'b0;
+  realtime apb_end_time = 0.0;
+
+  function automatic bit apb_master_in_reset();
+    return apb_master_synchronized && !apb_reset_sync[1];
+  endfunction
+
   // Every access is checked against the register map and the outcome rules.
   task automatic apb_access(input logic [11:0] address, input bit write, input logic [31:0] data,
                             output logic [31:0] read_data, output bit completed);
@@ -1029,13 +1174,13 @@
     longint  low_snapshot;
 
     @(posedge apb_clk);
-    while (!apb_rst_n)
+    while (!apb_rst_n || apb_master_in_reset())
       @(posedge apb_clk);
     apb_abort = 1'b0;
 
     register_index = int'(address[11:2]);
     config_write   = write && ((register_index == 0 && data >= 1 && data <= DEFAULT_LENGTH) || register_index == 1);
-    counter_read   = !write && register_index >= 4 && register_index <= 7;
+    counter_read   = !write && register_index >= 4 && register_index <= 8;
     immediate      = !config_write && !counter_read;
     expect_error   = immediate && !(!write && register_index <= 1);
     low_snapshot   = counter_read ? counter_low[register_index - 4] : 0;
@@ -1068,14 +1213,19 @@
     apb_paddr   <= address;
     apb_pwdata  <= data;
     @(posedge apb_clk);
-    aborted = apb_abort;
+    aborted = apb_abort || apb_master_in_reset();
     if (!aborted)
       apb_penable <= 1'b1;
     finished = 1'b0;
     waits    = 0;
     while (!aborted && !finished) begin
       @(posedge apb_clk);
-      if (apb_abort)
+      if (apb_master_in_reset()) begin
+        if (apb_pready === 1'b1)
+          fail($sformatf("APB %0s of %03h ended (psel, penable and pready high) in a cycle of the APB internal reset",
+                         write ? "write" : "read", address));
+        aborted = 1'b1;
+      end else if (apb_abort)
         aborted = 1'b1;
       else if (apb_pready === 1'b1)
         finished = 1'b1;
@@ -1089,6 +1239,9 @@
     end
     read_data = apb_prdata;
     error     = apb_pslverr === 1'b1;
+    if (finished)
+      apb_end_time = $realtime;
+    apb_last_error = finished && error;
     apb_psel    <= 1'b0;
     apb_penable <= 1'b0;
     completed = finished;
@@ -1146,7 +1299,8 @@
         fail($sformatf("counter %03h read %0d, expected %0d to %0d", address, read_data, low_snapshot,
                        counter_high[register_index - 4]));
     end
-    if (config_write && !error) begin
+    // A write that ends after apb_rst_n has fallen gives way to the defaults
+    if (config_write && !error && !apb_reset_active) begin
       if (register_index == 0) begin
         apb_length  = int'(data);
         core_length = int'(data);
@@ -1210,16 +1364,21 @@
   // ======================================================================
 
   always @(posedge apb_clk) begin : apb_monitor
+    if (checks_on && !apb_reset_sync[1]) begin
+      reset_checks++;
+      if (apb_pready !== 1'b0)
+        fail("apb_pready high in a cycle of the APB internal reset");
+      if (apb_pslverr !== 1'b0)
+        fail("apb_pslverr high in a cycle of the APB internal reset");
+    end
+    apb_reset_sync <= {apb_reset_sync[0], apb_rst_n};
+
     if (!apb_rst_n) begin
       if (!apb_in_reset) begin
         apb_in_reset   = 1'b1;
         apb_fall_cycle = apb_cycle;
       end else if (checks_on && apb_cycle >= apb_fall_cycle + READY_LOW_AFTER) begin
         reset_checks++;
-        if (apb_pready !== 1'b0)
-          fail("apb_pready not low during the APB reset");
-        if (apb_pslverr !== 1'b0)
-          fail("apb_pslverr not low during the APB reset");
         if (apb_prdata !== 32'd0)
           fail("apb_prdata not 0 during the APB reset");
       end
@@ -1267,9 +1426,11 @@
 
   task automatic apb_reset_pulse(input real low_time);
     apb_rst_n = 1'b0;
-    apb_abort = 1'b1;
-    apb_psel    <= 1'b0;
-    apb_penable <= 1'b0;
+    if (!apb_master_synchronized) begin
+      apb_abort = 1'b1;
+      apb_psel    <= 1'b0;
+      apb_penable <= 1'b0;
+    end
     apb_reset_active = 1'b1;
     apb_length       = DEFAULT_LENGTH;
     apb_overwrite    = 1'b0;
@@ -1399,7 +1560,7 @@
 
   task automatic check_counters();
     logic [31:0] value;
-    for (int k = 0; k < 4; k++)
+    for (int k = 0; k < COUNTERS; k++)
       apb_read(12'h010 + 12'(4 * k), value);
   endtask
 
@@ -1409,14 +1570,63 @@
 
   logic [63:0]  product_vectors [65536];
   logic [127:0] promotion_vectors [16384];
+  logic [3:0]   overflow_vectors [16384];
+
+  // Corner cases of the overflow count, with the value written and the
+  // count. With SB = 127, SA = 230 and L = 1024 give V = 2^103, half an
+  // ulp of the largest finite value.
+  typedef struct packed {
+    logic signed [35:0] sum;
+    logic               nan;
+    logic [7:0]         scale_a;
+    logic [7:0]         scale_b;
+    logic               overwrite;
+    logic [31:0]        stored;
+    logic [31:0]        value;
+    logic               counts;
+  } count_case_t;
+
+  localparam int COUNT_CASES = 26;
+  localparam count_case_t COUNT_TABLE [COUNT_CASES] = '{
+    //  L        NaN   SA      SB      ow    W              written        count
+    '{   36'sd1024, 1'b0, 8'd254, 8'd254, 1'b1, 32'h3F80_0000, 32'h7F80_0000, 1'b1},  // overwrite
+    '{  -36'sd1024, 1'b0, 8'd254, 8'd254, 1'b1, 32'h7F80_0000, 32'hFF80_0000, 1'b1},
+    '{   36'sd1024, 1'b0, 8'd254, 8'd254, 1'b0, 32'hC228_0000, 32'h7F80_0000, 1'b1},  // W finite
+    '{   36'sd1024, 1'b0, 8'd254, 8'd254, 1'b0, 32'h8000_0000, 32'h7F80_0000, 1'b1},
+    '{   36'sd1024, 1'b0, 8'd254, 8'd254, 1'b0, 32'h0000_0001, 32'h7F80_0000, 1'b1},
+    '{  -36'sd1024, 1'b0, 8'd254, 8'd254, 1'b0, 32'h7F7F_FFFF, 32'hFF80_0000, 1'b1},
+    '{   36'sd1024, 1'b0, 8'd254, 8'd254, 1'b0, 32'h7F80_0000, 32'h7F80_0000, 1'b1},  // W infinite, same sign
+    '{  -36'sd1024, 1'b0, 8'd254, 8'd254, 1'b0, 32'hFF80_0000, 32'hFF80_0000, 1'b1},
+    '{   36'sd1024, 1'b0, 8'd254, 8'd254, 1'b0, 32'hFF80_0000, 32'h7FC0_0000, 1'b0},  // W infinite, other sign
+    '{   36'sd1024, 1'b0, 8'd254, 8'd254, 1'b0, 32'h7FC0_0000, 32'h7FC0_0000, 1'b0},  // W NaN
+    '{  -36'sd1024, 1'b0, 8'd254, 8'd254, 1'b0, 32'hFF80_0001, 32'h7FC0_0000, 1'b0},
+    '{   36'sd1024, 1'b1, 8'd254, 8'd254, 1'b1, 32'h0000_0000, 32'h7FC0_0000, 1'b0},  // NaN flag
+    '{   36'sd1024, 1'b1, 8'd254, 8'd254, 1'b0, 32'h7F80_0000, 32'h7FC0_0000, 1'b0},
+    '{   36'sd1024, 1'b0, 8'd255, 8'd254, 1'b1, 32'h0000_0000, 32'h7FC0_0000, 1'b0},  // NaN scale
+    '{   36'sd1024, 1'b0, 8'd254, 8'd255, 1'b0, 32'h0000_0000, 32'h7FC0_0000, 1'b0},
+    '{   36'sd1024, 1'b0, 8'd230, 8'd127, 1'b0, 32'h7F7F_FFFF, 32'h7F80_0000, 1'b1},  // V + W rounds up
+    '{  -36'sd1024, 1'b0, 8'd230, 8'd127, 1'b0, 32'hFF7F_FFFF, 32'hFF80_0000, 1'b1},
+    '{   36'sd1024, 1'b0, 8'd254, 8'd127, 1'b0, 32'h7F00_0000, 32'h7F80_0000, 1'b1},
+    '{   36'sd1023, 1'b0, 8'd230, 8'd127, 1'b0, 32'h7F7F_FFFF, 32'h7F7F_FFFF, 1'b0},  // V + W is the largest
+    '{  -36'sd1023, 1'b0, 8'd230, 8'd127, 1'b0, 32'hFF7F_FFFF, 32'hFF7F_FFFF, 1'b0},
+    '{   36'sd1024, 1'b0, 8'd231, 8'd127, 1'b0, 32'h7F7F_FFFE, 32'h7F7F_FFFF, 1'b0},
+    '{   36'sd1024, 1'b0, 8'd127, 8'd127, 1'b0, 32'hFF80_0000, 32'hFF80_0000, 1'b0},  // V finite, W infinite
+    '{   36'sd1024, 1'b0, 8'd1,   8'd1,   1'b0, 32'h7F80_0000, 32'h7F80_0000, 1'b0},  // V flushed
+    '{  -36'sd1024, 1'b0, 8'd1,   8'd1,   1'b1, 32'h7F80_0000, 32'h8000_0000, 1'b0},
+    '{   36'sd0,    1'b0, 8'd254, 8'd254, 1'b0, 32'hFF80_0000, 32'hFF80_0000, 1'b0},  // local sum 0
+    '{   36'sd0,    1'b0, 8'd254, 8'd254, 1'b1, 32'h7F80_0000, 32'h0000_0000, 1'b0}};
 
   task automatic check_reference();
     logic [7:0]  a;
     logic [7:0]  b;
     logic [35:0] expected;
     logic [31:0] result;
+    bit          counted;
+    count_case_t entry;
+    int          index;
     int          product_count;
     int          promotion_count;
+    int          overflow_count;
 
     for (int i = 0; i < 65536; i++)
       product_table[i] = e4m3_product(8'(i >> 8), 8'(i));
@@ -1448,13 +1658,30 @@
     if (promote(36'sd1024, 0, 8'd254, 8'd254, 0, 32'd0) !== 32'h7F80_0000)
       fail("worked value overflow");
 
+    // corner cases of the overflow count, in a loop that stays rolled
+    index = 0;
+    while (index < COUNT_CASES) begin
+      entry   = COUNT_TABLE[index];
+      result  = promote(entry.sum, entry.nan, entry.scale_a, entry.scale_b, entry.overwrite, entry.stored);
+      counted = promote_overflows(entry.sum, entry.nan, entry.scale_a, entry.scale_b, entry.overwrite, entry.stored);
+      arith_checks++;
+      if (result !== entry.value || counted != entry.counts)
+        fail($sformatf("overflow case %0d (L %0d nan %0d scales %02h %02h overwrite %0d old %08h): %08h count %0d, expected %08h count %0d",
+                       index, entry.sum, entry.nan, entry.scale_a, entry.scale_b, entry.overwrite, entry.stored, result,
+                       counted, entry.value, entry.counts));
+      index++;
+    end
+
     // vectors of the model
     for (int i = 0; i < 65536; i++)
       product_vectors[i] = '1;
     for (int i = 0; i < 16384; i++)
       promotion_vectors[i] = '1;
-    $readmemh("tests/cases/products.hex", product_vectors);
-    $readmemh("tests/cases/promotions.hex", promotion_vectors);
+    for (int i = 0; i < 16384; i++)
+      overflow_vectors[i] = 4'hF;
+    $readmemh({CASES, "products.hex"}, product_vectors);
+    $readmemh({CASES, "promotions.hex"}, promotion_vectors);
+    $readmemh({CASES, "promotion_overflows.hex"}, overflow_vectors);
 
     product_count = 0;
     for (int i = 0; i < 65536; i++) begin
@@ -1472,6 +1699,7 @@
     end
 
     promotion_count = 0;
+    overflow_count  = 0;
     for (int i = 0; i < 16384; i++) begin
       if (promotion_vectors[i][127:124] != 4'h0)
         continue;
@@ -1484,7 +1712,25 @@
                        $signed(promotion_vectors[i][123:88]), promotion_vectors[i][84], promotion_vectors[i][83:76],
                        promotion_vectors[i][75:68], promotion_vectors[i][64], promotion_vectors[i][63:32], result,
                        promotion_vectors[i][31:0]));
-    end
+
+      arith_checks++;
+      counted = promote_overflows(promotion_vectors[i][123:88], promotion_vectors[i][84], promotion_vectors[i][83:76],
+                                  promotion_vectors[i][75:68], promotion_vectors[i][64], promotion_vectors[i][63:32]);
+      if (overflow_vectors[i] > 4'h1)
+        fail($sformatf("promotion_overflows.hex has no count for promotion %0d", i));
+      else if (overflow_vectors[i][0] != counted)
+        fail($sformatf("promotion L %0d nan %0d scales %02h %02h overwrite %0d old %08h: bench count %0d, vector %0d",
+                       $signed(promotion_vectors[i][123:88]), promotion_vectors[i][84], promotion_vectors[i][83:76],
+                       promotion_vectors[i][75:68], promotion_vectors[i][64], promotion_vectors[i][63:32], counted,
+                       overflow_vectors[i]));
+      if (counted)
+        overflow_count++;
+    end
+    for (int i = promotion_count; i < 16384; i++)
+      if (overflow_vectors[i] != 4'hF)
+        fail($sformatf("promotion_overflows.hex has a count for line %0d beyond promotions.hex", i));
+    if (overflow_count == 0)
+      fail("promotion_overflows.hex counts no overflow");
     if (product_count < 65536)
       fail($sformatf("products.hex holds %0d of 65536 pairs", product_count));
     if (promotion_count < 1000)
@@ -1662,7 +1908,14 @@
           apb_write(12'h000, 32'(random_range(1, 40)));
           apb_write(12'h004, {31'd0, random_below(2) == 1});
         end
-        4: apb_read(12'h010 + 12'(4 * random_below(4)), value);
+        4: begin
+          case (random_below(8))
+            0:       apb_write(12'h020, random32());
+            1:       apb_read(12'h024, value);
+            2:       apb_write(12'h024, random32());
+            default: apb_read(12'h010 + 12'(4 * random_below(COUNTERS)), value);
+          endcase
+        end
         default: request_read(random_below(8), random_below(16), random_below(2) == 1, 0);
       endcase
       cases_run++;
@@ -1706,10 +1959,11 @@
     apb_read(12'h008, value);
     apb_read(12'h00C, value);
     apb_read(12'h020, value);
+    apb_read(12'h024, value);
     apb_read(12'hFFC, value);
     apb_write(12'h008, 32'd5);
     apb_write(12'h7F0, 32'd5);
-    for (int k = 0; k < 4; k++)
+    for (int k = 0; k < COUNTERS; k++)
       apb_write(12'h010 + 12'(4 * k), 32'd7);
     check_counters();
     cases_run++;
@@ -2140,7 +2394,7 @@
 
       if (stage >= STAGE_APB_SETUP) begin
         // APB transfer in flight
-        register_pick = stage >= STAGE_STATUS_WAIT ? 12'h014 : 12'h000;
+        register_pick = stage < STAGE_STATUS_WAIT ? 12'h000 : ((stage + which) % 2 == 0 ? 12'h014 : 12'h020);
         fork
           begin
             if (stage >= STAGE_STATUS_WAIT)
@@ -2214,13 +2468,13 @@
           if (random_below(3) == 0)
             request_read(random_below(8), random_below(16), random_below(2) == 1, 0);
           if (random_below(2) == 0)
-            apb_read(12'h010 + 12'(4 * random_below(4)), value);
+            apb_read(12'h010 + 12'(4 * random_below(COUNTERS)), value);
           cycles(random_range(0, 20));
 
           fork
             begin
               if (status)
-                apb_transfer(12'h010 + 12'(4 * random_below(4)), 1'b0, 32'd0, value, completed);
+                apb_transfer(12'h010 + 12'(4 * random_below(COUNTERS)), 1'b0, 32'd0, value, completed);
               else if (random_below(3) == 0)
                 apb_transfer(12'h004, 1'b1, {31'd0, random_below(2) == 1}, value, completed);
               else
@@ -2262,6 +2516,110 @@
   endtask
 
   // ----------------------------------------------------------------------
+  // APB reset in each quarter of each cycle of a held access
+  // ----------------------------------------------------------------------
+
+  localparam int SWEEP_CYCLES   = 8;
+  localparam int SWEEP_KINDS    = 3;
+  localparam int SWEEP_OUTCOMES = 4;
+
+  localparam string SWEEP_KIND_NAMES [SWEEP_KINDS] = '{"LENGTH write", "MODE write", "counter read"};
+  localparam string SWEEP_OUTCOME_NAMES [SWEEP_OUTCOMES] = '{"before the fall", "at the first low edge",
+                                                            "at the second low edge", "without a response"};
+
+  int sweep_outcomes [SWEEP_KINDS][SWEEP_OUTCOMES];
+
+  // apb_rst_n falls (k + q/4 + 1/8) apb_clk periods after the setup edge of
+  // a valid write or a counter read, for cycles k of the access and
+  // quarters q. The master holds the access through the fall as a master
+  // on the same reset would, so an answer at the third edge or later shows.
+  task automatic test_apb_reset();
+    logic [11:0] address;
+    logic [31:0] data;
+    logic [31:0] value;
+    bit          write;
+    bit          completed;
+    realtime     fall_time;
+    realtime     first_low_edge;
+    int          outcome;
+    int          errors_before;
+
+    op_value_mode = VALUES_FINITE;
+    op_scale_mode = SCALES_NEAR;
+    op_tile_mask  = 8'hFF;
+    ready_mode    = READY_ALWAYS;
+    apb_master_synchronized = 1'b1;
+    for (int kind = 0; kind < SWEEP_KINDS; kind++)
+      for (int step = 0; step < 4 * SWEEP_CYCLES; step++) begin
+        case (kind)
+          0: begin
+            address = 12'h000;
+            data    = 32'(random_range(2, 9));
+          end
+          1: begin
+            address = 12'h004;
+            data    = 32'd1;
+          end
+          default: begin
+            address = 12'h010 + 12'(4 * random_below(COUNTERS));
+            data    = 32'd0;
+          end
+        endcase
+        write         = kind < 2;
+        errors_before = error_count;
+
+        // access and reset
+        fork
+          apb_transfer(address, write, data, value, completed);
+          begin
+            @(posedge apb_psel);
+            #((real'(step) / 4.0 + 0.125) * apb_period);
+            fall_time = $realtime;
+            fork
+              apb_reset_pulse(APB_RESET_CYCLES * apb_period);
+              begin
+                @(posedge apb_clk);
+                first_low_edge = $realtime;
+              end
+            join
+          end
+        join
+
+        if (!completed)
+          outcome = 3;
+        else if (apb_end_time < fall_time)
+          outcome = 0;
+        else
+          outcome = 1 + $rtoi((apb_end_time - first_low_edge) / apb_period + 0.5);
+        if (outcome < SWEEP_OUTCOMES)
+          sweep_outcomes[kind][outcome]++;
+        if (error_count != errors_before)
+          $display("APB reset case: %s of %03h, apb_rst_n fell in cycle %0d, quarter %0d of the access",
+                   SWEEP_KIND_NAMES[kind], address, step / 4, step % 4);
+
+        // access right after the release, then the core copy
+        apb_read(12'h000, value);
+        apb_read(12'h004, value);
+        while (config_uncertain())
+          @(negedge clk);
+        issue(random_range(3, 8));
+        cases_run++;
+      end
+    apb_master_synchronized = 1'b0;
+
+    // The sweep must reach past the end of every kind of access
+    for (int kind = 0; kind < SWEEP_KINDS; kind++) begin
+      $display("APB reset sweep, %s: %0d answered before the fall, %0d at the first low edge, %0d at the second, %0d %s",
+               SWEEP_KIND_NAMES[kind], sweep_outcomes[kind][0], sweep_outcomes[kind][1], sweep_outcomes[kind][2],
+               sweep_outcomes[kind][3], "without a response");
+      for (int outcome_index = 0; outcome_index < SWEEP_OUTCOMES; outcome_index++)
+        if (sweep_outcomes[kind][outcome_index] == 0)
+          fail($sformatf("the APB reset sweep of the %s had no access that ended %s", SWEEP_KIND_NAMES[kind],
+                         SWEEP_OUTCOME_NAMES[outcome_index]));
+    end
+  endtask
+
+  // ----------------------------------------------------------------------
   // Directed promotions
   // ----------------------------------------------------------------------
 
@@ -2289,47 +2647,61 @@
     longint       residual [16];
     longint       distance;
     longint       best_distance;
+    int           step;
+    int           row;
+    int           operation;
+    int           column;
+    int           code;
 
     for (int i = 0; i < 16; i++) begin
       scale[8*i +: 8]       = target_scale_a[i];
       scale[128 + 8*i +: 8] = target_scale_b[i];
     end
 
-    for (int i = 0; i < 16; i++) begin
-      for (int j = 0; j < 16; j++)
-        residual[j] = target_sum[i][j];
-      for (int k = 0; k < 8; k++) begin
-        a        = target_nan_row[i] && k == 0 ? 8'h7F : SPLIT_A[k];
+    // One loop over rows, operations and columns, which the compiler keeps
+    // rolled at every call. Loops of up to 64 steps are unrolled.
+    step = 0;
+    while (step < 2048) begin
+      row       = step / 128;
+      operation = step / 16 % 8;
+      column    = step % 16;
+      if (operation == 0 && column == 0)
+        for (int j = 0; j < 16; j++)
+          residual[j] = target_sum[row][j];
+      if (column == 0) begin
+        a        = target_nan_row[row] && operation == 0 ? 8'h7F : SPLIT_A[operation];
         vector_a = '0;
-        vector_a[8*i +: 8] = a;
-        for (int j = 0; j < 16; j++) begin
-          best          = 8'h00;
-          best_distance = residual[j] < 0 ? -residual[j] : residual[j];
-          if (!e4m3_is_nan(a)) begin
-            for (int code = 1; code < 256; code++) begin
-              if (e4m3_is_nan(8'(code)))
-                continue;
-              distance = residual[j] - longint'(product_table[{a, 8'(code)}]);
-              if (distance < 0)
-                distance = -distance;
-              if (distance < best_distance) begin
-                best          = 8'(code);
-                best_distance = distance;
-              end
-            end
-            residual[j] = residual[j] - longint'(product_table[{a, best}]);
+        vector_a[8*row +: 8] = a;
+      end
+
+      best          = 8'h00;
+      best_distance = residual[column] < 0 ? -residual[column] : residual[column];
+      if (!e4m3_is_nan(a)) begin
+        code = 1;
+        while (code < 256) begin
+          distance = residual[column] - longint'(product_table[{a, 8'(code)}]);
+          if (distance < 0)
+            distance = -distance;
+          if (distance < best_distance && !e4m3_is_nan(8'(code))) begin
+            best          = 8'(code);
+            best_distance = distance;
           end
-          if (target_nan_column[j] && i == 0 && k == 0)
-            best = 8'h7F;
-          vector_b[8*j +: 8] = best;
+          code++;
         end
-        file_ops[8*i + k] = {5'd0, tile, scale, vector_b, vector_a};
+        residual[column] = residual[column] - longint'(product_table[{a, best}]);
       end
-
-      for (int j = 0; j < 16; j++)
-        if (!target_nan_row[i] && !target_nan_column[j] && residual[j] != 0)
-          fail($sformatf("target %0d of element (%0d, %0d) left %0d after the split", target_sum[i][j], i, j,
-                         residual[j]));
+      if (target_nan_column[column] && row == 0 && operation == 0)
+        best = 8'h7F;
+      vector_b[8*column +: 8] = best;
+      if (column == 15)
+        file_ops[8*row + operation] = {5'd0, tile, scale, vector_b, vector_a};
+
+      if (operation == 7 && column == 15)
+        for (int j = 0; j < 16; j++)
+          if (!target_nan_row[row] && !target_nan_column[j] && residual[j] != 0)
+            fail($sformatf("target %0d of element (%0d, %0d) left %0d after the split", target_sum[row][j], row, j,
+                           residual[j]));
+      step++;
     end
   endtask
 
@@ -2502,19 +2874,320 @@
     set_config(DEFAULT_LENGTH, 1'b0);
   endtask
 
-  // operations of a model scenario against its expected store, from zeros
+  // ----------------------------------------------------------------------
+  // Overflow counter
+  // ----------------------------------------------------------------------
+
+  // Row scales of the four intervals. With SB = 127 a sum L becomes
+  // V = L x 2^(SA - 137), so at SA = 240 a sum of 2^25 - 2 is the largest
+  // finite value and 2^25 - 1 rounds up to infinity, at SA = 230 a sum of
+  // 1024 is half an ulp of the largest finite value, and at SA = 1 every
+  // sum below 1024 is flushed.
+  localparam logic [7:0] OVERFLOW_SCALES [4][16] = '{
+    '{240, 240, 250, 250, 250, 250, 250, 255, 250, 130, 240, 240, 1, 127, 250, 127},
+    '{230, 230, 250, 250, 130, 1, 250, 255, 250, 250, 240, 240, 241, 250, 250, 254},
+    '{250, 250, 120, 120, 250, 250, 250, 250, 1, 1, 240, 240, 250, 250, 127, 127},
+    '{120, 250, 250, 120, 250, 250, 120, 250, 250, 120, 250, 250, 120, 250, 250, 120}};
+  localparam longint BOUNDARY_SUMS [16] = '{TOP_SUM - 2, TOP_SUM - 1, TOP_SUM, -(TOP_SUM - 2), -(TOP_SUM - 1),
+                                            -TOP_SUM, TOP_SUM - 3, TOP_SUM + 1, TOP_SUM - 4, -(TOP_SUM - 3),
+                                            TOP_SUM + (1 << 20), -(TOP_SUM + (1 << 20)), 3, -3, TOP_SUM / 2,
+                                            -(TOP_SUM / 2)};
+  localparam longint LARGEST_SUMS [16] = '{1024, 1023, 1025, 2048, -2048, -1024, 0, 1, 512, 1 << 20, TOP_SUM,
+                                           -TOP_SUM, 3072, 1021, 1 << 24, 7};
+  localparam logic [11:0] UNLISTED [12] = '{12'h024, 12'h028, 12'h02C, 12'h030, 12'h03C, 12'h060, 12'h0A0,
+                                            12'h120, 12'h220, 12'h420, 12'h820, 12'hFE0};
+
+  // Step 0 overwrites W with the largest finite values, infinities, NaN
+  // and zeros; steps 1 and 2 accumulate overflowing V on top of them;
+  // step 3 overwrites another tile.
+  task automatic set_overflow_targets(input int step);
+    int     element;
+    int     i;
+    int     j;
+    longint sign;
+    longint sum;
+
+    for (int k = 0; k < 16; k++) begin
+      target_nan_row[k]    = 1'b0;
+      target_nan_column[k] = 1'b0;
+      target_scale_a[k]    = OVERFLOW_SCALES[step][k];
+      target_scale_b[k]    = 8'd127;
+    end
+
+    element = 0;
+    while (element < 256) begin
+      i    = element / 16;
+      j    = element % 16;
+      sign = j % 2 == 0 ? 1 : -1;
+      case (step)
+        0: case (i)
+          0:       sum = TOP_SUM - 2;
+          1:       sum = -(TOP_SUM - 2);
+          2:       sum = (1 << 20) + 12345 * j;
+          3:       sum = -((1 << 20) + 777 * j);
+          4, 7:    sum = (1 << 20) + j;
+          5:       sum = j % 2 == 0 ? -((1 << 20) + j) : -(j + 1) * 1000;
+          6:       sum = 1 << 20;
+          8:       sum = 0;
+          9:       sum = sign * (j + 1) * 1000;
+          12:      sum = sign * (j + 1) * 60;
+          10:      sum = j % 4 == 3 ? -(1 << 24) : 1 << 24;
+          11:      sum = BOUNDARY_SUMS[j];
+          13:      sum = (j + 1) * 4099 - 30000;
+          14:      sum = j % 2 == 1 ? 1 << 20 : 100;
+          default: sum = sign * (j + 1) * 37;
+        endcase
+        1: case (i)
+          0:       sum = LARGEST_SUMS[j];
+          1:       sum = -LARGEST_SUMS[j];
+          2:       sum = sign * ((1 << 20) + j);
+          3:       sum = -sign * ((1 << 20) + j);
+          4:       sum = sign * j * 1000;
+          5:       sum = sign * (j + 1) * 60;
+          6:       sum = sign * (1 << 20);
+          7, 13:   sum = 1 << 20;
+          8:       sum = sign * ((1 << 20) + 3 * j);
+          9:       sum = sign * ((1 << 16) + j);
+          10:      sum = j % 4 == 0 ? 1 << 24 : (j % 4 == 1 ? 1 << 23 : -(1 << 24));
+          11:      sum = sign * BOUNDARY_SUMS[j];
+          12:      sum = j % 2 == 0 ? TOP_SUM - 2 : ALL_ONES;
+          14:      sum = 0;
+          default: sum = sign * ((1 << 12) + j);
+        endcase
+        default: sum = ((i + j) % 2 == 0 ? 1 : -1) * ((step == 2 ? 1 << 16 : 1 << 18) + 64 * i + j);
+      endcase
+      target_sum[i][j] = sum;
+      element++;
+    end
+
+    // NaN operands and scales
+    case (step)
+      0: target_nan_row[6] = 1'b1;
+      1: target_nan_row[13] = 1'b1;
+      2: begin
+        target_scale_b[5]     = 8'hFF;
+        target_scale_b[10]    = 8'd254;
+        target_nan_column[12] = 1'b1;
+      end
+      default: begin
+        target_scale_b[3]    = 8'hFF;
+        target_scale_b[15]   = 8'd200;
+        target_nan_column[7] = 1'b1;
+      end
+    endcase
+  endtask
+
+  bit overflow_reading = 1'b0;
+  bit overflow_reader_done = 1'b1;
+  int overflow_reads = 0;
+  int overflow_reads_open = 0;
+
+  // Reads of OVERFLOWS, a third of them right after one of HOLDS. A read
+  // whose window is open met write-backs on their way into the count. The
+  // pause of over one apb_clk cycle lets the configuration writes in.
+  task automatic overflow_reader();
+    logic [31:0] value;
+    longint      low;
+
+    while (overflow_reading) begin
+      low = counter_low[COUNT_OVERFLOWS];
+      if (random_below(3) == 0)
+        apb_read(12'h014, value);
+      apb_read(12'h020, value);
+      overflow_reads++;
+      if (counter_high[COUNT_OVERFLOWS] > low)
+        overflow_reads_open++;
+      #(apb_period * (1.2 + real'(random_below(100)) / 100.0));
+    end
+    overflow_reader_done = 1'b1;
+  endtask
+
+  // a read where the count is known exactly
+  task automatic expect_overflows(input string when);
+    logic [31:0] value;
+
+    apb_read(12'h020, value);
+    value_checks++;
+    if (counter_low[COUNT_OVERFLOWS] != counter_high[COUNT_OVERFLOWS])
+      fail($sformatf("OVERFLOWS %s is not known exactly (%0d to %0d)", when, counter_low[COUNT_OVERFLOWS],
+                     counter_high[COUNT_OVERFLOWS]));
+    else if (apb_last_error || longint'(value) != counter_low[COUNT_OVERFLOWS])
+      fail($sformatf("OVERFLOWS %s read %0d (pslverr %0d), expected %0d", when, value, apb_last_error,
+                     counter_low[COUNT_OVERFLOWS]));
+  endtask
+
+  // HOLDS then OVERFLOWS, writes to it, unlisted offsets and an APB reset
+  // alone, with nothing in flight
+  task automatic overflow_register_checks();
+    logic [31:0] value;
+    logic [31:0] holds;
+    longint      expected;
+    int          index;
+
+    if (counter_low[COUNT_HOLDS] == counter_low[COUNT_OVERFLOWS])
+      fail("HOLDS equals OVERFLOWS, so a read of the wrong counter would pass");
+    apb_read(12'h014, holds);
+    apb_read(12'h020, value);
+    if (value == holds)
+      fail($sformatf("OVERFLOWS read right after HOLDS returned the HOLDS value %0d", holds));
+    expect_overflows("after a HOLDS read");
+
+    apb_write(12'h020, ~value);
+    apb_write(12'h023, 32'd0);
+    expect_overflows("after writes to it");
+    index = 0;
+    while (index < $size(UNLISTED)) begin
+      apb_read(UNLISTED[index], value);
+      index++;
+    end
+    apb_write(12'h024, 32'hFFFF_FFFF);
+    apb_read(12'h022, value);
+
+    // read in the first cycle after the APB reset
+    expected = counter_low[COUNT_OVERFLOWS];
+    if (expected == 0)
+      fail("no overflow was counted before the APB reset");
+    @(posedge apb_clk);
+    #(apb_period * 0.3);
+    apb_reset_pulse(APB_RESET_CYCLES * apb_period);
+    apb_read(12'h020, value);
+    value_checks++;
+    if (apb_last_error || longint'(value) != expected)
+      fail($sformatf("OVERFLOWS read %0d (pslverr %0d) right after the APB reset, expected %0d", value,
+                     apb_last_error, expected));
+    cycles(4 * APB_SETTLE_CYCLES);
+  endtask
+
+  // core reset alone while overflows are written back, then a read in the
+  // first cycle after it
+  task automatic overflow_core_reset(input longint earlier);
+    logic [31:0] value;
+
+    while (cycle < last_end_any + DRAIN_FIRST_WRITE + 24)
+      @(negedge clk);
+    if (counter_low[COUNT_OVERFLOWS] <= earlier)
+      fail("no overflow was written back before the core reset");
+    #(clk_period * 0.4);
+    core_reset_pulse(CORE_RESET_CYCLES * clk_period);
+    apb_read(12'h020, value);
+    value_checks++;
+    if (!apb_last_error && value != 32'd0)
+      fail($sformatf("OVERFLOWS read %0d right after the core reset, expected 0 or pslverr", value));
+    wait_running();
+    if (counter_high[COUNT_OVERFLOWS] != 0)
+      fail("the bench model kept overflows through the core reset");
+    expect_overflows("after the core reset");
+  endtask
+
+  // targets, tile and mode of each interval (steps 0 and 3 overwrite)
+  localparam int OVERFLOW_STEPS [6] = '{0, 1, 2, 3, 0, 3};
+  localparam int OVERFLOW_TILES [6] = '{5, 5, 5, 6, 7, 6};
+
+  task automatic test_overflows();
+    int     interval;
+    int     step;
+    longint earlier;
+    string  line;
+
+    op_value_mode     = VALUES_FINITE;
+    op_scale_mode     = SCALES_NEAR;
+    op_tile_mask      = 8'hFF;
+    overflow_tally_on = 1'b1;
+    for (int c = 0; c < CASE_COUNT; c++)
+      overflow_cases[c] = 0;
+    for (int j = 0; j < 16; j++) begin
+      overflow_columns[0][j] = 0;
+      overflow_columns[1][j] = 0;
+    end
+
+    // length 2 with op_valid held high, so that HOLDS is far from OVERFLOWS
+    set_config(2, 1'b0);
+    issue(8);
+
+    // The first four intervals are read all through their write-backs.
+    // The fifth meets a core reset in its drain, and the sixth shows the
+    // count starting again from 0.
+    overflow_reading     = 1'b1;
+    overflow_reader_done = 1'b0;
+    fork
+      overflow_reader();
+    join_none
+    interval = 0;
+    while (interval < 6) begin
+      step    = OVERFLOW_STEPS[interval];
+      earlier = counter_low[COUNT_OVERFLOWS];
+      set_overflow_targets(step);
+      issue_split(3'(OVERFLOW_TILES[interval]), step % 3 == 0);
+      cases_run++;
+      case (interval)
+        3: begin
+          wait_drained();
+          overflow_reading = 1'b0;
+          wait (overflow_reader_done);
+          check_tile(5);
+          check_tile(6);
+          overflow_register_checks();
+        end
+        4: overflow_core_reset(earlier);
+        5: begin
+          wait_drained();
+          expect_overflows("after the core reset and one interval");
+          zero_unknown_rows();
+        end
+        default: ;
+      endcase
+      interval++;
+    end
+
+    // every corner case, every column in both modes
+    overflow_tally_on = 1'b0;
+    line = "overflow corner cases reached:";
+    for (int c = 0; c < CASE_COUNT; c++)
+      line = $sformatf("%s %0d", line, overflow_cases[c]);
+    $display("%s", line);
+    for (int mode = 0; mode < 2; mode++) begin
+      line = $sformatf("overflows by column, %0s:", mode == 1 ? "overwrite" : "accumulate");
+      for (int j = 0; j < 16; j++)
+        line = $sformatf("%s %0d", line, overflow_columns[mode][j]);
+      $display("%s", line);
+    end
+    $display("OVERFLOWS reads %0d, of them with write-backs in their window %0d", overflow_reads,
+             overflow_reads_open);
+    for (int c = 0; c < CASE_COUNT; c++)
+      if (overflow_cases[c] == 0)
+        fail($sformatf("corner case %0d of the overflow count was never reached", c));
+    for (int mode = 0; mode < 2; mode++)
+      for (int j = 0; j < 16; j++)
+        if (overflow_columns[mode][j] == 0)
+          fail($sformatf("column %0d never overflowed in %0s mode", j, mode == 1 ? "overwrite" : "accumulate"));
+    if (overflow_reads_open < 4)
+      fail($sformatf("only %0d OVERFLOWS reads met write-backs", overflow_reads_open));
+  endtask
+
+  // operations of a model scenario against its expected store and
+  // OVERFLOWS, from zeros and a core reset
   task automatic run_scenario(input string name);
     logic [31:0] settings [3];
     logic [31:0] expected [2048];
+    logic [31:0] expected_overflows [1];
+    logic [31:0] value;
     int          mismatches;
 
     for (int i = 0; i < 4096; i++)
       file_ops[i] = '0;
     for (int i = 0; i < 2048; i++)
       expected[i] = 32'hDEAD_BEEF;
-    $readmemh({"tests/cases/scenario_", name, "_cfg.hex"}, settings);
-    $readmemh({"tests/cases/scenario_", name, "_ops.hex"}, file_ops);
-    $readmemh({"tests/cases/scenario_", name, "_expect.hex"}, expected);
+    expected_overflows[0] = 32'hFFFF_FFFF;
+    $readmemh({CASES, "scenario_", name, "_cfg.hex"}, settings);
+    $readmemh({CASES, "scenario_", name, "_ops.hex"}, file_ops);
+    $readmemh({CASES, "scenario_", name, "_expect.hex"}, expected);
+    $readmemh({CASES, "scenario_", name, "_overflows.hex"}, expected_overflows);
+
+    // the store keeps its zeros through the reset
+    @(posedge clk);
+    #(clk_period * 0.4);
+    core_reset_pulse(CORE_RESET_CYCLES * clk_period);
+    wait_running();
 
     set_config(int'(settings[0]), settings[1][0]);
     op_pending    = 1'b0;
@@ -2536,12 +3209,28 @@
       end
     end
     wait_drained();
+
+    if (expected_overflows[0] == 32'hFFFF_FFFF)
+      fail($sformatf("scenario %s has no OVERFLOWS value", name));
+    else begin
+      value_checks++;
+      if (counter_low[COUNT_OVERFLOWS] != counter_high[COUNT_OVERFLOWS]
+          || counter_low[COUNT_OVERFLOWS] != longint'(expected_overflows[0]))
+        fail($sformatf("scenario %s: bench model counts %0d to %0d overflows, expected file %0d", name,
+                       counter_low[COUNT_OVERFLOWS], counter_high[COUNT_OVERFLOWS], expected_overflows[0]));
+      apb_read(12'h020, value);
+      if (apb_last_error || value !== expected_overflows[0])
+        fail($sformatf("scenario %s: OVERFLOWS read %0d (pslverr %0d), expected %0d", name, value, apb_last_error,
+                       expected_overflows[0]));
+      $display("scenario %s: %0d overflows", name, value);
+    end
+
     read_rows(0, 127, 1'b1, 1'b0);
     cases_run++;
   endtask
 
   task automatic test_scenario(input string selected);
-    string names [5] = '{"single", "short", "overwrite", "random", "full"};
+    string names [7] = '{"single", "short", "overwrite", "random", "full", "overflow", "overflow_overwrite"};
     foreach (names[k])
       if (selected == "" || selected == names[k])
         run_scenario(names[k]);
@@ -2602,6 +3291,7 @@
       "core_reset":  apb_period = 4.0 * 0.997;
       "reset_ports": apb_period = 4.0 * 1.004;
       "reset_cross": apb_period = 4.0 * 0.991;
+      "overflows":   apb_period = 4.0 * 0.996;
       default:       apb_period = 4.0 * 1.001;
     endcase
     apb_phase = apb_period * real'(random_below(1000)) / 1000.0;
@@ -2619,7 +3309,7 @@
           model_known[t][i][j] = 1'b0;
         end
     end
-    for (int k = 0; k < 4; k++) begin
+    for (int k = 0; k < COUNTERS; k++) begin
       counter_low[k]  = 0;
       counter_high[k] = 0;
     end
@@ -2650,9 +3340,14 @@
       "random":      test_random();
       "config":      test_config();
       "core_reset":  test_core_reset();
-      "reset_ports": test_reset_ports();
+      "reset_ports": begin
+        test_reset_ports();
+        test_apb_reset();
+      end
+      "apb_reset":   test_apb_reset();
       "reset_cross": test_reset_cross();
       "arith":       test_arith();
+      "overflows":   test_overflows();
       "scenario": begin
         if (!$value$plusargs("scenario=%s", scenario_name))
           scenario_name = "";
diff -ruN -x __pycache__ -x '*.pyc' -x .pytest_cache a/tb/opu_tb_arith.sv b/tb/opu_tb_arith.sv
--- a/tb/opu_tb_arith.sv
+++ b/tb/opu_tb_arith.sv
@@ -220,4 +220,43 @@
     return fp32_add(value, stored);
   endfunction
 
+  // ----------------------------------------------------------------------
+  // Overflow count
+  // ----------------------------------------------------------------------
+
+  function automatic bit fp32_infinite(input logic [31:0] value);
+    return value[30:0] == 31'h7F80_0000;
+  endfunction
+
+  // one count when this promotion overflowed and an infinity is written
+  function automatic bit promote_overflows(input logic signed [35:0] sum, input bit nan, input logic [7:0] scale_a,
+                                           input logic [7:0] scale_b, input bit overwrite,
+                                           input logic [31:0] stored);
+    logic [31:0] value;
+
+    if (nan || scale_a == 8'hFF || scale_b == 8'hFF)
+      return 1'b0;
+    value = scaled_sum(sum, scale_a, scale_b);
+    if (overwrite)
+      return fp32_infinite(value);
+    if (fp32_infinite(value))
+      return fp32_infinite(fp32_add(value, stored));
+
+    // a finite V never counts an infinity carried from W
+    if (fp32_infinite(stored))
+      return 1'b0;
+    return fp32_infinite(fp32_add(value, stored));
+  endfunction
+
+  // whether some stored value could make the promotion count
+  function automatic bit promote_may_overflow(input logic signed [35:0] sum, input bit nan, input logic [7:0] scale_a,
+                                              input logic [7:0] scale_b);
+    logic [31:0] value;
+
+    if (nan || scale_a == 8'hFF || scale_b == 8'hFF)
+      return 1'b0;
+    value = scaled_sum(sum, scale_a, scale_b);
+    return value[30:0] != 31'd0;
+  endfunction
+
 endpackage
diff -ruN -x __pycache__ -x '*.pyc' -x .pytest_cache a/tb/xcheck/opu_xcheck_tb.sv b/tb/xcheck/opu_xcheck_tb.sv
--- a/tb/xcheck/opu_xcheck_tb.sv
+++ b/tb/xcheck/opu_xcheck_tb.sv
@@ -346,6 +346,9 @@
     apb_expect(12'h010, 1'b0, 32'd0, 32'd4);
     apb_expect(12'h018, 1'b0, 32'd0, 32'd2);
     apb_expect(12'h01C, 1'b0, 32'd0, 32'd1);
+
+    // sums of 2.0 never overflow, so OVERFLOWS stays at its reset value
+    apb_expect(12'h020, 1'b0, 32'd0, 32'd0);
     core_cycles(8);
 
     $display("scan_out unknown in %0d core cycles after the reset, the last in cycle %0d; %b at the end",
