--- a/rtl/iq_regs.sv
+++ b/rtl/iq_regs.sv
@@ -14,6 +14,7 @@
   output logic        interval_write,
   output logic [5:0]  threshold,
   output logic        quota_hold,
+  output logic        throttle_force,
   input  logic        throttled,
   input  logic [63:0] stalls,
   input  logic [27:0] peak,
@@ -87,6 +88,11 @@
   end
 
   always_ff @(posedge clk) begin
+    if (reset) throttle_force <= 1'b0;
+    else if (control_write) throttle_force <= request_data[1];
+  end
+
+  always_ff @(posedge clk) begin
     if (reset) throttle_cycles <= 16'd0;
     else if (throttle_write) throttle_cycles <= request_data[15:0];
     else if (throttled && throttle_cycles != 16'hffff) throttle_cycles <= throttle_cycles + 16'd1;
@@ -98,7 +104,7 @@
       2'd0: control_value = interval;
       2'd1: control_value = {10'd0, threshold};
       2'd2: control_value = throttle_cycles;
-      default: control_value = {15'd0, quota_hold};
+      default: control_value = {14'd0, throttle_force, quota_hold};
     endcase
   end
 
--- a/rtl/iq_throttle.sv
+++ b/rtl/iq_throttle.sv
@@ -4,6 +4,7 @@
   input  logic             clk,
   input  logic             reset,
   input  logic             alarm,
+  input  logic             throttle_force,
   output logic [PORTS-1:0] allow,
   output logic             throttled
 );
@@ -16,7 +17,7 @@
       throttled <= 1'b0;
       upper_pair <= 1'b0;
     end else begin
-      throttled <= alarm;
+      throttled <= alarm || throttle_force;
       upper_pair <= throttled && !upper_pair;
     end
   end
--- a/rtl/torun_iq64.sv
+++ b/rtl/torun_iq64.sv
@@ -65,6 +65,7 @@
   logic                                          interval_write;
   logic [5:0]                                    threshold;
   logic                                          quota_hold;
+  logic                                          throttle_force;
   logic [63:0]                                   stalls;
   logic [27:0]                                   peak;
   logic [THREADS-1:0][6:0]                       occupancy;
@@ -189,6 +190,7 @@
     .interval_write    (interval_write),
     .threshold         (threshold),
     .quota_hold        (quota_hold),
+    .throttle_force    (throttle_force),
     .throttled         (throttled),
     .stalls            (stalls),
     .peak              (peak),
@@ -219,11 +221,12 @@
   );
 
   iq_throttle u_throttle (
-    .clk       (clk),
-    .reset     (core_reset),
-    .alarm     (alarm),
-    .allow     (allow),
-    .throttled (throttled)
+    .clk            (clk),
+    .reset          (core_reset),
+    .alarm          (alarm),
+    .throttle_force (throttle_force),
+    .allow          (allow),
+    .throttled      (throttled)
   );
 
   iq_dispatch #(
