diff -ruN a/rtl/config_regs.v b/rtl/config_regs.v
--- a/rtl/config_regs.v
+++ b/rtl/config_regs.v
@@ -49,6 +49,7 @@
   input reject_pulse,
   input pair_pulse,
   input record_drop_pulse,
+  input order_error_pulse,
   input [7:0] latency_max,
   output latency_clear,
   output mbist_start,
@@ -83,6 +84,7 @@
   localparam ADDRESS_PAIRS = 6'h17;
   localparam ADDRESS_RECORD_DROPS = 6'h18;
   localparam ADDRESS_PAIR_LATENCY_MAX = 6'h19;
+  localparam ADDRESS_ORDER_ERRORS = 6'h1A;
 
   localparam PACKET_IDLE = 3'd0;
   localparam PACKET_EXECUTE = 3'd1;
@@ -135,6 +137,7 @@
   reg [31:0] policy_rejects_count;
   reg [31:0] pairs_count;
   reg [31:0] record_drops_count;
+  reg [31:0] order_errors_count;
 
   reg [31:0] read_value;
 
@@ -457,6 +460,7 @@
       policy_rejects_count <= 32'd0;
       pairs_count <= 32'd0;
       record_drops_count <= 32'd0;
+      order_errors_count <= 32'd0;
     end else begin
       singles0_count <= (execute_write && packet_address == ADDRESS_SINGLES0) ? {31'd0, single_taken[0]} : singles0_count + {31'd0, single_taken[0]};
       singles1_count <= (execute_write && packet_address == ADDRESS_SINGLES1) ? {31'd0, single_taken[1]} : singles1_count + {31'd0, single_taken[1]};
@@ -467,6 +471,7 @@
       policy_rejects_count <= (execute_write && packet_address == ADDRESS_POLICY_REJECTS) ? {31'd0, reject_pulse} : policy_rejects_count + {31'd0, reject_pulse};
       pairs_count <= (execute_write && packet_address == ADDRESS_PAIRS) ? {31'd0, pair_pulse} : pairs_count + {31'd0, pair_pulse};
       record_drops_count <= (execute_write && packet_address == ADDRESS_RECORD_DROPS) ? {31'd0, record_drop_pulse} : record_drops_count + {31'd0, record_drop_pulse};
+      order_errors_count <= (execute_write && packet_address == ADDRESS_ORDER_ERRORS) ? {31'd0, order_error_pulse} : order_errors_count + {31'd0, order_error_pulse};
     end
   end
 
@@ -475,7 +480,7 @@
 
   always @(*) begin
     case (packet_address)
-      ADDRESS_ID: read_value = 32'h4B435031;
+      ADDRESS_ID: read_value = 32'h4B435032;
       ADDRESS_CONTROL: read_value = {29'd0, mbist_select_register, policy_register};
       ADDRESS_WINDOW_WIDTH: read_value = {19'd0, window_width_register};
       ADDRESS_TIME_LIMIT: read_value = {19'd0, time_limit_register};
@@ -496,6 +501,7 @@
       ADDRESS_PAIRS: read_value = pairs_count;
       ADDRESS_RECORD_DROPS: read_value = record_drops_count;
       ADDRESS_PAIR_LATENCY_MAX: read_value = {24'd0, latency_max};
+      ADDRESS_ORDER_ERRORS: read_value = order_errors_count;
       default: read_value = 32'd0;
     endcase
   end
diff -ruN a/rtl/kokum_core.v b/rtl/kokum_core.v
--- a/rtl/kokum_core.v
+++ b/rtl/kokum_core.v
@@ -112,6 +112,8 @@
   wire window_pair_ready;
   wire window_pulse;
   wire oversize_pulse;
+  wire window_idle_close;
+  wire order_error_pulse;
   wire [7:0] cycle_count;
   wire [3:0] bank_enable;
   wire [3:0] bank_write;
@@ -464,7 +466,9 @@
     .in1_ready(sorted1_ready),
     .out_valid(merged_valid),
     .out_single(merged_single),
-    .out_ready(merged_ready)
+    .out_ready(merged_ready),
+    .discard_previous(mbist_select || window_idle_close),
+    .order_error(order_error_pulse)
   );
 
   // windows and ring
@@ -491,7 +495,8 @@
     .pair_ready(window_pair_ready),
     .window_pulse(window_pulse),
     .oversize_pulse(oversize_pulse),
-    .cycle_count(cycle_count)
+    .cycle_count(cycle_count),
+    .idle_close_now(window_idle_close)
   );
 
   window_loader u_window_loader (
@@ -813,6 +818,7 @@
     .reject_pulse(reject_pulse),
     .pair_pulse(pair_pulse),
     .record_drop_pulse(record_drop_pulse),
+    .order_error_pulse(order_error_pulse),
     .latency_max(latency_max),
     .latency_clear(latency_clear),
     .mbist_start(mbist_start),
diff -ruN a/rtl/time_merge.v b/rtl/time_merge.v
--- a/rtl/time_merge.v
+++ b/rtl/time_merge.v
@@ -10,7 +10,9 @@
   output in1_ready,
   output out_valid,
   output [39:0] out_single,
-  input out_ready
+  input out_ready,
+  input discard_previous,
+  output order_error
 );
 
   reg port0_first;
@@ -110,4 +112,35 @@
   assign out_valid = merged_valid;
   assign out_single = merged_single;
 
+  // order check (release 1.2)
+  // The time of the single that last left the output register is kept with a valid bit. A
+  // single that leaves with a time before it, by the signed 24-bit rule of the single word,
+  // gives one order-error pulse; equal times are in order. While discard_previous is set
+  // (MBIST_SELECT, or the cycle in which a window closes by IDLE_TIMEOUT) the kept time is
+  // dropped, and a single that leaves in such a cycle is not compared but is kept.
+  reg previous_valid;
+  reg [23:0] previous_time;
+  reg order_error_pulse;
+  wire leaving;
+  wire [23:0] step;
+
+  assign leaving = merged_valid && out_ready;
+  assign step = merged_single[23:0] - previous_time;
+
+  always @(posedge clock or negedge reset_n) begin
+    if (!reset_n) begin
+      previous_valid <= 1'b0;
+      previous_time <= 24'd0;
+      order_error_pulse <= 1'b0;
+    end else begin
+      previous_valid <= leaving || (previous_valid && !discard_previous);
+      if (leaving) begin
+        previous_time <= merged_single[23:0];
+      end
+      order_error_pulse <= leaving && previous_valid && !discard_previous && step[23];
+    end
+  end
+
+  assign order_error = order_error_pulse;
+
 endmodule
diff -ruN a/rtl/window_former.v b/rtl/window_former.v
--- a/rtl/window_former.v
+++ b/rtl/window_former.v
@@ -21,7 +21,8 @@
   input pair_ready,
   output window_pulse,
   output oversize_pulse,
-  output [7:0] cycle_count
+  output [7:0] cycle_count,
+  output idle_close_now
 );
 
   reg [7:0] cycle;
@@ -185,6 +186,7 @@
   assign idle_expired = (idle_timeout != 16'd0) && (idle_count >= idle_timeout);
   assign idle_close = window_open && idle_expired && !arrived_valid && !compare_valid && !decide_valid && room;
   assign close = (decide && window_open && !joins) || idle_close;
+  assign idle_close_now = idle_close;
 
   always @(posedge clock or negedge reset_n) begin
     if (!reset_n) begin
